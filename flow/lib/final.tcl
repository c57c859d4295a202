# Fill, supply connections and final results of one level

source flow/$::env(LEVEL)/setup.tcl
source flow/lib/corners.tcl
read_corner_views $vt_list $macro_libs
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_platform_rules

# Fill every gap in the rows with plain fillers, since decaps added after routing can break spacing to wires.
# Gaps beside the clock tree's SLVT buffers take the SLVT fillers, which carry the same implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# Tie every new supply pin to its net
global_connect
save_stage final
write_verilog $stage_dir/final.v
puts "flow: wrote $stage_dir/final.v"

# Time the result on extracted wires, after saving, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/final.spef
}
report_stage final
report_clock_skew
write_clock_latency clk_fec $stage_dir/latency.txt
