# Global and detailed routing of one level

source flow/$::env(LEVEL)/setup.tcl
source flow/lib/corners.tcl
read_corner_views $vt_list $macro_libs
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_platform_rules
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Set the repair margins, and the slack below which the detailed route is not started
set setup_margin 10
set hold_margin 10
set setup_floor -10
set hold_floor 0

# Route on the grid, with a quarter of each layer kept back for the detailed router
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_before_repair

# Repair on the routed estimates, then legalize and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_incremental.rpt
estimate_parasitics -global_routing
report_stage global_route
save_stage global_route

# Stop here unless setup is nearly met and hold is met, since the detailed route keeps what it is given
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "route: after global routing setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  error "route: global route misses setup or hold by more than allowed ($setup_floor ps setup, $hold_floor ps hold)"
}

# Route in detail on the layers of the global route
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "route: $violations violations left after detailed routing"
save_stage route
if {$violations > 0} {
  error "route: the detailed route did not converge, see $stage_dir/drc.rpt"
}
