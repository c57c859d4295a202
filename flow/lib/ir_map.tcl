# Static IR drop map

set out_dir $::env(IR_OUT)
file mkdir $out_dir
set nets [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : {VDD VSS}}]
set ideal_layers [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : {}}]
set probes [expr {[info exists ::env(IR_PROBES)] ? [regexp -all -inline {\S+} $::env(IR_PROBES)] : {}}]

# Read the layout
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Rebuild the grid from a grid script on a layout without signal wires
if {[info exists ::env(IR_GRID)]} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
      foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach name {core_margin macro_halo} {
    set $name $::env([string toupper IR_$name])
  }
  source $::env(IR_GRID)
}

# Set the kit's sheet and cut resistances, since the technology LEF has none and M8 and M9 would stop the solver
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms {
  if {$layer in $ideal_layers} {
    set value 1e-6
  }
  [$tech findLayer $layer] setResistance $value
}
puts "ir: ideal layers: [expr {[llength $ideal_layers] ? $ideal_layers : {none}}]"

# Load each instance with its power from the power report, and each macro with its extra share
set extra {}
foreach {master milliwatts} $::env(IR_MACRO_MW) {
  dict set extra $master [expr {$milliwatts / 1000.0}]
}
set watts {}
set handle [open $::env(IR_POWER)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name master - - - total
  dict set watts $name $total
}
close $handle
set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set power [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
  if {![dict exists $watts $name]} {
    incr missing
  }
  if {[dict exists $extra $master]} {
    set power [expr {$power + [dict get $extra $master]}]
  }
  if {$power > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
  }
}
puts [format "ir: %.1f mW on the instances, %d instances not in the power report" [expr {$total * 1000}] $missing]

# Count the straps and vias of a net over an instance, by layer
proc census {net inst} {
  set box [$inst getBBox]
  set counts {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax] || [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} {
        continue
      }
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set cuts 0
        set layer ""
        foreach cut [$via getBoxes] {
          if {[[$cut getTechLayer] getType] eq "CUT"} {
            incr cuts
            set layer [[$cut getTechLayer] getName]
          }
        }
        dict incr counts "$layer vias"
        dict incr counts "$layer cuts" $cuts
      } else {
        set width [expr {min([$shape getDX], [$shape getDY]) / double([[$inst getBlock] getDbUnitsPerMicron])}]
        dict incr counts "[[$shape getTechLayer] getName] straps"
        dict set counts "[[$shape getTechLayer] getName] width" $width
      }
    }
  }
  return $counts
}

set supply 0.7
foreach net_name $nets {
  set net [$block findNet $net_name]
  set ground [expr {[$net getSigType] eq "GROUND"}]
  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage $supply
    } elseif {[$other getSigType] eq "GROUND"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
  }

  # Feed the net at its pin shapes on the top layer
  set sources 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        incr sources
      }
    }
  }
  puts "ir: $net_name fed at $sources pin shapes"
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv

  # Report the worst pin of every probed instance
  set worst {}
  set handle [open $out_dir/$net_name.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name - layer x y volts
    set drop [expr {$ground ? $volts * 1000 : ($supply - $volts) * 1000}]
    if {![dict exists $worst $name] || $drop > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $drop $layer $x $y]
    }
  }
  close $handle
  set ranked [lsort -real -decreasing -index 1 [lmap {name value} $worst {list $name [lindex $value 0]}]]
  lassign [lindex $ranked 0] name drop
  puts [format "ir: %s worst %.2f mV (%.3f%%) at %s %s" $net_name $drop [expr {$drop / $supply / 10.0}] $name [lrange [dict get $worst $name] 1 end]]
  foreach entry [lrange $ranked 1 9] {
    lassign $entry name drop
    puts [format "ir: %s next %.2f mV at %s %s" $net_name $drop $name [lrange [dict get $worst $name] 1 end]]
  }
  foreach probe $probes {
    set inst [$block findInst $probe]
    set plain [string map {\\ {}} $probe]
    if {$inst eq "NULL" || ![dict exists $worst $probe]} {
      error "ir: no pin of $plain in the voltage file"
    }
    lassign [dict get $worst $probe] drop layer x y
    puts [format "ir: %s %s %.2f mV at %s (%s, %s)" $net_name $plain $drop $layer $x $y]
    dict for {key count} [census $net $inst] {
      puts "ir: $net_name $plain $key $count"
    }
  }
}
