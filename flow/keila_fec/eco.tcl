# Keila-FEC top ECO

source flow/keila_fec/setup.tcl
source flow/lib/eco.tcl
read_views $vt_list $macro_lefs $macro_libs 0
read_db $::env(ECO_DB)
read_sdc constraints/keila_fec/flow.sdc
set_platform_rules

# Apply one round of edits and report what it changed
eco_round $::env(ECO_EDITS)
estimate_parasitics -placement
report_stage eco
save_stage eco
