# Timing of the globally routed top in one sign-off mode

source flow/keila_fec/setup.tcl
source flow/lib/corners.tcl
read_corner_views $vt_list $macro_libs
read_db $::env(REPORT_DB)
read_guides $::env(REPORT_GUIDES)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set_platform_rules
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
estimate_parasitics -global_routing

# Write the worst setup and hold of each corner on one line, then the paths
set name $::env(REPORT_NAME)
set file [open $stage_dir/$name.timing.rpt w]
foreach corner {slow fast} {
  set line [format "%s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $name $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts $file $line
  puts "report: $line"
}
with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1}
with_output_to_variable hold {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1}
puts $file $paths
puts $file $hold
close $file
puts "flow: wrote $stage_dir/$name.timing.rpt"
