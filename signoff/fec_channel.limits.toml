# Channel partition: one FEC decoder, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_fec"
modes = ["mode_a"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_fec"
modes = ["mode_b"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.056]

# Outline at RTL freeze: the partition sized for 52% placement utilization
[[goal]]
figure = "die_area_um2"
max = 19900
