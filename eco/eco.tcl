# Keila-FEC top clock ECO

source flow/keila_fec/setup.tcl
source flow/lib/corners.tcl
source flow/keila_fec/clocks.tcl
source scripts/clock_paths.tcl
read_corner_views $vt_list $macro_libs
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc constraints/keila_fec/flow.sdc
set_propagated_clock [all_clocks]
set_platform_rules
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Take out the fillers, so that the swapped cells can be legalized
remove_fillers
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Swap the cells
global_route -start_incremental
foreach edits [split $::env(ECO_EDITS)] {
  source $edits
  puts "eco: swapped cells from $edits"
}
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend swapped $inst
  }
}
puts "eco: [llength $swapped] cells swapped or added"
# The frozen table's list of exceptions: the cells that the ECO swaps, the cells that it adds to a clock tree,
# and the clock tree cells that such a cell now drives. A cell added on a data pin changes no clock tree.
set listed {}
foreach inst $swapped {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    dict set listed $name 1
  } else {
    set output [$inst findITerm Y]
    if {[llength [get_property [get_pins $name/Y] clocks]] > 0} {
      dict set listed $name 1
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          dict set listed [[$iterm getInst] getName] 1
        }
      }
    }
  }
}
# A cell that the edits remove counts as changed too
foreach name [dict keys $masters] {
  if {[$block findInst $name] eq "NULL"} {
    dict set listed $name 1
  }
}
set file [open $stage_dir/changed.txt w]
foreach name [dict keys $listed] {
  puts $file $name
}
close $file

# Legalize the swapped cells alone
foreach inst [$block getInsts] {
  if {$inst ni $swapped && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the nets on the swapped cells' pins again
set rerouted 0
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_incremental.rpt
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "eco: $violations violations left after detailed routing"
if {$violations > 0} {
  error "eco: the detailed route left violations, see $stage_dir/drc.rpt"
}

# Fill the rows again and tie the supplies
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect
save_stage final
write_verilog $stage_dir/final.v
puts "flow: wrote $stage_dir/final.v"

# Extract and time the result
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
puts "flow: wrote $stage_dir/final.spef"
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/final.spef
}
report_stage final
report_clock_trees $stage_dir/tree {fakeregfile_128x64 fakeram_256x128}
