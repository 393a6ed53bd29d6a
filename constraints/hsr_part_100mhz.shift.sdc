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
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
# The loads are those of release 1.0, taken from its flat run. The top
# holds every net to 0.5 ns, so the outputs keep a fifth of that in hand
# for the top-side wire.
set_load 0.030 [get_ports {dr_valid dr_data* pt_out*}]
set_load 0.015 [get_ports scan_out*]
set_max_transition 0.4 [all_outputs]

# port budgets
# The maximum is 40% of the shift period, and the minimum is that of
# functional mode, because the top registers at the pins and their clocks
# are the same in both modes.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$core -max 20.0 $inputs
set_input_delay {*}$core -min 0.1 $inputs
set_output_delay {*}$core -max 20.0 [all_outputs]
set_output_delay {*}$core -min -0.1 [all_outputs]
