# Netlist of a saved stage

source flow/$::env(LEVEL)/setup.tcl
read_views $vt_list $macro_lefs $macro_libs 0
read_db $::env(NETLIST_DB)

# Write the cells as they stand, taps included
write_verilog $::env(NETLIST_OUT)
puts "flow: wrote $::env(NETLIST_OUT)"
