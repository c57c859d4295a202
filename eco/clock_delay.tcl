# Channel 1's clock delay

# The rebuilt matched delays make each channel's clock 12 to 18 ps earlier. Channel 1's top-level registers
# were already the earliest of the scan clock domain, so its clock gets a hold buffer after the join, ahead of
# the root gate and the branch of the sleep controller, which puts back about that much. Its own duty-cycle
# distortion at SS is about 2 ps, and the inverter pairs below take it up with the rest. The other channels'
# registers are later, and a delay there would widen the skew across the hierarchy (run eco-attempt-4).
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]
insert_buffer -load_pins [get_pins clkbuf_0__017972_/A] -buffer_cell HB1xp67_ASAP7_75t_L \
  -buffer_name eco_clock_delay_1 -net_name eco_clock_delay_1
set_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]
