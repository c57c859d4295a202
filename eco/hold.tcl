# Hold on the scan inputs behind three lock-up latches

# The inverter pairs move the clock of three registers that follow a lock-up latch in a scan chain up to
# 40 ps later, which leaves their scan inputs up to 60 ps short of hold in every mode (run eco-2). Two delay cells on
# each of those inputs restore it, and the paths keep over 400 ps of setup at SS.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
set index 0
foreach {pin cells} {
  {g_channel[1].u_free_map.u_queue.storage[2][5]$_DFFE_PP_/SI} {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
  {g_channel[2].u_free_map.u_queue.storage[3][1]$_DFFE_PP_/SI} {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
  {g_channel[3].u_free_map.u_queue.g_sync[2].u_rd_to_wr.first$_DFF_P_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
} {
  foreach cell $cells {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name eco_hold_$index -net_name eco_hold_$index
    incr index
  }
}
set_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
