# Keila-FEC top clock tree

source flow/keila_fec/setup.tcl
source flow/lib/corners.tcl
source flow/keila_fec/clocks.tcl
read_corner_views $vt_list $macro_libs
read_db $::env(PLACE_DB)
read_sdc $flow_sdc
set_platform_rules
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Keep half the 80 ps skew limit for the tree, and the rest for routing and the fast corner
set tree_skew 40
set setup_margin 10
set hold_margin 12

# Buffer the switching ports
buffer_ports -inputs -outputs

# Clock the divider from the bare root of its net.
# The tree builder would otherwise balance it with the registers, which delays clk_half, and with it clk_fec in mode B,
# by the whole insertion, so the matched delay of the clk_core leg could no longer keep the two modes together.
set early_pins [detach_clock_pins {^u_clock_gen\.divider}]

# Build the trees from strong buffers.
# The partitions' views carry their own tree delay as clock tree path arcs, so each clk_fec pin is reached that much early.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew $tree_skew
attach_clock_pins $early_pins

# Give the scan input behind the divider a buffer of its own.
# The chain runs on from the divider's output, which is the clk_half root, and hold repair pads no clock net.
set divider_out [get_pins -of_objects [get_cells {u_clock_gen.divider*}] -filter "direction == output"]
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $divider_out] -filter "name == SI"] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name scan_after_divider -net_name scan_after_divider
  puts "clock: buffered [get_full_name $pin] off the clk_half root"
}
set_propagated_clock [all_clocks]

# Read the SDC again, so that the port budgets count from the trees' mean arrival
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_trees $stage_dir/tree {fakeregfile_128x64 fakeram_256x128}

# Repair setup, then hold at the fast corner, with margins for routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage clock
save_stage clock
