# Channel clock pulse widths of the routed top

source flow/keila_fec/setup.tcl
source scripts/clock_paths.tcl
set mode $::env(PULSE_MODE)
set corner $::env(PULSE_CORNER)
set budget $::env(PULSE_BUDGET)
set band $::env(PULSE_BAND)
set report_path $::env(PULSE_REPORT)
set period 941.0
puts "pulse: keila_fec in $mode at $corner, distortion budget $budget ps, band $band ps"

# Read the routed top, its parasitics and the partition's view at the corner
foreach path [list $::env(PULSE_DB) $::env(PULSE_SPEF) $::env(PULSE_SDC)] {
  if {![file exists $path]} {
    puts "pulse: FAIL, no file $path"
    exit 2
  }
}
set corner_name [dict get {SS slow FF fast} $corner]
read_views $vt_list $macro_lefs [string map [list _slow.lib _$corner_name.lib] $macro_libs] 1 $corner
read_db $::env(PULSE_DB)
read_spef $::env(PULSE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PULSE_SDC)
if {[info exists ::env(PULSE_FAULT_SDC)] && $::env(PULSE_FAULT_SDC) ne ""} {
  read_sdc $::env(PULSE_FAULT_SDC)
  puts "pulse: fault constraints from $::env(PULSE_FAULT_SDC)"
}
set_propagated_clock [all_clocks]

# Judge the cells' own limits with the mode's derates
report_check_types -min_pulse_width -no_line_splits -digits 1 -max_count 10000000 > $report_path.cells
report_check_types -min_pulse_width -verbose -digits 1 -max_count 3 > $report_path.paths
set cell_checks 0
set cell_misses 0
set required_max 0.0
set file [open $report_path.cells]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+) \((high|low)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line - pin level required actual slack]} {
    incr cell_checks
    if {$slack < 0} {
      incr cell_misses
    }
    if {$required > $required_max} {
      set required_max $required
    }
  }
}
close $file
if {$cell_checks == 0} {
  puts "pulse: FAIL, no pulse width check could be read from $report_path.cells"
  exit 2
}
puts [format "pulse: cells' own limits, %d checks, %d misses, largest required width %.1f ps" $cell_checks $cell_misses $required_max]

# Measure the steady phases of mode A without derates: the channel clock pins, and the clk_core tree's leaves
set distortion_misses 0
set band_misses 0
set classes {}
if {$mode eq "mode_a"} {
  unset_timing_derate
  set pins {}
  foreach pattern {
    u_clock_gen.divider$_DFF_P_/CLK
    u_clock_gen.g_channel?*?.u_switch.u_core_gate.u_icg/CLK
    u_clock_gen.g_channel?*?.u_root_gate.u_icg/CLK
    u_chan?/clk_fec
  } {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} {
      puts "pulse: FAIL, no pin matches $pattern"
      exit 2
    }
    foreach pin $found {
      set name [get_full_name $pin]
      set clock clk_core
      if {[regexp {u_chan(\d)/|g_channel\[(\d)\]} $name - first second]} {
        set clock clk_fec$first$second
      }
      lappend pins [list [expr {[string match u_chan* $name] ? "partition" : "generator"}] $name $clock]
    }
  }
  for {set channel 0} {$channel < 4} {incr channel} {
    foreach pin [get_pins -of_objects [all_registers -clock clk_fec$channel] -filter "is_clock == 1"] {
      set name [get_full_name $pin]
      if {![string match u_chan* $name]} {
        lappend pins [list registers $name clk_fec$channel]
      }
    }
  }
  foreach inst [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set name [get_full_name $inst]/CLK
    if {[string match u_clock_gen* $name]} {
      continue
    }
    for {set channel 0} {$channel < 4} {incr channel} {
      if {[edge_arrivals [get_pins $name] clk_fec$channel] ne {}} {
        lappend pins [list registers $name clk_fec$channel]
      }
    }
  }
  foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    if {$name ne {u_clock_gen.divider$_DFF_P_/CLK}} {
      lappend pins [list clk_core $name clk_core]
    }
  }

  # Judge each pin's distortion against the budget, and the channel clock pins against the band
  set file [open $report_path w]
  puts $file "# Steady phases of mode A at $corner without derates, from the late arrivals of both edges"
  puts $file [format "%-10s %-72s %8s %8s %8s %s" class pin high_ps low_ps dcd_ps verdict]
  foreach entry $pins {
    lassign $entry class name clock
    set arrivals [edge_arrivals [get_pins $name] $clock]
    if {$arrivals eq {} && $class eq "generator"} {
      set arrivals [edge_arrivals [get_pins $name] clk_core]
    }
    if {$arrivals eq {}} {
      if {$class eq "registers" || $class eq "clk_core"} {
        continue
      }
      puts "pulse: FAIL, no arrival of $clock at $name"
      exit 2
    }
    lassign $arrivals - rise - fall
    set high [expr {$fall - $rise}]
    set low [expr {$period - $high}]
    set distortion [expr {abs($high - $period / 2)}]
    set verdict met
    if {$distortion > $budget} {
      set verdict OVER_BUDGET
      incr distortion_misses
    } elseif {$class ne "clk_core" && $distortion > $band} {
      set verdict OUT_OF_BAND
      incr band_misses
    }
    puts $file [format "%-10s %-72s %8.1f %8.1f %8.1f %s" $class $name $high $low $distortion $verdict]
    dict lappend classes $class $high
  }
  close $file

  # Sum up each class of pins
  dict for {class highs} $classes {
    set high_min [tcl::mathfunc::min {*}$highs]
    set high_max [tcl::mathfunc::max {*}$highs]
    set worst [tcl::mathfunc::max [expr {$high_max - $period / 2}] [expr {$period / 2 - $high_min}]]
    puts [format "pulse: %s, %d pins, high %.1f to %.1f ps, low %.1f to %.1f ps, distortion up to %.1f ps" \
      $class [llength $highs] $high_min $high_max [expr {$period - $high_max}] [expr {$period - $high_min}] $worst]
  }
}

# Check that every register, latch and clock gate takes its clock uninverted, since an ECO's inverter pairs
# could leave one inside a flipped run
set polarity_misses 0
set polarity_checked 0
foreach clock [all_clocks] {
  foreach pin [get_pins -quiet -of_objects [all_registers -clock [get_name $clock]] -filter "is_clock == 1"] {
    set arrivals [edge_arrivals $pin [get_name $clock]]
    if {$arrivals eq {}} {
      continue
    }
    incr polarity_checked
    if {[lindex $arrivals 4]} {
      puts "pulse: INVERTED clock [get_name $clock] at [get_full_name $pin]"
      incr polarity_misses
    }
  }
}
if {$polarity_checked == 0} {
  puts "pulse: FAIL, no clock pin could be checked for polarity"
  exit 2
}
puts "pulse: polarity of $polarity_checked clock pins checked, $polarity_misses inverted"

puts "pulse: RESULT $mode $corner cell_misses $cell_misses distortion_misses $distortion_misses band_misses $band_misses polarity_misses $polarity_misses"
puts "pulse: reports in $report_path*"
exit [expr {($cell_misses + $distortion_misses + $band_misses + $polarity_misses) > 0}]
