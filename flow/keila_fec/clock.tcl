# Keila-FEC top clock tree

source flow/keila_fec/setup.tcl
read_views $vt_list $macro_lefs $macro_libs 0
read_db $::env(PLACE_DB)
read_sdc $flow_sdc
set_platform_rules
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Build the trees from strong buffers, with their wires priced on M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set_propagated_clock [all_clocks]

# Read the SDC again, so that the port budgets count from the trees' mean arrival
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
repair_timing -hold
detailed_placement
check_placement
report_stage clock
save_stage clock
