# Keila-FEC top, scan shift

# Shift clock
# In test mode every root mux and every channel switch passes scan_clk, so it is the only clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 56 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Hold test_mode high, so that the root muxes take scan_clk and the channel switches their clk_core leg.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold the resets inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_pcs_n rst_cfg_n}]
# Stop the clk_half legs at their gates, which test_mode keeps closed.
set_case_analysis 0 [get_pins {u_clock_gen.g_channel?*?.u_switch.u_half_gate.u_icg/GCLK}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the SRAMs by 10% each way, because their Liberty has one typical view for every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]
set inputs [get_ports {pcs_* txi_valid txi_data[*] txi_port[*] rxf_ready txo_ready cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay {*}$shift_clock -max 4000 $inputs
set_input_delay {*}$shift_clock -min 0 $inputs
set_output_delay {*}$shift_clock -max 5000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]
