# Top clock tree helpers

# Disconnect the clock pins of the instances whose plain names match a pattern, and return them as {instance pin net} triples
proc detach_clock_pins {pattern} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [string map [list \\ {}] [$inst getName]]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached [list [$inst getName] CLK [[$iterm getNet] getName]]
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
