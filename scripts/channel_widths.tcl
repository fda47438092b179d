set limit_um 10.0
set database build/flow/idir/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
if {![file exists $database]} {
  puts "channel_widths: FAIL $database does not exist"
  exit 1
}
if {[file extension $database] eq ".def"} {
  # a placement alone, read with the kit's technology and the partition's abstract
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef build/flow/idir_bank/idir_bank.lef
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set units [$block getDefUnits]

# placed partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "idir_bank"} {
    continue
  }
  if {![$inst isPlaced]} {
    puts "channel_widths: FAIL [$inst getName] is not placed"
    exit 1
  }
  set box [$inst getBBox]
  lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $partitions] != 4} {
  puts "channel_widths: FAIL [llength $partitions] placed partitions, not 4"
  exit 1
}

# gaps between facing partitions
# Partitions that overlap in x share a column, and the gap between them is a
# channel. A gap across x is the spine, which holds the top's own logic and the
# probe-queue macros, so it is listed but not held to the channel limit.
set failed 0
set channels 0
foreach first $partitions {
  foreach second $partitions {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] >= 0} {
      continue
    }
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      puts "$name_a and $name_b overlap, FAIL"
      incr failed
    } elseif {$overlap_x > 0} {
      set gap [expr {double(max($by0 - $ay1, $ay0 - $by1)) / $units}]
      set verdict [expr {$gap <= $limit_um ? "ok" : "FAIL"}]
      puts [format "channel %s to %s: %.2f um (at most %.1f um), %s" $name_a $name_b $gap $limit_um $verdict]
      incr channels
      if {$verdict ne "ok"} {
        incr failed
      }
    } elseif {$overlap_y > 0} {
      set gap [expr {double(max($bx0 - $ax1, $ax0 - $bx1)) / $units}]
      puts [format "spine %s to %s: %.2f um" $name_a $name_b $gap]
    }
  }
}

if {$channels == 0} {
  puts "channel_widths: FAIL no two partitions share a column"
  exit 1
}
if {$failed} {
  puts "channel_widths: FAIL $failed of $channels channels in $database"
  exit 1
}
puts "channel_widths: $channels channels within $limit_um um in $database"
