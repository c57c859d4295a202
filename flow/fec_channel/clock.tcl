# Channel partition clock tree

source flow/fec_channel/setup.tcl
source flow/lib/corners.tcl
read_corner_views $vt_list $macro_libs
read_db $::env(PLACE_DB)
read_sdc $flow_sdc
set_platform_rules
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Keep 15 ps of setup for routing, and 12 ps of hold because paths inside the top read a few ps worse than alone
set setup_margin 15
set hold_margin 12

# Buffer the ports, because sign-off wants a buffer at each port that switches
buffer_ports -inputs -outputs

# Build the tree from strong SLVT buffers, with its wires priced on M5.
# A leaf slew of 50 ps at SS stays under 40 ps at the typical corner, and takes a level off the tree.
unset_dont_use [get_lib_cells [lmap cell $clock_tree_cells {string cat */ $cell}]]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_tree_cells -max_slew 50
set_dont_use [get_lib_cells [lmap cell $clock_tree_cells {string cat */ $cell}]]
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_skew
write_clock_latency clk_fec $stage_dir/latency.txt

# Repair setup, then hold at the fast corner, each with a margin for routing and for timing inside the top
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage clock
save_stage clock
