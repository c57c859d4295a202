# Hand-off constraints and netlist of a routed level

source flow/$::env(LEVEL)/setup.tcl
set corner SS
read_views $vt_list $macro_lefs $macro_libs 0 $corner
read_db $::env(HANDOFF_DB)

# Read the constraints ahead of the wires, as the final stage does, so that each budget keeps its reference pin
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_platform_rules
read_spef $::env(HANDOFF_SPEF)

# Write the constraints with every budget resolved to its reference pin
set sdc $::env(HANDOFF_SDC_OUT)
write_sdc -digits 3 $sdc.new
set file [open $sdc.new r]
set text [read $file]
close $file
set file [open $sdc w]
puts $file "# $design, [file rootname [file tail $::env(HANDOFF_SDC)]], written from the routed database on its extracted wires at $corner"
puts -nonewline $file $text
close $file
file delete $sdc.new
puts "flow: wrote $sdc"

# Write the netlist without fill, tap and decap cells, which have no logic
if {[info exists ::env(HANDOFF_LOGIC_NETLIST)]} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} {
      dict incr masters $master
    }
  }
  write_verilog -remove_cells [dict keys $masters] $::env(HANDOFF_LOGIC_NETLIST)
  puts "flow: wrote $::env(HANDOFF_LOGIC_NETLIST) without [tcl::mathop::+ 0 {*}[dict values $masters]] cells of [join [lsort [dict keys $masters]] {, }]"
}
