# Fault for the pulse width check: clk_core's falling edge 300 ps late at the port
set_clock_latency -source -fall 300 [get_clocks clk_core]
