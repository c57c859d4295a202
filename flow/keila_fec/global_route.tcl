# Keila-FEC top global route

source flow/keila_fec/setup.tcl
source flow/lib/corners.tcl
source flow/keila_fec/clocks.tcl
read_corner_views $vt_list $macro_libs
read_db $::env(CLOCK_DB)
set_mode layout
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_platform_rules
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# The extracted top read up to 7 ps worse in hold at FF, and setup near zero, against these estimates
# (run top-route-6), and still 2.4 ps short of hold at FF with a 20 ps margin (run top-route-7)
set setup_margin 20
set hold_margin 30

# Route on the grid, with a quarter of each layer kept back for the detailed router.
# The router stops on overflow. Its report also lists the gcell edges that only exceed the quarter kept back.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $stage_dir/congestion.rpt

# Time mode B and scan shift as well; their scenes get wire estimates only from an estimate made after they exist
add_timing_mode mode_b $mode_b_sdc
add_timing_mode scan_shift constraints/keila_fec/scan_shift.sdc
estimate_parasitics -global_routing
report_stage global_route_before_repair
report_scene_slacks before_repair

# Repair hold and then setup in every mode on the routed estimates, then legalize and route the changed nets again.
# No repair_design here: on the routed estimates it buffered some 10,000 nets over and into the partitions for sharper edges,
# which no limit asks for, and took setup from -39 to -289 ps (trial closure-1).
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
report_scene_slacks route_hold
repair_timing -setup -setup_margin $setup_margin
report_scene_slacks route

# Legalize and route the changed nets
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_incremental.rpt
estimate_parasitics -global_routing
report_stage global_route
report_clock_trees $stage_dir/tree {fakeregfile_128x64 fakeram_256x128}
write_guides $stage_dir/global_route.guide
save_stage global_route

# Keep the slack of this session for the detailed route's floors, since a later session that reads the guides estimates a few ps apart
set file [open $stage_dir/slack.txt w]
puts $file "setup [worst_slack -max] hold [worst_slack -min]"
close $file
puts [format "route: after global routing setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

