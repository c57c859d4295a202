# Synthesis of one level

# Read the settings that the make include passes
set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
set sdc_file $env(SYNTH_SDC)
set sources $env(SYNTH_SOURCES)
set macro_libs [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : {}}]
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : {}}]
set vt_list [expr {[info exists env(SYNTH_VT)] ? $env(SYNTH_VT) : {RVT}}]
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
puts "synth: $top from [llength $sources] files, Vt $vt_list"

# Load the slow corner, standard cells first so that their units hold
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt $vt_list {
  set tag [string map {VT {}} $vt]
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$cell_libs {*}$macro_libs

# Bar the platform's small and scan cells, and flops that have no scan twin.
# DFFASRHQN stays free because the reset synchronizers need a flop with a clear, and the RTL allows no other asynchronous reset.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Read the sources
set rtl_options {}
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$sources
if {[info exists env(SYNTH_RESETS)]} {
  set_reset_inputs $env(SYNTH_RESETS)
}

# Keep every register of the source under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the instantiated clock gates, the always-open root gates among them
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]

# Turn register enables into clock gates where the level asks for it.
# The gates come out with their test pin tied low, and the floorplan ties it to test_mode.
if {[info exists env(SYNTH_CLOCK_GATE)] && $env(SYNTH_CLOCK_GATE) ne ""} {
  unset_dont_use $env(SYNTH_CLOCK_GATE)
  set_clock_gating -cells $env(SYNTH_CLOCK_GATE)
  puts "synth: enables become $env(SYNTH_CLOCK_GATE) clock gates"
}

# Constrain and build
read_sdc -read_dir /opt/signoff $sdc_file
synthesize
report_results
report_cell_usage
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.txt
puts "synth: wrote $out_dir/synth.v"
