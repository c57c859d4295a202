# Keila-FEC top: four channel partitions, 20 SRAMs, clocking, flit link layer
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram_256x128 = 7.0 }

# Clocks, mode A (200G peers)
[[timing.clock]]
name = "clk_core"
modes = ["mode_a"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_fec*"
modes = ["mode_a"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_pcs"
modes = ["mode_a"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Clocks, mode B (100G peers)
[[timing.clock]]
name = "clk_core"
modes = ["mode_b"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = "clk_half"
modes = ["mode_b"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = "clk_fec*"
modes = ["mode_b"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = "clk_pcs"
modes = ["mode_b"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.056]

# Register clock
[[timing.clock]]
name = "clk_cfg"
modes = ["mode_a"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_cfg"
modes = ["mode_b"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.056]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.056]

# PCS receive bus
[[timing.port]]
name = "pcs_*"
modes = ["mode_a"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pcs_*"
modes = ["mode_b"]
input_ns = [0.0, 0.840]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Transmit flits from the core
[[timing.port]]
name = "txi_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Receive flits and ack/nak to the core
[[timing.port]]
name = "rxf_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rxa_*"
modes = ["mode_a", "mode_b"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Transmit flits to the PCS
[[timing.port]]
name = "txo_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Register port
[[timing.port]]
name = "cfg_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput and latency from the testbench
[[goal]]
figure = "bench_rx_gbps"
min = 199.5

[[goal]]
figure = "bench_fec_latency_cycles"
max = 96

# Outline at RTL freeze: the 1.6:1 die around the partition row, the SRAM bands and the top cells
[[goal]]
figure = "die_area_um2"
max = 173000
