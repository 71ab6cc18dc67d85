# Gharial-CCE, scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Scan clock. In test mode the divider's gate passes clk, so the control flops shift on clk too.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift mode is defined by these two inputs held high.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# The tester holds both resets inactive while it shifts, so their pins start no
# shift path; they are timed as asynchronous inputs in the functional mode.
set_case_analysis 1 [get_ports {rst_n ctl_rst_n}]

# Derates: 5% on cells and nets, 10% on the SRAMs, whose Liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Tester
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every other port is timed at a fifth of the shift period.
set shift [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en rst_n ctl_rst_n}]]
set_input_delay {*}$shift -max 2000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 2000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
