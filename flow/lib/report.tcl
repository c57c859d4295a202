# Timing of a saved stage in one sign-off mode

source flow/$::env(LEVEL)/setup.tcl
read_views $vt_list $macro_lefs $macro_libs 0
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
set_platform_rules
estimate_parasitics -placement
report_stage $::env(REPORT_NAME)
