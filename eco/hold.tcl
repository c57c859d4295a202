# Hold on two scan inputs of channel 0 and 1's free-row maps

# The inverter pairs put the clocks of two free-row map registers a few ps later than the registers ahead of
# them in the scan chain, which leaves their scan inputs 6.9 ps short of hold and 3.8 ps over it at FF
# (run eco-6). A delay cell on each restores a margin like the rest of the design's.
unset_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_R]
set index 0
foreach pin {
  {g_channel[0].u_free_map.next_valid$_SDFFE_PP0P_/SI}
  {g_channel[1].u_free_map.u_queue.storage[6][2]$_DFFE_PP_/SI}
} {
  insert_buffer -load_pins [get_pins $pin] -buffer_cell HB2xp67_ASAP7_75t_R -buffer_name eco_hold_$index -net_name eco_hold_$index
  incr index
}
set_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_R]

# The reset of channel 0's writer synchronizer in the reset controller: in scan shift its removal check at FF
# kept 5.8 ps after the first search (run release-4), the least of the design, where release 1.1 had 8.6 ps.
# A delay cell ahead of both reset pins gives it a margin like the other pools' (34 to 50 ps, run eco-attempt-4).
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_R]
insert_buffer -load_pins [get_pins {
  {u_reset_ctrl.g_pool[0].u_writer_sync.first$_DFF_PN0_/RESETN}
  {u_reset_ctrl.g_pool[0].u_writer_sync.synced_n$_DFF_PN0_/RESETN}
}] -buffer_cell HB1xp67_ASAP7_75t_R -buffer_name eco_hold_2 -net_name eco_hold_2
set_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_R]
