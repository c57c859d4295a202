# Keila-FEC top views

source flow/keila_fec/setup.tcl
source flow/lib/corners.tcl
source flow/lib/masters.tcl
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set mode $::env(VIEW_MODE)
read_views $vt_list $macro_lefs [string map [list _slow.lib _$role.lib] $macro_libs] 0 $corner
read_db $::env(VIEW_DB)

# Time the routed top on its extracted wires, one corner in this session
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_platform_rules
read_spef $::env(VIEW_SPEF)

# Find the ports and clocks whose paths pass an SRAM, since the SRAMs have one typical view for every corner
set sram_cells [get_cells -filter "ref_name == fakeregfile_128x64 || ref_name == fakeram_256x128" *]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set sram_ports {}
foreach path [find_timing_paths -from [all_inputs] -to $sram_inputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
  lappend sram_ports [get_full_name [get_property $path startpoint]]
}
foreach path [find_timing_paths -through $sram_outputs -to [all_outputs] -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
  lappend sram_ports [get_full_name [get_property $path endpoint]]
}
set sram_ports [lsort -unique $sram_ports]
set sources [port_clocks $stage_dir/masters_${mode}_$role.sdc]
set sram_clocks {}
foreach clock [all_clocks] {
  foreach pin [get_pins -of_objects $sram_cells -filter "is_clock == 1"] {
    if {[get_name $clock] in [lmap other [get_property $pin clocks] { get_name $other }]} {
      lappend sram_clocks [dict get $sources [get_name $clock]]
      break
    }
  }
}
set sram_clocks [lsort -unique $sram_clocks]
puts "views: ports with a path through an SRAM: [llength $sram_ports]; clocks that reach an SRAM: $sram_clocks"

# Write this corner's view, then mark the arcs that rest on the SRAMs' typical model
set name ${design}_${mode}_$role
set lib $stage_dir/$name.lib
write_timing_model -library_name $name $lib
set file [open $lib r]
set text [read $file]
close $file
set note "/* $name: $mode at $corner, from the routed database and its extracted wires, without driving cells or derates.\n"
append note "   The SRAMs fakeregfile_128x64 and fakeram_256x128 have one typical view, read here at every corner.\n"
if {[llength $sram_ports]} {
  append note "   These pins have a path through an SRAM, so their arcs are estimates:\n"
  foreach port $sram_ports { append note "     $port\n" }
} else {
  append note "   No port has a path through an SRAM, so no port arc here rests on that view.\n"
}
if {[llength $sram_clocks]} {
  append note "   The minimum_period of [join $sram_clocks {, }] counts paths into and out of the SRAMs and is an estimate.\n"
}
append note "*/\n"
set header [string first \n $text]
set file [open $lib w]
puts -nonewline $file [string range $text 0 $header]$note[string range $text $header+1 end]
close $file
puts "flow: wrote $lib"

# Write the abstract once, with the slow view of mode A
if {$mode eq "mode_a" && $role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
  puts "flow: wrote $stage_dir/$design.lef"
}
