# Inverter pairs for the channel clock trees

source flow/keila_fec/setup.tcl
source scripts/clock_paths.tcl
set corner SS
set period 941.0
read_views $vt_list $macro_lefs $macro_libs 1 $corner
read_db $::env(SWAP_DB)
read_spef $::env(SWAP_SPEF)
if {[info exists ::env(SWAP_EDITS)] && $::env(SWAP_EDITS) ne ""} {
  source $::env(SWAP_EDITS)
}
set ::clock_tree_built 1
read_sdc constraints/keila_fec/mode_a.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set mode mode_a

# Inverters tried at the two ends of a flipped run. A stronger first and a weaker second inverter shorten the
# high phase a little more, since a weak inverter's rising output is the slower one.
set first_inverters {INVx2_ASAP7_75t_R INVx3_ASAP7_75t_R INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L INVx4_ASAP7_75t_SL}
set second_inverters {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R INVx2_ASAP7_75t_L INVx3_ASAP7_75t_R
  INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL}
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set target [expr {[info exists ::env(SWAP_TARGET)] ? $::env(SWAP_TARGET) : 0.0}]

# Return the high phase of the net at a pin
proc high_at {pin clock} {
  global period
  lassign [edge_arrivals $pin $clock] - rise_max - fall_max inverted
  expr {$inverted ? $period - ($fall_max - $rise_max) : $fall_max - $rise_max}
}

# Return the late arrivals of the clock's two edges at a pin
proc edges_at {pin clock} {
  lassign [edge_arrivals $pin $clock] - rise_max - fall_max
  list $rise_max $fall_max
}

# Return the worst high phase error over pins
proc worst_error {pins clock} {
  global period target
  tcl::mathfunc::max {*}[lmap pin $pins {expr {abs([high_at [get_pins $pin] $clock] - $period / 2 - $target)}}]
}

set edits {}
set chosen 0
foreach channel $::env(SWAP_CHANNELS) {
  set clock clk_fec$channel

  # Gather the sinks and the clock buffers on the way to each
  set sinks {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    if {[edge_arrivals $pin $clock] eq {}} {
      continue
    }
    set chain {}
    foreach step [trace_back $pin] {
      if {[get_property $step is_port] || [get_property $step direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $step]
      set master [lindex [split [get_full_name [get_lib_cells -of_objects $inst]] /] end]
      lappend chain [list [get_full_name $inst] $master \
        [llength [get_pins -of_objects [get_nets -of_objects $step] -filter "direction == input"]]]
    }
    dict set sinks [get_full_name $pin] $chain
  }

  # Find the runs of clock buffers below the join that drive a single pin each, where an inverter pair
  # flips only the nets inside the run
  set runs {}
  set depth {}
  dict for {sink chain} $sinks {
    set run {}
    set below_join 0
    set index 0
    foreach node [concat $chain {{end - 0}}] {
      lassign $node name master loads
      incr index
      if {[string match *u_join* $name]} {
        set below_join 1
      }
      if {$below_join && $master in $buffers && $loads == 1} {
        lappend run $name
        continue
      }
      if {[llength $run] >= 2 && ![dict exists $runs [lindex $run 0]]} {
        dict set runs [lindex $run 0] $run
        dict set depth [lindex $run 0] $index
      }
      set run {}
    }
  }
  set below {}
  dict for {first run} $runs {
    set last [lindex $run end]
    dict set below $first [lmap sink [dict keys $sinks] {
      expr {[lsearch -index 0 [dict get $sinks $sink] $last] >= 0 ? $sink : [continue]}
    }]
  }

  # Take the runs from the root down, and flip the part of each run that best centres the sinks below it
  foreach first [lsort -command [list apply {{depth a b} {expr {[dict get $depth $a] - [dict get $depth $b]}}} $depth] [dict keys $runs]] {
    set run [dict get $runs $first]
    set pins [dict get $below $first]
    set errors [lmap pin $pins {expr {[high_at [get_pins $pin] $clock] - $period / 2 - $target}}]
    set worst_before [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
    if {$worst_before < 3.0} {
      continue
    }
    set steps [lmap name $run {expr {[high_at [get_pins $name/Y] $clock] - [high_at [get_pins $name/A] $clock]}}]
    set best {}
    set best_worst $worst_before
    for {set i 0} {$i < [llength $run] - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $run]} {incr j} {
        set delta [expr {-[lindex $steps $i] - [lindex $steps $j]}]
        for {set k [expr {$i + 1}]} {$k < $j} {incr k} {
          set delta [expr {$delta - 2 * [lindex $steps $k]}]
        }
        set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error + $delta)}}]]
        if {$worst < $best_worst - 1.5} {
          set best [list $i $j]
          set best_worst $worst
        }
      }
    }
    if {$best eq {}} {
      continue
    }

    # Swap the ends for the pair of inverters that best centres the sinks with the largest and smallest errors,
    # less a fifth of the delay that the pair moves
    lassign $best i j
    set ends [list [lindex $run $i] [lindex $run $j]]
    set masters [lmap name $ends {[[[ord::get_db_block] findInst $name] getMaster] getName}]
    set probe [get_pins [lindex $ends 1]/Y]
    lassign [edges_at $probe $clock] rise_before fall_before
    set order [lsort -real -indices $errors]
    set sample [lsort -unique [lmap index [concat [lrange $order 0 2] [lrange $order end-2 end]] {lindex $pins $index}]]
    set choice {}
    set choice_cost 1e9
    foreach first $first_inverters {
      swap_cell [lindex $ends 0] $first
      foreach second $second_inverters {
        swap_cell [lindex $ends 1] $second
        lassign [edges_at $probe $clock] rise fall
        set moved [expr {(abs($rise - $rise_before) + abs($fall - $fall_before)) / 2}]
        set cost [expr {[worst_error $sample $clock] + 0.2 * $moved}]
        if {$cost < $choice_cost} {
          set choice [list $first $second $moved]
          set choice_cost $cost
        }
      }
    }
    lassign $choice first second moved
    swap_cell [lindex $ends 0] $first
    swap_cell [lindex $ends 1] $second
    set worst_after [worst_error $pins $clock]
    if {$worst_after > $worst_before - 1.0} {
      foreach name $ends master $masters {
        swap_cell $name $master
      }
      puts [format "swaps: %s %s and %s left, worst %.1f ps would be %.1f ps" $clock {*}$ends $worst_before $worst_after]
      continue
    }
    lappend edits [list [lindex $ends 0] $first] [list [lindex $ends 1] $second]
    incr chosen
    puts [format "swaps: %s %s and %s to %s and %s (delay moved %.1f ps), %d sinks, worst %.1f -> %.1f ps" $clock {*}$ends \
      $first $second $moved [llength $pins] $worst_before $worst_after]
  }
  set residual [lmap pin [dict keys $sinks] {expr {[high_at [get_pins $pin] $clock] - $period / 2}}]
  puts [format "swaps: %s high phase error %.1f to %.1f ps over %d sinks" $clock \
    [tcl::mathfunc::min {*}$residual] [tcl::mathfunc::max {*}$residual] [dict size $sinks]]
}

# Write the swaps as commands
set file [open $::env(SWAP_OUT) w]
puts $file "# Generated by eco/choose_swaps.tcl from [file tail $::env(SWAP_DB)] at $corner"
foreach edit $edits {
  lassign $edit name master
  puts $file "swap_cell [list $name] $master"
}
close $file
puts "swaps: $chosen inverter pairs in $::env(SWAP_OUT)"
