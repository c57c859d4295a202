# Keila-FEC top final database

source flow/keila_fec/setup.tcl
source flow/lib/corners.tcl
source flow/keila_fec/clocks.tcl
read_corner_views $vt_list $macro_libs
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_platform_rules

# Give M8 and M9 the extraction rules' resistance, because the platform leaves them at zero and power analysis stops there
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fill every gap in the rows with plain fillers, since decaps added after routing can break spacing to wires.
# Gaps beside LVT and SLVT cells take the fillers of their flavour, which carry the same implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# Tie every new supply pin to its net
global_connect
save_stage final
write_verilog $stage_dir/final.v
puts "flow: wrote $stage_dir/final.v"

# Time the result on extracted wires, after saving, because extraction drops the router's patches.
# The platform's rules hold one process corner, so one SPEF serves the slow and the fast cells.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
puts "flow: wrote $stage_dir/final.spef"
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/final.spef
}
report_stage final
report_clock_trees $stage_dir/tree {fakeregfile_128x64 fakeram_256x128}
