# Keila-FEC top floorplan

source flow/keila_fec/setup.tcl
read_views $vt_list $macro_lefs $macro_libs
read_verilog $::env(NETLIST)
link_design $design
read_sdc $flow_sdc
set_platform_rules

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master, and order them by the indexes in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set indexes [regexp -all -inline {\d+} [$inst getName]]
      lappend found [list {*}$indexes [$inst getName]]
    }
  }
  set sorted [lsort -index end $found]
  for {set index [expr {[llength [lindex $found 0]] - 2}]} {$index >= 0} {incr index -1} {
    set sorted [lsort -integer -index $index $sorted]
  }
  return [lmap entry $sorted {lindex $entry end}]
}
set partitions [macros_of fec_channel]
set fragments [macros_of fakeregfile_128x64]
set replays [macros_of fakeram_256x128]
puts "floorplan: [llength $partitions] partitions, [llength $fragments] fragment SRAMs, [llength $replays] replay SRAMs"
if {[llength $partitions] != 4 || [llength $fragments] != 16 || [llength $replays] != 4} {
  error "floorplan: the netlist does not hold the planned macros"
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [size_of fec_channel] partition_width partition_height
lassign [size_of fakeregfile_128x64] fragment_width fragment_height
lassign [size_of fakeram_256x128] replay_width replay_height

# Lay out the bands from the data flow: replay SRAMs west, partitions in a row, fragment SRAMs under them
set partition_x0 [expr {$replay_strip + 2 * $replay_width + $replay_gap + $west_channel}]
set east_x [expr {$partition_x0 + 4 * $partition_width + 3 * $partition_channel}]
set partition_y [expr {$fragment_height + $south_gap}]
set core_width [expr {$east_x + $east_band}]
set core_height [expr {max($partition_y + $partition_height + $north_band, $partition_y + 2 * $replay_height + $replay_gap + $macro_halo)}]

# Grow the core at the planned aspect until the top's own cells fit at the planned utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set needed [expr {$cell_area / $utilization + $macro_area}]
if {$needed > $core_width * $core_height} {
  set grown_height [expr {sqrt($needed / $aspect_ratio)}]
  set grown_width [expr {$grown_height * $aspect_ratio}]
  set east_band [expr {$east_band + max(0.0, $grown_width - $core_width)}]
  set north_band [expr {$north_band + max(0.0, $grown_height - $core_height)}]
  set core_width [expr {max($core_width, $grown_width)}]
  set core_height [expr {max($core_height, $grown_height)}]
}

# Raise the north band until the die has the planned aspect, since the row of partitions fixes the width
set planned_height [expr {($core_width + 2 * $core_margin) / $aspect_ratio - 2 * $core_margin}]
if {$planned_height > $core_height} {
  set north_band [expr {$north_band + $planned_height - $core_height}]
  set core_height $planned_height
}
set core_width [expr {0.054 * ceil($core_width / 0.054)}]
set core_height [expr {0.27 * ceil($core_height / 0.27)}]
puts [format "floorplan: %.0f um2 of cells and %.0f um2 of macros, core %.2f x %.2f um, east band %.1f um, north band %.1f um" \
  $cell_area $macro_area $core_width $core_height $east_band $north_band]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place a macro with its corner snapped to the rows
proc put_macro {name x y orientation} {
  set x [expr {0.054 * round(($::core_margin + $x) / 0.054)}]
  set y [expr {0.27 * round(($::core_margin + $y) / 0.27)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Replay SRAMs as a 2x2 block, the west column facing the txo pins and the east column facing the transmit logic.
# A small gap parts them, because abutted SRAMs break the M4 spacing rules along their shared edges.
foreach name $replays index {0 1 2 3} {
  set column [expr {$index / 2}]
  set x [expr {$replay_strip + $column * ($replay_width + $replay_gap)}]
  set y [expr {$partition_y + ($index % 2) * ($replay_height + $replay_gap)}]
  put_macro $name $x $y [expr {$column ? "MY" : "R0"}]
}

# Partitions west to east, channel 0 first
foreach name $partitions index {0 1 2 3} {
  put_macro $name [expr {$partition_x0 + $index * ($partition_width + $partition_channel)}] $partition_y R0
}

# Fragment SRAMs under their partition, in two pairs whose pins face a shared channel
foreach name $fragments index [lsearch -all $fragments *] {
  set channel [expr {$index / 4}]
  set slice [expr {$index % 4}]
  set left [expr {$partition_x0 + $channel * ($partition_width + $partition_channel)}]
  set x [dict get [list \
    0 $left \
    1 [expr {$left + $fragment_width + $fragment_gap}] \
    2 [expr {$left + $partition_width - 2 * $fragment_width - $fragment_gap}] \
    3 [expr {$left + $partition_width - $fragment_width}]] $slice]
  put_macro $name $x 0 [expr {$slice % 2 ? "R0" : "MY"}]
}

# Keep the rows clear of the macros' halos and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/keila_fec/grid.tcl

# Put the pins on the edges that the data flow names: PCS south-west, txo beside the upper replay SRAM next to the transmit control, core side east
set pcs_top [expr {$core_margin + $partition_y}]
set txo_bottom [expr {$core_margin + $partition_y + $replay_height + $replay_gap}]
set txo_top [expr {$core_margin + $partition_y + 2 * $replay_height + $replay_gap}]
place_pins_by_side $pin_sides $pin_hor_layer $pin_ver_layer [list pcs_ left:0-$pcs_top txo_ left:$txo_bottom-$txo_top]

# Swap in the scan flops
swap_scan_flops scan_en $scan_skip_patterns

# Tie the test pin of every clock gate that synthesis made to test_mode, so that scan shift clocks the registers behind it.
# The gates of the clock generator are instantiated with their own test pins and keep them.
set test_net [port_net test_mode]
set tied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match {clockgate$*} [$inst getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  $test_pin disconnect
  $test_pin connect $test_net
  if {$old_net ne "NULL"} {
    drop_dangling $old_net
  }
  incr tied
}
puts "floorplan: tied the test pins of $tied synthesized clock gates to test_mode"

# Collect the registers that each guide names, with CHANNEL standing for each channel
proc to_dbu {value} {
  return [expr {round(($::core_margin + $value) * $::dbu)}]
}
set guide_boxes {}
set prefixes {}
foreach {guide names} $guides {
  for {set channel 0} {$channel < 4} {incr channel} {
    set label [expr {$guide in {south reset} ? "$guide$channel" : $guide}]
    foreach name $names {
      dict lappend prefixes [string map [list CHANNEL $channel] $name] $label
    }
  }
}
for {set channel 0} {$channel < 4} {incr channel} {
  set left [expr {$partition_x0 + $channel * ($partition_width + $partition_channel)}]
  dict set guide_boxes south$channel [list $left 0 [expr {$left + $partition_width}] [expr {$partition_y - $macro_halo}]]
}
dict set guide_boxes pcs [list 0 0 [expr {$partition_x0 - $macro_halo}] [expr {$partition_y - $macro_halo}]]
dict set guide_boxes east [list [expr {$east_x + $macro_halo}] 0 $core_width $core_height]
dict set guide_boxes west [list 0 [expr {$partition_y + $replay_height + $replay_gap}] [expr {$replay_strip - $macro_halo}] [expr {$partition_y + 2 * $replay_height + $replay_gap}]]
# Put each partition's reset register in a small box beside its rst_n pin on the partition's north edge
set north_y [expr {$partition_y + $partition_height + $macro_halo}]
foreach name $partitions channel {0 1 2 3} {
  set pin_box [[[$block findInst $name] findITerm rst_n] getBBox]
  set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu - $core_margin}]
  dict set guide_boxes reset$channel [list [expr {$pin_x - $reset_box / 2}] $north_y [expr {$pin_x + $reset_box / 2}] [expr {$north_y + $reset_box}]]
}
dict set guide_boxes middle [list [expr {$middle_band_x0 * $core_width}] [expr {$north_y + $reset_box + $macro_halo}] [expr {$middle_band_x1 * $core_width}] $core_height]

# Match names without the escapes that the database keeps before brackets
set labels {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map [list \\ {}] $name]
  dict for {prefix label} $prefixes {
    if {[string equal -length [string length $prefix] $prefix $plain]} {
      dict set labels $name [lindex $label 0]
      break
    }
  }
}
puts "floorplan: [dict size $labels] registers named by the guides"

# Grow each guide over the logic that only its own registers reach, a few gates deep, leaving out wide nets
for {set round 0} {$round < $guide_depth} {incr round} {
  set seen {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] > $guide_fanout} {
      continue
    }
    set names {}
    set here {}
    foreach term $terms {
      set name [[$term getInst] getName]
      lappend names $name
      if {[dict exists $labels $name]} {
        dict set here [dict get $labels $name] 1
      }
    }
    if {![dict size $here]} {
      continue
    }
    foreach name $names {
      if {![dict exists $labels $name]} {
        foreach label [dict keys $here] {
          dict set seen $name $label 1
        }
      }
    }
  }
  dict for {name found} $seen {
    set inst [$block findInst $name]
    if {[dict size $found] == 1 && ![[$inst getMaster] isBlock]} {
      dict set labels $name [lindex [dict keys $found] 0]
    }
  }
}

# Hold each guide's cells in its box for the first placement, which the placement stage then lifts
dict for {label box} $guide_boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block guide_$label]
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region guide_$label]
  set members 0
  dict for {name member_label} $labels {
    if {$member_label eq $label} {
      $group addInst [$block findInst $name]
      incr members
    }
  }
  puts [format "floorplan: guide %s holds %d cells in %.1f %.1f %.1f %.1f" $label $members $x0 $y0 $x1 $y1]
}

report_design_area
save_stage floorplan
