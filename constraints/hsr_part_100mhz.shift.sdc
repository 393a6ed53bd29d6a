# scan shift clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_mode and scan_en are 1 while the chains shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# the functional set's loads, from run grade-flat-1
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.035 [get_ports dr_valid]
set_load 0.025 [get_ports dr_data*]
set_load 0.030 [get_ports pt_out*]
set_load 0.045 [get_ports scan_out*]
set_max_transition 0.4 [all_outputs]

# port budgets
# The maximum stays at its first 40% of the shift period, which leaves more
# than 12 ns over the latest top-side figure of the functional flat run
# grade-flat-1 (7.39 ns, scan_out). The minimum is the functional mode's as
# revised, because the top registers at the pins and their clocks are the
# same in both modes.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$core -max 20.0 $inputs
set_output_delay {*}$core -max 20.0 [all_outputs]

# minimum, by port group
set_input_delay {*}$core -min -0.05 [get_ports {bc_data* bc_valid bc_start bc_end scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {dr_pull pt_in* rst_n}]
set_input_delay {*}$core -min 0.1 [get_ports {part_index* scan_mode scan_en}]
set_output_delay {*}$core -min -0.15 [get_ports dr_data*]
set_output_delay {*}$core -min -0.05 [get_ports dr_valid]
set_output_delay {*}$core -min -0.1 [get_ports pt_out*]
set_output_delay {*}$core -min 0.05 [get_ports scan_out*]
