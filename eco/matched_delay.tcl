# Matched delays of the clk_core legs

# Rebuild each matched delay from a hold buffer whose rise and fall delays agree at SS and FF.
# The HB4xp67 that synthesis placed there delays a falling edge about 9 ps more than a rising one at SS.
foreach channel {0 1 2 3} {
  swap_cell "u_clock_gen.g_channel\[$channel\].u_leg_delay.g_stage\[0\].u_buf" HB1xp67_ASAP7_75t_R
}
