# Channel clock pulse widths of the routed top

source flow/keila_fec/setup.tcl
set mode $::env(PULSE_MODE)
set corner $::env(PULSE_CORNER)
set limit $::env(PULSE_LIMIT)
set report_path $::env(PULSE_REPORT)
puts "pulse: keila_fec in $mode at $corner, $limit ps on the channel clock paths"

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
set_propagated_clock [all_clocks]

# Collect the clock pins of the channel clock paths.
# The tool checks pulse width only at clock pins of registers, gates and macros,
# so the root mux and the leg join are judged at the gate pins that they drive.
set pins {}
foreach pattern {
  u_clock_gen.divider$_DFF_P_/CLK
  u_clock_gen.g_channel?*?.u_switch.u_core_gate.u_icg/CLK
  u_clock_gen.g_channel?*?.u_switch.u_half_gate.u_icg/CLK
  u_clock_gen.g_channel?*?.u_root_gate.u_icg/CLK
  u_chan?/clk_fec
} {
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} {
    puts "pulse: FAIL, no pin matches $pattern"
    exit 2
  }
  lappend pins {*}$found
}
set names [lmap pin $pins {get_full_name $pin}]
puts "pulse: [llength $pins] clock pins on the channel clock paths"

# Hold those pins to half a clk_core period, beside the cells' own limits
set_min_pulse_width $limit [get_pins $pins]

# Write every check of the design, with the mode's derates and then without them
set derated_path $report_path.derated
set nominal_path $report_path.nominal
report_check_types -min_pulse_width -no_line_splits -digits 1 -max_count 10000000 > $derated_path
report_check_types -min_pulse_width -verbose -digits 1 -max_count [expr {2 * [llength $pins]}] > $report_path.paths
unset_timing_derate
report_check_types -min_pulse_width -no_line_splits -digits 1 -max_count 10000000 > $nominal_path

# Read one table back into a dict of pin and level to required, actual and slack
proc read_table {path} {
  set table [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+) \((high|low)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line - pin level required actual slack]} {
      dict set table "$pin $level" [list $required $actual $slack]
    }
  }
  close $file
  return $table
}
set derated [read_table $derated_path]
set nominal [read_table $nominal_path]
if {[dict size $derated] == 0 || [dict size $nominal] == 0} {
  puts "pulse: FAIL, no pulse width check could be read from the reports"
  exit 2
}

# Judge the channel clock pins against the limit, with and without derates
set file [open $report_path w]
puts $file [format "%-56s %-5s %9s %10s %10s %10s" pin level limit_ps derated_ps nominal_ps verdict]
set misses 0
set checked 0
foreach name $names {
  foreach level {high low} {
    set key "$name $level"
    if {![dict exists $derated $key]} {
      puts $file [format "%-56s %-5s %9s %10s %10s %10s" $name $level - - - no_clock]
      continue
    }
    if {![dict exists $nominal $key]} {
      puts "pulse: FAIL, $key is in the derated report only"
      exit 2
    }
    lassign [dict get $derated $key] required derated_width
    lassign [dict get $nominal $key] - nominal_width
    set verdict [expr {$derated_width < $limit ? "MISS" : "met"}]
    if {$derated_width < $limit} {
      incr misses
    }
    incr checked
    puts $file [format "%-56s %-5s %9.1f %10.1f %10.1f %10s" $name $level $required $derated_width $nominal_width $verdict]
  }
}

# Count the cells' own limits that fail anywhere in the top
set cell_misses 0
dict for {key figures} $derated {
  if {[lsearch -exact $names [lindex $key 0]] < 0 && [lindex $figures 2] < 0} {
    incr cell_misses
  }
}
puts $file "cell limits failing elsewhere in the top: $cell_misses"
close $file

if {$checked == 0} {
  puts "pulse: FAIL, no channel clock pin carries a clock in $mode"
  exit 2
}
puts "pulse: RESULT $mode $corner checked $checked misses $misses cell_misses $cell_misses"
puts "pulse: report in $report_path"
exit [expr {($misses + $cell_misses) > 0}]
