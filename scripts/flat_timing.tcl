# Flat timing of a level with its partitions linked as modules

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
puts "flat: $::env(FLAT_TOP) in $mode at $corner"

# Read the cells of every flavour that the layouts use at the session's corner, and the SRAMs' typical view
foreach vt {RVT LVT SLVT} {
  foreach name [list SEQ_${vt}_${corner}_nldm_220123.lib INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $lib
}

# Link the top with each partition's netlist as a module
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Read the top's parasitics, then the partition's once for each instance
foreach {path spef} $::env(FLAT_SPEFS) {
  puts "flat: parasitics $spef at $path"
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Read the mode's constraints between markers, so that every warning of the SDC is counted.
# Mark the clock tree as built first, because the port budgets of the SDC take the mean arrival of the propagated clock.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
puts "flat: reading $::env(FLAT_SDC)"
puts "flat: SDC START"
read_sdc $::env(FLAT_SDC)
puts "flat: SDC END"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Count the endpoints without a check
puts "flat: UNCONSTRAINED START"
check_setup -verbose -unconstrained_endpoints
puts "flat: UNCONSTRAINED END"

# List the inputs without an input delay
puts "flat: NO INPUT DELAY START"
check_setup -verbose -no_input_delay
puts "flat: NO INPUT DELAY END"

# List the bound on every synchronizer's first stage
puts "flat: FIRST STAGES START"
foreach path_end [find_timing_paths -to [get_pins -quiet {*.first$*/D}] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set kind [expr {[$path_end is_path_delay] ? "max_delay" : "clock"}]
  puts [format "flat: FIRST %s %s %.1f" [get_full_name [[$path_end vertex] pin]] $kind [expr {[$path_end required] * 1e12}]]
}
puts "flat: FIRST STAGES END"

# Report the worst slack each way and the worst paths
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "flat: RESULT %s %s setup_ps %.1f hold_ps %.1f" $mode $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
report_checks -path_delay max -group_path_count 3 -format full_clock -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1
