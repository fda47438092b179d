source [file join [file dirname [info script]] libraries.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $level
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# synthesized area
# Flops are counted at their scan twins, so that the swap after the floorplan
# lands on the planned utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

if {$level eq "idir_bank"} {
  lassign [master_size fakeram_256x64] ram_width ram_height

  # outline
  # The partition stands upright with two facing columns of four macros when
  # such a column fits its height, and lies wide with four columns of two
  # otherwise. Its port edge is the west edge in both cases.
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set long_side [expr {sqrt($core_area * $aspect)}]
  if {$long_side >= 4 * $ram_height + 2 * $macro_halo} {
    set shape upright
    set core_height [snap $long_side $row_height]
    set core_width [snap [expr {$core_area / $core_height}] $site_width]
  } else {
    set shape wide
    set core_width [snap $long_side $site_width]
    set core_height [snap [expr {$core_area / $core_width}] $row_height]
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  puts [format "floorplan: %s, core %.3f x %.3f um, die %.3f x %.3f um" $shape $core_width $core_height $die_width $die_height]

  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $::env(MAKE_TRACKS)

  # macros
  # Tag compare and victim select form one unit across all eight ways, and the
  # presence read-modify-write one unit across the four presence macros. Each
  # unit gets a channel that its macros face: mirrored macros have their pins
  # on the east, the others on the west. Wide, the tag channel lies between
  # two columns of tag macros and the presence channel further east between
  # two columns of presence macros, with the backs of the inner columns
  # together. Upright, one column of each faces a single channel. The west
  # zone between the ports and the macros holds the request queue, the
  # pending table and probe issue.
  if {$shape eq "wide"} {
    set stack 2
    set columns {{u_tag 0 MY} {u_tag 2 R0} {u_presence 0 MY} {u_presence 2 R0}}
  } else {
    set stack 4
    set columns {{u_tag 0 MY} {u_presence 0 R0}}
  }
  set pairs [expr {[llength $columns] / 2}]
  set free [expr {$core_width - [llength $columns] * $ram_width - ($pairs * 2 - 1) * $macro_halo}]
  set west_zone [snap [expr {$free / 2}] $site_width]
  set channel [snap [expr {$free / 2 / $pairs}] $site_width]
  # Two rows between the macros of a column: abutted, the upper macro's
  # rd_out[0] wire on M4 came within spacing of the lower macro's obstruction.
  set stack_gap [expr {2 * $row_height}]
  set bottom [snap [expr {$core_margin + ($core_height - $stack * $ram_height - ($stack - 1) * $stack_gap) / 2}] $row_height]

  # M5 strap phase
  # A VDD/VSS pair of M5 straps (pdn.tcl: offset 1.50, width 0.12, spacing
  # 0.072, pitch 2.16) that lands on the end of a macro's M4 rail gets no via,
  # and the grid stage stops on it. Each column therefore starts at the phase
  # of the strap pitch where both rail ends fall between strap pairs.
  set strap_pitch 2.16
  set strap_phase 0.810

  set x [expr {$core_margin + $west_zone}]
  foreach column $columns {
    lassign $column prefix first orientation
    set x [expr {$core_margin + $strap_phase + round(($x - $core_margin - $strap_phase) / $strap_pitch) * $strap_pitch}]
    for {set tier 0} {$tier < $stack} {incr tier} {
      set y [expr {$bottom + $tier * ($ram_height + $stack_gap)}]
      place_macro -macro_name $prefix[expr {$first + $tier}].u_ram -location [list $x $y] -orientation $orientation
    }
    # a channel after a mirrored column, a back-to-back gap after the others
    set gap [expr {$orientation eq "MY" ? $channel : 2 * $macro_halo}]
    set x [snap [expr {$x + $ram_width + $gap}] $site_width]
  }

  # ports
  # Every port is on the west edge, which faces the spine. Requests sit toward
  # the south end, clock, probe and release in the middle, and configuration,
  # status and test toward the north end.
  set groups {
    {left 0.04 0.34} {req_valid req_ready req_op* req_core* req_struct* req_addr* req_id*}
    {left 0.36 0.64} {clk rst_n probe_valid probe_ready probe_kind* probe_addr* probe_holders* probe_id* probe_slot* release_*}
    {left 0.66 0.96} {cfg_* init_done empty bist_* scan_*}
  }
} else {
  set bank_master [[[$block findInst u_bank0] getMaster] getName]
  lassign [master_size $bank_master] bank_width bank_height

  # outline
  # Two columns of two partitions with the spine between them. The spine width
  # is set by the vertical wires of its north half, the channel between the
  # partitions of a column by the test wiring from the west edge. Partition
  # corners sit on a 2.16 um grid, common to rows and the M4 and M5 tracks,
  # so that their pins stay on the top's tracks. The core keeps a margin inside
  # the die, because pdngen removes the outer rails' vias when they land half
  # outside it.
  set grid 2.16
  set east_x [expr {ceil(($bank_width + $spine_width) / $grid) * $grid}]
  set north_y [expr {floor(($bank_height + $partition_channel) / $grid) * $grid}]
  set die_width [expr {$east_x + $bank_width}]
  set die_height [expr {$north_y + $bank_height}]
  puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $bank_width $bank_height]
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  source $::env(MAKE_TRACKS)

  # partitions
  # The west column is mirrored, so that every partition's port edge faces the
  # spine and its outer edges lie on the die edge. They are placed through odb,
  # because place_macro keeps a macro inside the core.
  foreach {name x y orientation} [list u_bank0 0 0 MY u_bank1 $east_x 0 R0 u_bank2 0 $north_y MY u_bank3 $east_x $north_y R0] {
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at (%.3f, %.3f) (%.3f, %.3f)" $name $orientation \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }

  # probe queues
  # Two back-to-back columns at the spine's centre line in its north half, pins
  # facing outwards to each queue's logic. Queues 0 to 3 are in the west
  # column, 4 to 7 in the east one, counted from the south.
  lassign [master_size fakeregfile_32x46] queue_width queue_height
  set centre [expr {$die_width / 2}]
  set queue_west_x [snap [expr {$centre - $macro_halo - $queue_width}] $site_width]
  set queue_east_x [snap [expr {$centre + $macro_halo}] $site_width]
  set top [expr {$die_height - $partition_channel}]
  for {set index 0} {$index < 4} {incr index} {
    set y [snap [expr {$top - (4 - $index) * ($queue_height + 2 * $macro_halo)}] $row_height]
    place_macro -macro_name u_queue$index.u_regfile.u_regfile -location [list $queue_west_x $y] -orientation R0
    place_macro -macro_name u_queue[expr {$index + 4}].u_regfile.u_regfile -location [list $queue_east_x $y] -orientation MY
  }

  # ports
  # Bank ports, the fill bus input, clock and reset enter on the south edge of
  # the spine, core ports and the fill bus output leave on its north edge, and
  # test pins use the west edge between the two west partitions. With a free
  # track between pins, one layer holds 845 pins across the spine and 84 in
  # the channel, so the fill bus and the scan outputs are groups of their own.
  set spine_low [expr {$bank_width / $die_width}]
  set spine_high [expr {1 - $spine_low}]
  set channel_low [expr {$bank_height / $die_height}]
  set channel_high [expr {1 - $channel_low}]
  set groups [list \
    [list bottom $spine_low $spine_high] {clk rst_n bank_*} \
    [list bottom $spine_low $spine_high] {fill_in_*} \
    [list top $spine_low $spine_high] {core_*} \
    [list top $spine_low $spine_high] {fill_out_*} \
    [list left $channel_low $channel_high] {tck tms tdi tdo trst_n scan_en scan_in*} \
    [list left $channel_low $channel_high] {scan_out*}]
}

# fix macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pin placement
# Each group gets a stretch of its edge as a fraction of the edge's length.
set port_names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}
foreach {span patterns} $groups {
  lassign $span edge low high
  set length [expr {$edge in {left right} ? $die_height : $die_width}]
  set names {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $port_names] {
      if {[string match $pattern $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  set_io_pin_constraint -pin_names $names -group -order \
    -region $edge:[format %.3f [expr {$low * $length}]]-[format %.3f [expr {$high * $length}]]
}
# Neighbouring pins on one layer keep a free track between them, because
# wires that leave pins on adjacent tracks meet at the die edge.
if {$level eq "idir_bank"} {
  place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks
} else {
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
}

# tie cells
# Synthesis gives each constant one tie cell for the whole level (hilomap
# -singleton). At the top one TIEHIx1 drove the write masks of the eight
# probe-queue register files and the TAP reset synchronizer, 371 pins across
# the die with 5 ns of slew, through placement, the tree and routing. Each load
# gets a tie cell of its own here, as the stock flow does at the floorplan.
# The repair puts each beside its load, which for a register file's pin is
# off the rows, so they are left to the placer like every other cell.
foreach pin {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$pin] 0]
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# rows and taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build/2_1_floorplan.odb
