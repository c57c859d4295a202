# Port clocks behind generated clocks

# Return a dict of every clock to the port clock that it comes from, read from the written constraints,
# because a generated clock's master is not among the properties that the timer gives
proc port_clocks {scratch} {
  write_sdc -digits 3 $scratch
  set file [open $scratch r]
  set text [string map [list "\\\n" ""] [read $file]]
  close $file
  file delete $scratch

  set ports {}
  set masters {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {![get_property $clock is_generated] && [llength $sources] == 1 && [get_property [lindex $sources 0] is_port]} {
      dict set ports [get_name [lindex $sources 0]] [get_name $clock]
    }
  }
  foreach line [split $text \n] {
    if {![regexp {^create_generated_clock -name (\S+)} $line -> name]} continue
    if {[regexp {\-master_clock \[get_clocks \{([^\}]+)\}\]} $line -> master]} {
      dict set masters $name $master
    } elseif {[regexp {\-source \[get_ports \{([^\}]+)\}\]} $line -> port] && [dict exists $ports $port]} {
      dict set masters $name [dict get $ports $port]
    } else {
      error "masters: no master clock for $name"
    }
  }

  # Follow each generated clock back to a clock on a port
  set result {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set seen {}
    while {[dict exists $masters $name] && $name ni $seen} {
      lappend seen $name
      set name [dict get $masters $name]
    }
    if {[dict exists $masters $name]} {
      error "masters: generated clocks of [get_name $clock] form a loop"
    }
    dict set result [get_name $clock] $name
  }
  return $result
}
