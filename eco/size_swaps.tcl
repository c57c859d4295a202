# Inverters for the chosen clock buffers

source flow/keila_fec/setup.tcl
source scripts/clock_paths.tcl
set corner SS
set period 941.0
set target $::env(SIZE_TARGET)
set duty_limit $::env(SIZE_DUTY_LIMIT)
set shift_limit $::env(SIZE_SHIFT_LIMIT)
read_views $vt_list $macro_lefs $macro_libs 1 $corner
read_db $::env(SIZE_DB)
read_spef $::env(SIZE_SPEF)
foreach edits [split $::env(SIZE_EDITS)] {
  source $edits
}
set ::clock_tree_built 1
read_sdc constraints/keila_fec/mode_a.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# Return the time from the clock's rising to its falling edge at a pin, whatever the pin's polarity
proc high_at {pin clock} {
  lassign [edge_arrivals $pin $clock] - rise_max - fall_max
  expr {$fall_max - $rise_max}
}

# Read the sinks below each cell from the tree
set below {}
set sink_clock {}
set file [open $::env(SIZE_TREE)]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "sink"} {
    dict set sink_clock [lindex $line 2] clk_fec[lindex $line 1]
    foreach cell [lrange $line 4 end] {
      dict lappend below $cell [lindex $line 2]
    }
  }
}
close $file

# Read the buffers to swap, from the root down
set names {}
set file [open $::env(SIZE_LIST)]
foreach line [split [read $file] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    lappend names $line
  }
}
close $file
puts "size: [llength $names] buffers to swap for inverters"

# Note each buffer's output arrivals before any swap
set before {}
foreach name $names {
  set channel [string index [lindex [regexp -inline {clkbuf_.*__(\d+)_$} $name] 0] end]
  set clock ""
  foreach candidate {clk_fec0 clk_fec1 clk_fec2 clk_fec3} {
    if {[edge_arrivals [get_pins $name/Y] $candidate] ne {}} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    error "size: no channel clock at $name/Y"
  }
  lassign [edge_arrivals [get_pins $name/Y] $clock] - rise - fall
  dict set before $name [list $clock $rise $fall]
}

# Note each sink's rising edge before any swap
set sink_rise {}
dict for {cell sinks} $below {
  foreach sink $sinks {
    if {![dict exists $sink_rise $sink]} {
      dict set sink_rise $sink [lindex [edge_arrivals [get_pins $sink] [dict get $sink_clock $sink]] 1]
    }
  }
}

# Swap each buffer for the inverter that keeps the sinks below it within both bounds: high phases within
# SIZE_DUTY_LIMIT of the aim, and rising edges within SIZE_SHIFT_LIMIT of where they were with the edits in
# place, so that the trees keep their balance. Among those take the one that moves the rising edges least;
# where none keeps both, the one that exceeds them by the least sum. The inverters come in the threshold
# flavours SIZE_FLAVOURS.
set inverters {}
foreach size {1 2 3 4 5 6 8 11 13} {
  foreach flavour $::env(SIZE_FLAVOURS) {
    lappend inverters INVx${size}_ASAP7_75t_$flavour
  }
}
# Go over the buffers from the root down, and then again with every inverter in place, since a run of flipped
# nets is only whole once its closing inverter is in
set chosen {}
for {set pass 1} {$pass <= 3} {incr pass} {
  foreach name $names {
    lassign [dict get $before $name] clock rise_before fall_before
    if {$clock ni $::env(SIZE_CLOCKS)} {
      continue
    }
    set sinks [dict get $below $name]
    set choice {}
    set choice_cost 1e9
    foreach inverter $inverters {
      swap_cell $name $inverter
      set worst 0.0
      set shift 0.0
      foreach sink $sinks {
        lassign [edge_arrivals [get_pins $sink] $clock] - rise - fall
        set error [expr {abs($fall - $rise - $period / 2 - $target)}]
        if {$error > $worst} {
          set worst $error
        }
        set moved_sink [expr {abs($rise - [dict get $sink_rise $sink])}]
        if {$moved_sink > $shift} {
          set shift $moved_sink
        }
      }
      set excess [expr {max(0.0, $worst - $duty_limit) + max(0.0, $shift - $shift_limit)}]
      set cost [expr {1000.0 * $excess + $shift}]
      if {$cost < $choice_cost} {
        set choice [list $inverter $worst $shift]
        set choice_cost $cost
      }
    }
    lassign $choice inverter worst shift
    swap_cell $name $inverter
    dict set chosen $name $inverter
    puts [format "size: pass %d, %s to %s, worst error below %.1f ps, sinks moved up to %.1f ps" $pass $name $inverter $worst $shift]
  }
}
# Report each sink's high phase error and rising edge move with every inverter in place
set worst_error 0.0
set earliest 0.0
set latest 0.0
dict for {sink clock} $sink_clock {
  if {$clock ni $::env(SIZE_CLOCKS)} {
    continue
  }
  lassign [edge_arrivals [get_pins $sink] $clock] - rise - fall
  set error [expr {$fall - $rise - $period / 2 - $target}]
  set move [expr {$rise - [dict get $sink_rise $sink]}]
  set worst_error [expr {max($worst_error, abs($error))}]
  set earliest [expr {min($earliest, $move)}]
  set latest [expr {max($latest, $move)}]
}
puts [format "size: %s, worst high phase error %.1f ps, rising edges moved %.1f to %+.1f ps" $::env(SIZE_CLOCKS) $worst_error $earliest $latest]

set file [open $::env(SIZE_OUT) w]
puts $file "# Generated by eco/size_swaps.tcl from [file tail $::env(SIZE_LIST)] at $corner"
dict for {name inverter} $chosen {
  puts $file "swap_cell [list $name] $inverter"
}
close $file
puts "size: wrote $::env(SIZE_OUT)"
