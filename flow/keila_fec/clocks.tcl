# Top clock tree helpers

# Disconnect the clock pins of the instances whose plain names match a pattern, and return them as {instance pin net} triples
proc detach_clock_pins {pattern {pin_name CLK}} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [string map [list \\ {}] [$inst getName]]]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "clock: took [llength $detached] clock pins off the tree"
  return $detached
}

# Connect each detached clock pin to its old net again, which is now the root of its tree
proc attach_clock_pins {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $net_name]
  }
  puts "clock: put [llength $detached] clock pins on the roots of their trees"
}

# Return the rising arrival at a pin, midway between early and late, at one corner
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Return count, mean, min and max of a list of times
proc spread {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Write the insertion and skew of every clock at each corner: the top's registers, the SRAM clock pins,
# and each partition's registers from the arrival at its pin plus the latency that its own views measured
proc report_clock_trees {path sram_masters} {
  global partition_dir
  set rows {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      lappend rows [list $name $corner registers {*}[spread [dict values $pins]]]
    }
  }

  # Time the SRAM clock pins by the clock that reaches each
  set sram_times {}
  foreach master $sram_masters {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "is_clock == 1"] {
      foreach clock [get_property $pin clocks] {
        foreach corner {slow fast} {
          set time [pin_arrival $pin [get_name $clock] $corner]
          if {$time ne ""} {
            dict lappend sram_times [list [get_name $clock] $corner] $time
          }
        }
      }
    }
  }
  dict for {key times} $sram_times {
    lappend rows [list {*}$key srams {*}[spread $times]]
  }

  # Add each partition's registers behind its pin
  foreach partition [get_cells -quiet -filter "ref_name == fec_channel" *] {
    set pin [get_pins [get_full_name $partition]/clk_fec]
    foreach clock [get_property $pin clocks] {
      foreach corner {slow fast} {
        set file [open $partition_dir/latency_$corner.txt]
        set inner [lindex [split [string trim [read $file]] "\n"] end]
        close $file
        lassign $inner - inner_mean inner_low inner_high - inner_count
        set time [pin_arrival $pin [get_name $clock] $corner]
        if {$time ne ""} {
          lappend rows [list [get_name $clock] $corner [get_full_name $partition] $inner_count \
            [expr {$time + $inner_mean}] [expr {$time + $inner_low}] [expr {$time + $inner_high}]]
        }
      }
    }
  }

  set file [open $path.txt w]
  set header [format "%-9s %-6s %-12s %7s %8s %8s %8s %8s" clock corner sinks count mean_ps min_ps max_ps skew_ps]
  puts $file $header
  puts "clock: $header"
  foreach row [lsort -index 1 [lsort -index 0 $rows]] {
    lassign $row clock corner sinks count mean low high
    set line [format "%-9s %-6s %-12s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner $sinks $count $mean $low $high [expr {$high - $low}]]
    puts $file $line
    puts "clock: $line"
  }
  close $file

  # Keep the tools' own skew and latency reports beside the table
  with_output_to_variable skew {report_clock_skew -include_internal_latency -digits 1}
  with_output_to_variable latency {report_clock_latency -include_internal_latency -digits 1}
  set file [open $path.rpt w]
  puts $file $skew
  puts $file $latency
  close $file
  puts "flow: wrote $path.txt and $path.rpt"
}

# Return the instances whose plain names match a pattern
proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map [list \\ {}] [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Move an instance next to a point, free for legalizing
proc move_inst {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
}

# Gather the clock generator's clock cells round the four matched delays: the root mux in the middle,
# and each channel's join and root gate beside its two leg gates
proc cluster_clock_generator {} {
  set delays [find_insts {^u_clock_gen\.g_channel\[\d\]\.u_leg_delay\.}]
  set x 0
  set y 0
  foreach inst $delays {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $delays]}]
  set y [expr {$y / [llength $delays]}]
  foreach inst [find_insts {^u_clock_gen\.u_core_mux\.}] {
    move_inst $inst $x $y
  }
  for {set channel 0} {$channel < 4} {incr channel} {
    set core_gate [lindex [find_insts "^u_clock_gen\\.g_channel\\\[$channel\\\]\\.u_switch\\.u_core_gate\\.u_icg\$"] 0]
    set half_gate [lindex [find_insts "^u_clock_gen\\.g_channel\\\[$channel\\\]\\.u_switch\\.u_half_gate\\.u_icg\$"] 0]
    lassign [$core_gate getLocation] core_x core_y
    lassign [$half_gate getLocation] half_x half_y
    set mid_x [expr {($core_x + $half_x) / 2}]
    set mid_y [expr {($core_y + $half_y) / 2}]
    foreach pattern [list "u_switch\\.u_join\\." "u_root_gate\\."] {
      foreach inst [find_insts "^u_clock_gen\\.g_channel\\\[$channel\\\]\\.$pattern"] {
        move_inst $inst $mid_x $mid_y
      }
    }
  }
  puts "clock: gathered the clock generator round ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# Fix the clock generator's clock cells where legalizing put them
proc fix_clock_generator {} {
  set count 0
  foreach inst [find_insts {^u_clock_gen\.(u_core_mux\.|g_channel\[\d\]\.(u_leg_delay\.|u_switch\.u_(core_gate|half_gate|join)\.|u_root_gate\.))}] {
    $inst setPlacementStatus FIRM
    incr count
  }
  puts "clock: fixed $count clock generator cells"
}

# Swap the generator's clock cells for their SLVT twins: the root mux, the divider and its clk_half stop,
# and each channel's matched delay, leg gates, join and root gate. Both legs change alike, so the matched
# delay still follows the divider, and every channel clock reaches its partition about a third sooner.
proc use_slvt_generator {} {
  set count 0
  foreach inst [find_insts {^u_clock_gen\.(u_core_mux\.u_mux|divider\$.*|u_half_stop\.u_nor|g_channel\[\d\]\.(u_leg_delay\.g_stage\[\d+\]\.u_buf|u_switch\.u_(core_gate|half_gate)\.u_icg|u_switch\.u_join\.u_or|u_root_gate\.u_icg))$}] {
    set twin [regsub {_R$} [[$inst getMaster] getName] _SL]
    replace_cell [get_cells [$inst getName]] $twin
    incr count
  }
  if {$count != 23} {
    error "clock: $count generator cells swapped to SLVT, 23 expected"
  }
  puts "clock: swapped $count generator cells to SLVT"
}

# Take out the pair of inverters that synthesis leaves between the divider's inverted output and the
# clk_half stop gate, which takes that output as it is. The pair cost two weak stages on the half leg only.
proc bypass_divider_inverters {} {
  set block [ord::get_db_block]
  set divider_out [[[$block findInst {u_clock_gen.divider$_DFF_P_}] findITerm QN] getNet]
  set stop_in [[$block findInst u_clock_gen.u_half_stop.u_nor] findITerm A]
  set pair {}
  set net [$stop_in getNet]
  while {$net ne $divider_out && [llength $pair] < 2} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set inst [$driver getInst]
    if {![string match INV* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "clock: [$net getName] between the divider and its stop gate is not a lone inverter's output"
    }
    lappend pair $inst
    set net [[$inst findITerm A] getNet]
  }
  if {$net ne $divider_out || [llength $pair] != 2} {
    error "clock: no inverter pair between the divider and its stop gate"
  }
  $stop_in disconnect
  $stop_in connect $divider_out
  foreach inst $pair {
    set out_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  puts "clock: the stop gate takes the divider's output without the two inverters between"
}

# Return the nets driven by the given output pins
proc nets_of_outputs {pattern} {
  get_nets -of_objects [get_pins $pattern]
}

# Library files of one corner, in the order that read_corner_views reads them
proc corner_libraries {code corner} {
  global lib_dir vt_list macro_libs
  set files {}
  foreach vt $vt_list {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    foreach group {INVBUF_${vt}_${code}_nldm_220122 SIMPLE_${vt}_${code}_nldm_211120 AO_${vt}_${code}_nldm_211120 OA_${vt}_${code}_nldm_211120} {
      lappend files $lib_dir/asap7sc7p5t_[subst $group].lib.gz
    }
  }
  foreach lib $macro_libs {
    lappend files [string map [list _slow _$corner] $lib]
  }
  return $files
}

# Add a sign-off mode with its own SDC, timed at the slow and fast corners beside the layout's own mode.
# The scenes come before the SDC, whose port budgets look up the mean clock arrival in them.
proc add_timing_mode {mode sdc} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [corner_libraries SS slow]
  define_scene ${mode}_fast -mode $mode -liberty [corner_libraries FF fast]
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
  set_mode layout
  puts "clock: timing $mode from $sdc at both corners"
}

# Print the worst setup and hold of every scene
proc report_scene_slacks {stage} {
  foreach scene [get_scenes *] {
    puts [format "%s: %s setup %.1f ps, hold %.1f ps" $stage [get_name $scene] \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# Give scan_clk a strong port buffer, as the tree builder gives clk_core one.
# The layout SDC holds test_mode low, so nothing else buffers the wire from the port to the root muxes.
proc buffer_scan_clock {} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports scan_clk]] -filter "direction == input"]
  set cell [get_cells -of_objects [lindex $loads 0]]
  if {[llength $loads] == 1 && [string match BUF* [get_property $cell ref_name]]} {
    replace_cell $cell BUFx12f_ASAP7_75t_R
  } else {
    set cell [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets -of_objects [get_ports scan_clk]] \
      -buffer_name scan_clk_root -net_name scan_clk_root]
  }
  set_dont_touch $cell
  puts "clock: scan_clk leaves its port through [get_full_name $cell]"
}

# Return the input pins on a root net whose cells match a pattern, or with a leading ! whose cells don't
proc tree_root_loads {root_pin pattern} {
  set loads {}
  set keep [expr {[string index $pattern 0] ne "!"}]
  set pattern [string trimleft $pattern !]
  foreach pin [get_pins -of_objects [get_nets -of_objects $root_pin] -filter "direction == input"] {
    if {[string match $pattern [get_full_name [get_cells -of_objects $pin]]] == $keep} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    error "clock: no load of [get_full_name $root_pin] matches $pattern"
  }
  return $loads
}

# Return the mean rising arrival of a clock's registers at the slow corner
proc mean_register_arrival {clock} {
  set pins [dict get [::clock_arrival::sinks $clock] slow]
  expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}

# Delay the tree of a clock at its root mux until its registers reach a target arrival.
# Each step puts one more buffer between the mux and the tree, so the whole tree moves together.
# With a pattern of tree root cells, only the loads of those cells are moved, and the mux's other loads stay where they are.
proc delay_clock_root {clock mux target {tree_roots *}} {
  set start [mean_register_arrival $clock]
  set root_pin [get_pins $mux/Y]
  set probe [lindex [tree_root_loads $root_pin $tree_roots] 0]
  set probe_start [get_property $probe arrival_max_rise]
  set count 0
  set added {}
  while {[get_property $probe arrival_max_rise] - $probe_start < $target - $start - 15} {
    set loads [tree_root_loads $root_pin $tree_roots]
    if {$count > 0} {
      set last_out [get_pins -of_objects [lindex $added end] -filter "direction == output"]
      set loads [get_pins -of_objects [get_nets -of_objects $last_out] -filter "direction == input"]
    }
    lappend added [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
      -buffer_name ${clock}_delay -net_name ${clock}_delay]
    estimate_parasitics -placement
    incr count
    if {$count > 40} {
      error "clock: $clock still early after $count buffers"
    }
  }
  # Keep the chain from repair, which would take it out again
  foreach cell $added {
    set_dont_touch $cell
  }
  puts [format "clock: %s moved from %.1f to %.1f ps by %d buffers at its root" $clock $start [mean_register_arrival $clock] $count]
}
