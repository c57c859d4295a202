# Placement of one level

source flow/$::env(LEVEL)/setup.tcl
read_views $vt_list $macro_lefs $macro_libs 0
read_db $::env(FLOORPLAN_DB)
read_sdc $flow_sdc
set_platform_rules
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Spread the cells once by wire length, so that chains can follow their places
global_placement -density $place_density
stitch_scan_chains $scan_chains $scan_first_port scan_in scan_out $scan_no_end_patterns
save_stage scan

# Place again for timing with the chains in
global_placement -timing_driven -density $place_density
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
