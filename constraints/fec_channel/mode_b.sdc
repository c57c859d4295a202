# Channel partition, mode B

# Clock
create_clock -name clk_fec -period 1882 [get_ports clk_fec]
set_clock_uncertainty -setup 56 [get_clocks clk_fec]
set_clock_uncertainty -hold 8 [get_clocks clk_fec]

# Mode
# Hold test_mode low, since the functional modes run without test clocks.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that the scan flops take functional data only.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Boundary budgets
source /opt/signoff/sdc.tcl
set fec_clock [at_mean_arrival clk_fec]
set inputs [get_ports {rst_n desc_valid desc_data[*] rd_data[*] scan_in[*]}]
set_input_delay {*}$fec_clock -max 760 $inputs
set_input_delay {*}$fec_clock -min 0 $inputs
set_output_delay {*}$fec_clock -max 940 [all_outputs]
set_output_delay {*}$fec_clock -min 0 [all_outputs]
