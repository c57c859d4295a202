# Keila-FEC top detailed route

source flow/keila_fec/setup.tcl
source flow/lib/corners.tcl
read_corner_views $vt_list $macro_libs
read_db $::env(GLOBAL_ROUTE_DB)
read_guides $::env(GLOBAL_ROUTE_GUIDES)
set_platform_rules
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Stop unless setup is nearly met and hold is met at the global route, since the detailed route keeps what it is given.
# A trial of the later stages may lower the floors through ROUTE_SETUP_FLOOR and ROUTE_HOLD_FLOOR.
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -10}]
set hold_floor [expr {[info exists ::env(ROUTE_HOLD_FLOOR)] ? $::env(ROUTE_HOLD_FLOOR) : 0}]
set file [open $::env(GLOBAL_ROUTE_SLACK)]
lassign [read $file] - setup_slack - hold_slack
close $file
puts [format "route: after global routing setup %.1f ps, hold %.1f ps, floors %s and %s ps" $setup_slack $hold_slack $setup_floor $hold_floor]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  error "route: global route misses setup or hold by more than allowed"
}

# Route in detail on the layers of the global route
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "route: $violations violations left after detailed routing"

# Route the nets that the report names once more from scratch, because a few violations at an SRAM's pin edge
# are left where the router's own rounds stopped early.
if {$violations > 0} {
  set file [open $stage_dir/drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
  close $file
  set block [ord::get_db_block]
  set rerouted 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  puts "route: routing $rerouted nets again"
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  set file [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "route: $violations violations left after routing them again"
}
save_stage route

# A trial of the later stages may go on with a few violations through ROUTE_VIOLATIONS_ALLOWED, for the sign-off run to list
set allowed [expr {[info exists ::env(ROUTE_VIOLATIONS_ALLOWED)] ? $::env(ROUTE_VIOLATIONS_ALLOWED) : 0}]
if {$violations > $allowed} {
  error "route: the detailed route did not converge, see $stage_dir/drc.rpt"
}
