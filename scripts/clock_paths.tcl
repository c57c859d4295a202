# Clock path tracing

# Return the early and late arrivals at a pin that the clock's rising and falling edges cause, and 1 where the pin
# carries the clock inverted, or an empty list
proc edge_arrivals {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set rise {}
  set fall {}
  set inverted 0
  set number {(-?[\d.]+):(-?[\d.]+)}
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*\\($clock \\^\\) r $number " $line - early late]} {
      set rise [list $early $late]
    } elseif {[regexp "^\\s*\\($clock \\^\\) r \\S+ f $number" $line - early late]} {
      set rise [list $early $late]
      set inverted 1
    }
    if {[regexp "^\\s*\\($clock v\\) r \\S+ f $number" $line - early late]} {
      set fall [list $early $late]
    } elseif {[regexp "^\\s*\\($clock v\\) r $number " $line - early late]} {
      set fall [list $early $late]
    }
  }
  if {$rise eq {} || $fall eq {}} {
    return {}
  }
  concat $rise $fall $inverted
}

# Return the clock input of a cell that the mode's clock passes
proc clock_input {inst} {
  global mode
  set master [get_full_name [get_lib_cells -of_objects $inst]]
  set cell [lindex [split $master /] end]
  switch -regexp -- $cell {
    {^ICG} {return CLK}
    {^(BUF|HB|INV|CKINV)} {return A}
    {^AO22} {return A1}
    {^DFF|^SDF|^ASYNC} {return CLK}
    {^NOR2|^OR2} {
      foreach input {A B} {
        set driver [driver_of [get_pins [get_full_name $inst]/$input]]
        set leg [expr {$mode eq "mode_b" ? "u_half_gate" : "u_core_gate"}]
        if {[string match *$leg* [get_full_name $driver]] || [string match *u_half_stop* [get_full_name $inst]]} {
          return $input
        }
      }
    }
  }
  error "stages: no clock input known for [get_full_name $inst] ($cell)"
}

# Return the pin or port that drives a pin's net
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $drivers] != 1} {
    error "stages: [llength $drivers] drivers on [get_full_name $net]"
  }
  return $drivers
}

# Trace a clock pin back to its port through the mode's leg, as a list of pins from the port on
proc trace_back {pin} {
  set pins [list $pin]
  while 1 {
    set driver [driver_of $pin]
    if {[get_property $driver is_port]} {
      return [linsert $pins 0 $driver]
    }
    set inst [get_cells -of_objects $driver]
    set pins [linsert $pins 0 $driver]
    set pin [get_pins [get_full_name $inst]/[clock_input $inst]]
    set pins [linsert $pins 0 $pin]
    if {[llength $pins] > 80} {
      error "stages: no port within 40 stages of [get_full_name [lindex $pins end]]"
    }
  }
}

# Swap an instance's cell for another with the same pins, dont_touch or not
proc swap_cell {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "swap: no instance $name"
  }
  $inst setDoNotTouch 0
  replace_cell [get_cells [list $name]] $master
}
