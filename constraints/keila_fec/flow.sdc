# Keila-FEC top, layout

# Core clock
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Half clock
# Name the divider's output at its stop gate, since a clock on the register itself stops the tree builder.
set half_pin [get_pins u_clock_gen.u_half_stop.u_nor/Y]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 $half_pin
set_clock_uncertainty -setup 28 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# Channel clocks
# Stop each channel's clk_half leg at its gate, so that clk_fec follows the clk_core leg alone, as in mode A.
set_case_analysis 0 [get_pins {u_clock_gen.g_channel?*?.u_switch.u_half_gate.u_icg/GCLK}]
for {set channel 0} {$channel < 4} {incr channel} {
  set switch_out [get_pins "u_clock_gen.g_channel?$channel?.u_switch.u_join.u_or/Y"]
  # Name the switch output of each channel, which the partition sees as clk_fec.
  create_generated_clock -name clk_fec$channel -source [get_ports clk_core] -divide_by 1 -combinational $switch_out
}
set_clock_uncertainty -setup 28 [get_clocks clk_fec*]
set_clock_uncertainty -hold 8 [get_clocks clk_fec*]

# PCS clock
create_clock -name clk_pcs -period 941 [get_ports clk_pcs]
set_clock_uncertainty -setup 28 [get_clocks clk_pcs]
set_clock_uncertainty -hold 8 [get_clocks clk_pcs]

# Register clock
create_clock -name clk_cfg -period 8000 [get_ports clk_cfg]
set_clock_uncertainty -setup 28 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the SRAMs by 10% each way, because their Liberty has one typical view for every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# Cap the fanout so that repair builds balanced trees for the wide selects and resets, which timing repair alone grows into long chains.
set_max_fanout 24 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set pcs_clock [at_mean_arrival clk_pcs]
set cfg_clock [at_mean_arrival clk_cfg]

# PCS receive bus
set_input_delay {*}$pcs_clock -max 420 [get_ports {pcs_*}]
set_input_delay {*}$pcs_clock -min 0 [get_ports {pcs_*}]

# Transmit flits from the core
set_input_delay {*}$core_clock -max 380 [get_ports {txi_valid txi_data[*] txi_port[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {txi_valid txi_data[*] txi_port[*]}]
set_output_delay {*}$core_clock -max 470 [get_ports txi_ready]
set_output_delay {*}$core_clock -min 0 [get_ports txi_ready]

# Receive flits and verdicts to the core
set_input_delay {*}$core_clock -max 380 [get_ports rxf_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rxf_ready]
set_output_delay {*}$core_clock -max 470 [get_ports {rxf_valid rxf_data[*] rxf_port[*] rxf_seq[*] rxa_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {rxf_valid rxf_data[*] rxf_port[*] rxf_seq[*] rxa_*}]

# Transmit flits to the PCS
set_input_delay {*}$core_clock -max 380 [get_ports txo_ready]
set_input_delay {*}$core_clock -min 0 [get_ports txo_ready]
set_output_delay {*}$core_clock -max 500 [get_ports {txo_valid txo_data[*] txo_port[*] txo_first txo_link[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {txo_valid txo_data[*] txo_port[*] txo_first txo_link[*]}]

# Register port
set_input_delay {*}$cfg_clock -max 3200 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_clock -max 3200 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan and test ports
# Bound scan_en loosely instead of timing it as data, because it is static while the core runs and shifting runs at 10 ns.
set_max_delay 4000 -from [get_ports scan_en]
# Leave out hold from scan_en, which never changes while a capture edge comes.
set_false_path -hold -from [get_ports scan_en]
# Hold test_mode low, so that placement times the functional clocks and resets that modes A and B judge.
# Shift runs at 10 ns on the same trees, and its hold is repaired through scan_en, which stays free.
set_case_analysis 0 [get_ports test_mode]
# Time the scan ports against the core clock, leaving the partitions' own output budget for the way to scan_out.
set_input_delay {*}$core_clock -max 380 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Resets
# Bound each asynchronous reset to one core period, since every domain releases it through its own synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_pcs_n rst_cfg_n}]
# Bound the pool state into STATUS bit 9's synchronizer three core periods, since it passes the clears of the pool chain on the way, and this single bit has no neighbours to keep in step with.
# The writer-ready flags keep the one-period bound of every first stage below, because a writer reset clears the drop count one clk_pcs edge after the flag falls, and the count's extra register hides the clear only while the flag arrives no later than the count.
set_max_delay 2823 -ignore_clock_latency -from [get_clocks {clk_fec* clk_pcs}] -to [get_pins {u_cfg_regs.u_pcs_ready.first*/D}]
# Leave out hold on the asynchronous resets, because their synchronizers take them at any time.
set_false_path -hold -from [get_ports {rst_core_n rst_pcs_n rst_cfg_n}]

# Crossings
# Bound every synchronizer's first stage to one core period, so that the bits of a Gray pointer or a toggle arrive within one cycle of each other.
set_max_delay 941 -ignore_clock_latency -to [get_pins {*.first$*/D}]
# Bound the words beside them to two core periods, since a FIFO word or a handshake setting is held until its pointer or toggle has passed two synchronizer stages.
set_max_delay 1882 -ignore_clock_latency -from [get_clocks clk_pcs] -to [get_clocks {clk_core clk_half clk_fec* clk_cfg}]
# Bound the words into the PCS domain alike.
set_max_delay 1882 -ignore_clock_latency -from [get_clocks {clk_core clk_half clk_fec* clk_cfg}] -to [get_clocks clk_pcs]
# Bound the words between the register block and the core alike.
set_max_delay 1882 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks {clk_core clk_half clk_fec*}]
# Bound the way back from the core to the register block alike.
set_max_delay 1882 -ignore_clock_latency -from [get_clocks {clk_core clk_half clk_fec*}] -to [get_clocks clk_cfg]
# Leave out hold on the PCS crossings, because the receiving synchronizer takes the value at any time.
set_false_path -hold -from [get_clocks clk_pcs] -to [get_clocks {clk_core clk_half clk_fec* clk_cfg}]
# Leave out hold on the crossings into the PCS domain for the same reason.
set_false_path -hold -from [get_clocks {clk_core clk_half clk_fec* clk_cfg}] -to [get_clocks clk_pcs]
# Leave out hold on the register crossings for the same reason.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks {clk_core clk_half clk_fec*}]
# Leave out hold on the way back to the register block for the same reason.
set_false_path -hold -from [get_clocks {clk_core clk_half clk_fec*}] -to [get_clocks clk_cfg]
