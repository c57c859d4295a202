# Views of a placed level for the level above

source flow/$::env(LEVEL)/setup.tcl
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
read_views $vt_list $macro_lefs $macro_libs 0 $corner
read_db $::env(VIEW_DB)

# Write one corner's timing view in this session alone, so that no other corner's delays leak into it
read_sdc $::env(VIEW_SDC)
set_platform_rules
estimate_parasitics -placement
write_timing_model -library_name ${design}_$role $stage_dir/${design}_$role.lib
puts "flow: wrote $stage_dir/${design}_$role.lib"

# Write the abstract once, with the slow view
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
  puts "flow: wrote $stage_dir/$design.lef"
}
