# Scan insertion on the database

# Return the net of a port, made on first use
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] {}} $name]_net]
    $bterm connect $net
  }
  return $net
}

# Replace each plain rising-edge flop by its scan twin, scan enable on enable_port
proc swap_scan_flops {enable_port skip_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $enable_port]
  set swapped 0
  set skipped 0
  set divided 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr skipped
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set root_inst [[ord::get_db_block] findInst $root]
    if {$root_inst ne "NULL" && [regexp {^(DFF|SDF)} [[$root_inst getMaster] getName]]} {
      incr divided
      continue
    }
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flops, left $skipped named and $divided on divided clocks plain"
}

# Follow a clock net up through buffers, inverters, stop gates and clock gates to its root
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    # A NOR2 on a clock path is the stop gate of a divided clock, whose clock comes in on A
    if {[regexp {^(BUF|INV|HB|NOR2)} $master_name]} {
      set next [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master_name]} {
      set next [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
    if {$next eq "NULL"} {
      return [$inst getName]
    }
    set net $next
  }
  return [$net getName]
}

# Remove the cells that drove a net that now has no reader
proc drop_dangling {net} {
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_dangling $input
  }
}

# Stitch the scan flops into chains by clock domain and location, with lock-up latches between domains.
# Flops named by lead_patterns head the first chain, so that they take known values from its first shift on.
proc stitch_scan_chains {chain_count first_port in_port out_port no_end_patterns {lead_patterns {}} {lockup_master DLLx1_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band [ord::microns_to_dbu 2.16]

  # Collect the scan flops with their domain and place
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops [list $domain $x $y $inst]
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: $total scan flops for $chain_count chains"
  }

  # Order by domain, then in column stripes of about 400 flops, then snake through row bands
  set ordered {}
  foreach domain [lsort -unique [lmap flop $flops {lindex $flop 0}]] {
    set members [lsearch -all -inline -index 0 -exact $flops $domain]
    set members [lsort -integer -index 1 $members]
    set stripes [expr {max(1, round(double([llength $members]) / 400))}]
    set per_stripe [expr {int(ceil(double([llength $members]) / $stripes))}]
    for {set start 0} {$start < [llength $members]} {incr start $per_stripe} {
      set stripe [lrange $members $start [expr {$start + $per_stripe - 1}]]
      set keyed [lmap flop $stripe {
        set row [expr {[lindex $flop 2] / $band}]
        list [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}] $row {*}$flop
      }]
      foreach flop [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
        lappend ordered [lrange $flop 2 end]
      }
    }
  }

  # Put the lead flops first, in the order of their patterns
  set leads {}
  foreach pattern $lead_patterns {
    set matches {}
    foreach flop $ordered {
      if {[string match $pattern [[lindex $flop 3] getName]]} {
        lappend matches $flop
      }
    }
    if {[llength $matches] != 1} {
      error "scan: [llength $matches] flops match the lead pattern $pattern, one expected"
    }
    lappend leads [lindex $matches 0]
  }
  set rest {}
  foreach flop $ordered {
    if {[lsearch -exact $leads $flop] < 0} {
      lappend rest $flop
    }
  }
  set ordered [concat $leads $rest]

  # Cut into chains of equal length and wire each one
  set per_chain [expr {int(ceil(double($total) / $chain_count))}]
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Move a synchronizer's first stage or a flop that drives a port away from the chain end
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $members $index 3]
      set bad [expr {[llength [[[$inst findITerm QN] getNet] getBTerms]] > 0}]
      foreach pattern $no_end_patterns {
        if {[string match $pattern [$inst getName]]} {
          set bad 1
        }
      }
      if {!$bad} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain $chain has no flop that may end it"
    }
    set last [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $last

    set port_index [expr {$first_port + $chain}]
    set previous_net [port_net "$in_port\[$port_index\]"]
    set previous_domain ""
    set previous_clock ""
    foreach flop $members {
      lassign $flop domain x y inst
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$lockups"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect $previous_clock
        [$latch findITerm Q] connect $latch_net
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set previous_net $latch_net
        incr lockups
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set previous_domain $domain
      set previous_clock [[$inst findITerm CLK] getNet]
    }

    # Move the scan output port onto the last flop
    set bterm [$block findBTerm "$out_port\[$port_index\]"]
    set old_net [$bterm getNet]
    $bterm connect $previous_net
    if {$old_net ne "NULL"} {
      drop_dangling $old_net
    }
    puts "scan: chain $chain has [llength $members] flops, from $in_port\[$port_index\] to $out_port\[$port_index\]"
  }
  puts "scan: stitched $total flops into $chain_count chains with $lockups lock-up latches"
}
