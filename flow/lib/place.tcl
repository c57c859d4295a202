# Placement of one level

source flow/$::env(LEVEL)/setup.tcl
read_views $vt_list $macro_lefs $macro_libs 0
read_db $::env(FLOORPLAN_DB)
read_sdc $flow_sdc
set_platform_rules
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Spread the cells once by wire length, so that chains can follow their places
global_placement -density $place_density
stitch_scan_chains $scan_chains $scan_first_port scan_in scan_out $scan_no_end_patterns $scan_lead_patterns

# Move a scan port along its edge to the flop at its end of the chain, where the level asks for it.
# The chains are cut by location after the pins are placed, so a port can otherwise lie across the die from its flop.
proc move_scan_pin {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set flop ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match scan_in* $name] || [$iterm isOutputSignal]} {
      set flop [$iterm getInst]
    }
  }
  lassign [$flop getLocation] x
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set width [ord::dbu_to_microns [$box getDX]]
  set height [ord::dbu_to_microns [$box getDY]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list [ord::dbu_to_microns $x] $y] \
    -pin_size [list $width $height] -force_to_die_boundary
}
if {[info exists scan_pins_follow_chains] && $scan_pins_follow_chains} {
  for {set port $scan_first_port} {$port < $scan_first_port + $scan_chains} {incr port} {
    move_scan_pin "scan_in\[$port\]"
    move_scan_pin "scan_out\[$port\]"
  }
  puts "place: moved the scan ports of chains $scan_first_port to [expr {$scan_first_port + $scan_chains - 1}] beside their end flops"
}
save_stage scan

# Place again for timing with the chains in.
# Where the floorplan held cells in guide boxes, lift the boxes and go on from the guided places, since boxes would also keep repair buffers out.
# Fix the registers of the boxes that the level names in kept_guides where the first placement put them, once legalized,
# for registers whose only loads are far away and which the timing placement would pull off the middle of their paths.
set kept [expr {[info exists kept_guides] ? [lmap label $kept_guides {string cat guide_ $label}] : {}}]
set regions [[ord::get_db_block] getRegions]
if {[llength $regions]} {
  if {[llength $kept]} {
    detailed_placement
  }
  set fixed 0
  foreach region $regions {
    foreach group [$region getGroups] {
      if {[$region getName] in $kept} {
        foreach inst [$group getInsts] {
          if {[[$inst getMaster] isSequential]} {
            $inst setPlacementStatus FIRM
            incr fixed
          }
        }
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "place: lifted [llength $regions] guide boxes and fixed $fixed registers of [llength $kept] of them"
  global_placement -timing_driven -incremental -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# Put each lock-up latch beside the flop that it feeds, where the stitching placed it, since the timing placement pulls it
# to the middle of its two nets. The way out of a latch has half a period from its opening edge, the way in a whole one.
# The timing placement may have buffered the way already: follow it through buffers to the scan input, and move them too.
proc scan_way_behind {net} {
  set way {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [linsert $way 0 $inst]
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend way $inst
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set way [scan_way_behind [[$inst findITerm Q] getNet]]
  if {![llength $way]} {
    error "place: no scan input found behind [$inst getName]"
  }
  lassign [[lindex $way 0] getLocation] x y
  foreach cell [concat [list $inst] [lrange $way 1 end]] {
    $cell setLocation $x $y
  }
  incr moved
}
if {$moved} {
  puts "place: put $moved lock-up latches beside the flops that they feed"
}

estimate_parasitics -placement
repair_design
report_stage global_place
save_stage global_place

# Repair setup, then legalize
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_stage place
save_stage place
