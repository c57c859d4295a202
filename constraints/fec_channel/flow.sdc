# Channel partition, layout

# Clock
create_clock -name clk_fec -period 941 [get_ports clk_fec]
set_clock_uncertainty -setup 28 [get_clocks clk_fec]
set_clock_uncertainty -hold 8 [get_clocks clk_fec]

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
set_input_delay {*}$fec_clock -max 380 $inputs
set_input_delay {*}$fec_clock -min 0 $inputs
set_output_delay {*}$fec_clock -max 470 [all_outputs]
set_output_delay {*}$fec_clock -min 0 [all_outputs]

# Test ports
# Bound scan_en loosely instead of timing it as data, because it is static while the core runs and shifting runs at 10 ns.
set_max_delay 4000 -from [get_ports scan_en]
# Leave out hold from scan_en, which never changes while a capture edge comes.
set_false_path -hold -from [get_ports scan_en]
