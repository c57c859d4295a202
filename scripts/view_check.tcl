# Top view against its routed database

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)

# Return the worst setup and hold slack, in ps, of the paths that start or end at a list of ports
proc port_slacks {ports direction} {
  set result {}
  foreach delay {max min} {
    set worst ""
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend result [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
  }
  return $result
}

# Group the ports by the word before their first underscore and by direction
proc port_groups {} {
  set groups {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set word [lindex [split [get_name $port] _] 0]
    dict lappend groups "$word $direction" $port
  }
  return $groups
}

# Write every group's slacks and every clock's latency, as the timer gives them at this corner.
# A port's clock tree in the view covers the registers of every clock generated from it, so each generated clock is named with its port clock.
proc write_results {path clock_ports} {
  set file [open $path w]
  dict for {key ports} [port_groups] {
    lassign $key word direction
    set ports [lmap port $ports { expr {[get_name $port] in $clock_ports ? [continue] : $port} }]
    if {![llength $ports]} continue
    lassign [port_slacks $ports $direction] setup hold
    puts $file "group ${word}_$direction [llength $ports] setup $setup hold $hold"
    puts "check: ${word}_$direction setup $setup hold $hold"
  }
  if {[info exists ::clock_sources]} {
    dict for {clock port} $::clock_sources {
      if {$clock ne $port} {
        puts $file "derived $clock $port"
      }
    }
  }
  with_output_to_variable text {report_clock_latency -include_internal_latency -digits 1}
  puts $file $text
  close $file
  puts "check: wrote $path"
}

if {$side eq "database"} {
  source flow/keila_fec/setup.tcl
  source flow/lib/corners.tcl
  source flow/keila_fec/clocks.tcl
  source flow/lib/masters.tcl
  set role [dict get {SS slow TT typical FF fast} $corner]
  read_views $vt_list $macro_lefs [string map [list _slow.lib _$role.lib] $macro_libs] 0 $corner
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set_platform_rules
  read_spef $::env(CHECK_SPEF)

  # Map each clock to its port clock
  set ::clock_sources [port_clocks $out.masters.sdc]

  # Name the clock ports, and return a reference pin's early and late arrival
  set clock_ports {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] == 1 && [get_property [lindex $sources 0] is_port] == 1} {
      lappend clock_ports [get_name [lindex $sources 0]]
    }
  }
  set scene [[lindex [sta::scenes] 0] name]
  set arrivals {}
  proc reference_arrival {pin clock} {
    global arrivals scene
    if {![dict exists $arrivals $pin]} {
      with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin]}
      if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "check: no arrival of $clock at $pin"
      }
      dict set arrivals $pin [list $early $late]
      puts "check: $clock counts from $pin at $early to $late ps"
    }
    return [dict get $arrivals $pin]
  }

  # Write the port constraints for the view: the reference pins become their arrival, and pins and generated clocks go
  set generated [lmap clock [all_clocks] { expr {[get_property $clock is_generated] ? [get_name $clock] : [continue]} }]
  write_sdc -digits 3 $out.full.sdc
  set file [open $out.full.sdc r]
  set lines [split [string map [list "\\\n" ""] [read $file]] \n]
  close $file
  set file [open $::env(CHECK_PORT_SDC) w]
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> kind value head pin tail]} {
      set clock [lindex [regexp -inline {\-clock \[get_clocks \{([^\}]+)\}\]} $line] 1]
      lassign [reference_arrival $pin $clock] early late
      set arrival [expr {[string match *-min* $line] ? $early : $late}]
      set shift [expr {$kind eq "input" ? $arrival : -$arrival}]
      set line "set_${kind}_delay [format %.3f [expr {$value + $shift}]] $head$tail"
    } elseif {[string match *get_pins* $line] || [string match set_propagated_clock* $line]} {
      continue
    }
    foreach clock $generated {
      regsub -all "\\\[get_clocks \\{$clock\\}\\\]" $line "" line
    }
    if {[regexp {(-from|-to) +(\[list +\]|-|[0-9]|$)} $line]} continue
    if {[regexp {(\S+)$} $line -> last] && $last in $generated} continue
    puts $file $line
  }
  close $file
  write_results $out.budget $clock_ports

  # Time the same ports again with the view's constraints, the reference pins taken as their arrival
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  set file [open $::env(CHECK_PORT_SDC) r]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
      eval $line
    }
  }
  close $file
  write_results $out $clock_ports
} else {
  read_liberty $::env(CHECK_LIB)
  read_verilog $::env(CHECK_WRAPPER)
  link_design keila_fec_view
  read_sdc $::env(CHECK_PORT_SDC)

  # Propagate the clocks, because an ideal clock reaches the view's pin early by the view's own tree delay
  set_propagated_clock [all_clocks]
  set clock_ports [lmap clock [all_clocks] { get_name [lindex [get_property $clock sources] 0] }]
  write_results $out $clock_ports
}
