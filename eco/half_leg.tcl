# Clock of the half leg registers

# The twelve registers of the switches' clk_half legs share the net of the half leg gates, close behind the
# divider and ahead of every tree, while the clk_core registers that take their enable (each switch's phase
# and each receive lane's lane_phase) sit at the tree's insertion. A delay chain on their clock pins alone
# puts them among the clk_core registers, so that these crossings meet the skew target across the hierarchy.
# The gates keep their clock, so the channel clocks in mode B do not move.
set half_stages {HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set half_registers {}
foreach channel {0 1 2 3} {
  foreach name {u_half_request.first$_DFF_P_ u_half_request.q$_DFF_P_ half_enable$_DFF_P_} {
    lappend half_registers "u_clock_gen.g_channel\[$channel\].u_switch.$name/CLK"
  }
}
set loads [get_pins $half_registers]
if {[llength $loads] != 12} {
  error "eco: [llength $loads] half leg register clock pins found, 12 expected"
}
foreach cell [lsort -unique $half_stages] {
  unset_dont_use [get_lib_cells */$cell]
}
set index [llength $half_stages]
foreach cell [lreverse $half_stages] {
  incr index -1
  insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name eco_half_delay_$index -net_name eco_half_delay_$index

  # Take the new cell's input as the next load, since the buffer's name gets a number appended
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
  if {[llength $driver] != 1 || ![string match eco_half_delay_$index* [get_full_name $driver]] || [get_property $driver ref_name] ne $cell} {
    error "eco: no $cell inserted ahead of [get_full_name [lindex $loads 0]]"
  }
  set loads [get_pins [get_full_name $driver]/A]
}
foreach cell [lsort -unique $half_stages] {
  set_dont_use [get_lib_cells */$cell]
}

# Remove the hold buffers between each half_enable and the gate that forms phase_next. They made up for the
# early clock, and with the register moved behind the chain they put the phase registers 80 to 133 ps over setup.
set removed {}
foreach channel {0 1 2 3} {
  set start [get_pins "u_clock_gen.g_channel\[$channel\].u_switch.half_enable\$_DFF_P_/CLK"]
  set end [get_pins "u_clock_gen.g_channel\[$channel\].u_switch.phase\$_DFF_P_/D"]
  set path [find_timing_paths -from $start -to $end -path_delay max]
  if {[llength $path] != 1} {
    error "eco: no path from half_enable to phase in channel $channel"
  }
  set chain {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match *half_enable* $name]} {
      continue
    }
    if {![string match hold* $name] || ![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    lappend chain $name
  }
  puts "eco: channel $channel, [llength $chain] hold buffers after half_enable: $chain"
  lappend removed {*}$chain
}
if {[llength $removed] == 0} {
  error "eco: no hold buffer found after the half_enable registers"
}
remove_buffers [get_cells $removed]

# Route each half_enable's output net again, since its wires ended at the removed buffers
foreach channel {0 1 2 3} {
  set net [[[ord::get_db_block] findInst "u_clock_gen.g_channel\[$channel\].u_switch.half_enable\$_DFF_P_"] findITerm QN]
  set wire [[$net getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Give each half leg's request synchronizer a hold cell, since its clock is now later than request_half's
unset_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_R]
foreach channel {0 1 2 3} {
  insert_buffer -load_pins [get_pins "u_clock_gen.g_channel\[$channel\].u_switch.u_half_request.first\$_DFF_P_/D"] \
    -buffer_cell HB2xp67_ASAP7_75t_R -buffer_name eco_half_hold_$channel -net_name eco_half_hold_$channel
}
set_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_R]
