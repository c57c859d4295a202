# Views of a routed level for the level above

source flow/$::env(LEVEL)/setup.tcl
source flow/lib/corners.tcl
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
read_views $vt_list $macro_lefs $macro_libs 0 $corner
read_db $::env(VIEW_DB)

# Time the routed wires against the tree's own latency
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_platform_rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$role.spef
read_spef $stage_dir/$role.spef
write_clock_latency [get_name [lindex [all_clocks] 0]] $stage_dir/latency_$role.txt

# Write one corner's timing view in this session alone, so that no other corner's delays leak into it
write_timing_model -library_name ${design}_$role $stage_dir/${design}_$role.lib
puts "flow: wrote $stage_dir/${design}_$role.lib"

# Write the abstract once, with the slow view
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
  puts "flow: wrote $stage_dir/$design.lef"
}
