# Clock insertion and skew of a level after its clock tree

source flow/$::env(LEVEL)/setup.tcl
set mode $::env(CLOCK_MODE)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set report_path $::env(CLOCK_REPORT)
puts "clock: $::env(LEVEL) in $mode at corner $corner"

# Read the level with its constraints, then take the derates off so that each arrival is the tree's own
if {![file exists $::env(CLOCK_DB)]} {
  puts "clock: FAIL, no database $::env(CLOCK_DB)"
  exit 2
}
read_views $vt_list $macro_lefs [string map [list _slow.lib _[dict get {SS slow TT typical FF fast} $corner].lib] $macro_libs] 0 $corner
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# Put a weak delay cell in place of the leaf buffer of one register, to see the check fail
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) eq "1"} {
  set victim [lindex [all_registers -clock_pins] 0]
  set leaf_net [get_nets -of_objects $victim]
  set leaf [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
  puts "clock: fault, [get_full_name $leaf] ([get_property $leaf ref_name]) becomes HB1xp67 on the clock of [get_full_name $victim]"
  replace_cell $leaf HB1xp67_ASAP7_75t_R
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Limits
set insertion_limits $::env(CLOCK_INSERTION)
set skew_limit $::env(CLOCK_SKEW)
set group_patterns $::env(CLOCK_GROUP)
set group_limit $::env(CLOCK_GROUP_SKEW)

# Add one sink, or a block of sinks with its own spread, to the figures of a key
proc add_sinks {key count mean low high} {
  global figures
  if {![dict exists $figures $key]} {
    dict set figures $key [list 0 0.0 $low $high]
  }
  lassign [dict get $figures $key] total sum earliest latest
  dict set figures $key [list [expr {$total + $count}] [expr {$sum + $count * $mean}] [expr {min($earliest, $low)}] [expr {max($latest, $high)}]]
}

# Collect the rising arrival at every register and SRAM clock pin of the level, by clock.
# Only kit cells are taken from the registers, because some SRAM clock pins are not among them
# and the partitions' registers are added below.
set sram_masters [expr {[info exists ::env(SRAM_MASTERS)] ? $::env(SRAM_MASTERS) : ""}]
set sinks [lsearch -all -inline [lmap pin [all_registers -clock_pins] {
  expr {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : ""}
}] ?*]
set sram_pins 0
foreach master $sram_masters {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "is_clock == 1"] {
    lappend sinks $pin
    incr sram_pins
  }
}
# Take the divider's clock pin out of the clk_core leaves and report it as the source of clk_half.
# It is clocked from the bare root on purpose, ahead of the tree, because its output is the clk_half
# root and a leaf's insertion there would delay every channel clock in mode B by as much.
set source_pins [expr {[info exists ::env(CLOCK_SOURCE_PINS)] ? $::env(CLOCK_SOURCE_PINS) : ""}]
set source_count 0
foreach pattern $source_pins {
  set matched [get_pins -quiet $pattern]
  if {[llength $matched] != 1} {
    puts "clock: FAIL, source pin $pattern matches [llength $matched] pins, one expected"
    exit 2
  }
  set position [lsearch -exact [lmap pin $sinks {get_full_name $pin}] [get_full_name $matched]]
  if {$position < 0} {
    puts "clock: FAIL, source pin $pattern is not a register clock pin"
    exit 2
  }
  set sinks [lreplace $sinks $position $position]
  puts [format "clock: %s taken as a clock source at %.1f ps, not as a leaf" [get_full_name $matched] [get_property $matched arrival_max_rise]]
  incr source_count
}

set clock_preference [expr {[info exists ::env(CLOCK_PREFERENCE)] ? $::env(CLOCK_PREFERENCE) : ""}]
set figures [dict create]
set unclocked 0
set several 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set clock [lindex $clocks 0]
  if {[llength $clocks] > 1} {
    incr several
    # Take the most derived clock: clk_fec over clk_half over clk_core
    foreach pattern $clock_preference {
      set preferred [lsearch -inline -glob [lmap candidate $clocks {get_name $candidate}] $pattern]
      if {$preferred ne ""} {
        set clock [get_clocks $preferred]
        break
      }
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  add_sinks [get_name $clock] 1 $arrival $arrival $arrival
}
set own_clocks [dict keys $figures]
puts "clock: [tcl::mathop::+ 0 {*}[lmap {clock figure} $figures {lindex $figure 0}]] clock pins ($sram_pins of SRAMs), $unclocked without a clock in this mode, $several with more than one clock"

# Add each partition's registers: the arrival at its clock pin plus the latency that its own flow measured
set partition_clocks [dict create]
if {[info exists ::env(PARTITION_LATENCY)] && $::env(PARTITION_LATENCY) ne ""} {
  set latency_path $::env(PARTITION_LATENCY)
  if {![file exists $latency_path]} {
    puts "clock: FAIL, no partition latency $latency_path"
    exit 2
  }
  set corner_name [dict get {SS slow TT typical FF fast} $corner]
  set inner ""
  set file [open $latency_path]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq $corner_name} {
      set inner $line
    }
  }
  if {[llength $inner] != 6} {
    puts "clock: FAIL, no $corner_name line in $latency_path"
    exit 2
  }
  lassign $inner - inner_mean inner_low inner_high - inner_count
  set partitions [get_cells -quiet -filter "ref_name == $::env(PARTITION_MODULE)" *]
  if {[llength $partitions] == 0} {
    puts "clock: FAIL, no instance of $::env(PARTITION_MODULE)"
    exit 2
  }
  foreach partition $partitions {
    set name [get_full_name $partition]
    set pin [get_pins $name/$::env(PARTITION_CLOCK_PIN)]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      puts "clock: $name has no clock in this mode"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    puts [format "clock: %s pin at %.1f ps, so its registers at %.1f to %.1f ps" $name $arrival [expr {$arrival + $inner_low}] [expr {$arrival + $inner_high}]]
    add_sinks $name $inner_count [expr {$arrival + $inner_mean}] [expr {$arrival + $inner_low}] [expr {$arrival + $inner_high}]
    dict set partition_clocks $name [get_name [lindex $clocks 0]]
  }
}
if {[dict size $figures] == 0} {
  puts "clock: FAIL, no register has a clock"
  exit 2
}

# Compare each clock of the level, and each partition, with its limits.
# A partition's own skew was judged in its own check, so here only its insertion counts.
set misses 0
set lines {}
lappend lines [format "%-12s %-10s %7s %8s %8s %8s %8s %10s  %s" sinks clock count mean_ps min_ps max_ps skew_ps limits_ps verdict]
dict for {key figure} $figures {
  lassign $figure total sum earliest latest
  set mean [expr {$sum / $total}]
  set skew [expr {$latest - $earliest}]
  set clock [expr {[dict exists $partition_clocks $key] ? [dict get $partition_clocks $key] : $key}]
  set owner [expr {[dict exists $partition_clocks $key] ? $key : "level"}]
  set insertion_limit ""
  foreach {pattern limit} $insertion_limits {
    if {[string match $pattern $clock] && $insertion_limit eq ""} {
      set insertion_limit $limit
    }
  }
  set problems {}
  if {$latest == 0.0} {
    lappend problems "no tree"
  }
  if {$insertion_limit ne "" && $latest > $insertion_limit} {
    lappend problems insertion
  }
  if {$owner eq "level" && $skew > $skew_limit} {
    lappend problems skew
  }
  set verdict ok
  if {[llength $problems] > 0} {
    set verdict "MISS [join $problems {, }]"
    incr misses
  }
  set shown_limits [expr {$insertion_limit eq "" ? "-" : $insertion_limit}]/[expr {$owner eq "level" ? $skew_limit : "-"}]
  lappend lines [format "%-12s %-10s %7d %8.1f %8.1f %8.1f %8.1f %10s  %s" $owner $clock $total $mean $earliest $latest $skew $shown_limits $verdict]
}

# Compare the synchronous clocks together, across the hierarchy
set group_low ""
set group_high ""
set members {}
dict for {key figure} $figures {
  set clock [expr {[dict exists $partition_clocks $key] ? [dict get $partition_clocks $key] : $key}]
  foreach pattern $group_patterns {
    if {[string match $pattern $clock] && [lsearch $members $key] < 0} {
      lappend members $key
      lassign $figure - - earliest latest
      set group_low [expr {$group_low eq "" ? $earliest : min($group_low, $earliest)}]
      set group_high [expr {$group_high eq "" ? $latest : max($group_high, $latest)}]
    }
  }
}
if {[llength $members] > 1} {
  set group_skew [expr {$group_high - $group_low}]
  set verdict [expr {$group_skew > $group_limit ? "MISS skew" : "ok"}]
  if {$verdict ne "ok"} {
    incr misses
  }
  lappend lines [format "%-12s %-10s %7s %8s %8.1f %8.1f %8.1f %10s  %s" together - - - $group_low $group_high $group_skew -/$group_limit $verdict]
  lappend lines "together: [join [lsort $members] {, }]"
}

# Write the table and the verdict
set file [open $report_path w]
puts $file "# $::env(LEVEL), $mode, corner $corner, $::env(CLOCK_DB)"
foreach line $lines {
  puts $file $line
  puts "clock: $line"
}
close $file
puts "clock: wrote $report_path"
if {$misses > 0} {
  puts "clock: FAIL, $misses misses in $mode"
  exit 1
}
puts "clock: PASS in $mode"
