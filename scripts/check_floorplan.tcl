# usage: LEVEL=idir_bank DB=build/flow/idir_bank/3_3_place.odb SETTINGS=flow/idir_bank/settings.tcl \
#   openroad -no_init -exit scripts/check_floorplan.tcl
# Exits 1 on any miss, and when the database or the settings can't be read.

set level $::env(LEVEL)
source $::env(SETTINGS)
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc check {condition message} {
  global misses
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr misses
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# targets
set targets {
  idir_bank {utilization 0.53 aspect 1.6 max_layer M6 chains 8}
  idir {max_layer M7 chains 8 channel 10.0}
}
set target [dict get $targets $level]

# settings against the targets
dict for {key value} $target {
  if {$key in {utilization aspect chains}} {
    set setting [set [dict get {utilization utilization aspect aspect chains scan_chains} $key]]
    check {abs($setting - $value) < 1e-6} "setting $key $setting, target $value"
  }
}
check {$max_layer eq [dict get $target max_layer]} "setting max_layer $max_layer, target [dict get $target max_layer]"

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization and aspect
if {$level eq "idir_bank"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set placed [expr {$used / $core_area}]
  # placement adds repair buffers to the starting figure
  check {$placed >= 0.50 && $placed <= 0.60} [format "utilization %.1f%%, about 53%% starting" [expr {100 * $placed}]]

  set ratio [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
  check {abs($ratio - [dict get $target aspect]) <= 0.03} [format "core aspect %.3f:1" $ratio]
}

# macros: orientation, keep-outs, overlap
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$level eq "idir_bank" && [$core dx] > [$core dy]} {
  # wide: inner columns back to back, pins facing each unit's channel
  set orientations {u_tag[01].u_ram MY u_tag[23].u_ram R0 u_presence[01].u_ram MY u_presence[23].u_ram R0}
  check {[llength $macros] == 8} "[llength $macros] SRAM macros"
} elseif {$level eq "idir_bank"} {
  set orientations {u_tag*.u_ram MY u_presence*.u_ram R0}
  check {[llength $macros] == 8} "[llength $macros] SRAM macros"
} else {
  set orientations {u_bank0 MY u_bank2 MY u_bank1 R0 u_bank3 R0 u_queue*.u_regfile.u_regfile *}
  check {[llength $macros] == 12} "[llength $macros] macros (4 partitions, 8 probe queues)"
}
foreach inst $macros {
  set name [$inst getName]
  set wanted ""
  foreach {pattern orientation} $orientations {
    if {[string match $pattern $name]} {
      set wanted $orientation
      break
    }
  }
  check {$wanted ne ""} "macro $name is expected"
  if {$wanted ne "" && $wanted ne "*"} {
    check {[$inst getOrient] eq $wanted} "macro $name orientation [$inst getOrient], wanted $wanted"
  }
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "macro $name fixed"
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round(([[$macro getMaster] getName] eq "idir_bank" ? $partition_halo : $macro_halo) * $dbu)}]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      incr intruders
      puts "  [$inst getName] within the keep-out of [$macro getName]"
      break
    }
  }
}
check {$intruders == 0} "no cell within a macro's keep-out ($intruders found)"

set overlaps 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$first getName] < [$second getName] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
check {$overlaps == 0} "no macros overlap"

# partitions and channels
if {$level eq "idir"} {
  set box {}
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    dict set box $name [[$block findInst $name] getBBox]
  }
  check {[[dict get $box u_bank0] xMin] == [$die xMin] && [[dict get $box u_bank2] xMin] == [$die xMin]} "west partitions on the west die edge"
  check {[[dict get $box u_bank1] xMax] == [$die xMax] && [[dict get $box u_bank3] xMax] == [$die xMax]} "east partitions on the east die edge"
  foreach {south north} {u_bank0 u_bank2 u_bank1 u_bank3} {
    set gap [microns [expr {[[dict get $box $north] yMin] - [[dict get $box $south] yMax]}]]
    check {$gap >= 0 && $gap <= [dict get $target channel]} [format "channel %s to %s %.2f um" $south $north $gap]
  }
}

# pin sides and layers
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer $max_layer] getRoutingLevel]
if {$level eq "idir_bank"} {
  set sides {* west}
} else {
  set sides {clk south rst_n south bank_* south fill_in_* south core_* north fill_out_* north * west}
}
set misplaced 0
set high 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set edge [dict create west [expr {[$shape xMin] == [$die xMin]}] east [expr {[$shape xMax] == [$die xMax]}] \
        south [expr {[$shape yMin] == [$die yMin]}] north [expr {[$shape yMax] == [$die yMax]}]]
      if {![dict get $edge $side]} {
        incr misplaced
        puts "  $name is not on the $side edge"
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $top_routing} {
        incr high
        puts "  $name on [[$shape getTechLayer] getName]"
      }
    }
  }
}
check {$misplaced == 0} "every signal pin on its edge ($misplaced off)"
check {$high == 0} "every signal pin at or below $max_layer ($high above)"

set wired_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_routing} {
      incr wired_high
      break
    }
  }
}
check {$wired_high == 0} "no signal wire above $max_layer ($wired_high nets)"

# scan chains
# Each chain is followed from its scan_in port through SI and QN to a scan_out
# port. Repair may have put buffers or inverters into the chain's nets.
proc scan_fanout {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  list $found $ports
}

set chains 0
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set index [expr {$scan_first_port + $chain}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while {$length <= 100000} {
    lassign [scan_fanout $net] next ports
    if {[llength $next] != 1} {
      break
    }
    incr length
    set last [lindex $next 0]
    set net [[$last findITerm QN] getNet]
  }
  set ends_on_port [expr {"scan_out\[$index\]" in $ports}]
  set on_sync 0
  foreach pattern $scan_exclude {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      set on_sync 1
    }
  }
  if {$length > 0 && $ends_on_port && !$on_sync} {
    incr chains
  }
  puts "  chain $chain: $length flops, ends on scan_out\[$index\]: $ends_on_port"
}
set scanned_excluded 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        incr scanned_excluded
        puts "  [$inst getName] is a scan flop"
      }
    }
  }
}
check {$scanned_excluded == 0} "no TAP or synchronizer flop in scan ($scanned_excluded found)"
check {$chains == [dict get $target chains]} "$chains scan chains stitched, [dict get $target chains] wanted"

puts "check_floorplan: $misses misses"
exit [expr {$misses > 0}]
