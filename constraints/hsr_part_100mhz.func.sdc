# core clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_mode and scan_en are 0 in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# The loads are those of the grade's flat run grade-flat-1, the heaviest of
# the four instances at the top's extraction with a quarter more. The top
# holds every net to 0.5 ns, so the outputs keep a fifth of that in hand
# for the top-side wire.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.035 [get_ports dr_valid]
set_load 0.025 [get_ports dr_data*]
set_load 0.030 [get_ports pt_out*]
set_load 0.045 [get_ports scan_out*]
set_max_transition 0.4 [all_outputs]

# port budgets
# These are the single revision, taken from flat timing across both levels
# (run grade-flat-1, on the first-pass layouts): each -max is the latest
# top-side figure of the four instances at ss plus 0.5 ns, and each -min the
# earliest at ff less 0.1 ns, on a 0.05 ns grid. The pt_out maximum follows
# from pt_in instead, because the next instance takes that output: its data
# must reach the neighbour's pt_in within the neighbour's own budget.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# broadcast
set_input_delay {*}$core -max 2.2 [get_ports bc_data*]
set_input_delay {*}$core -min -0.05 [get_ports bc_data*]
set_input_delay {*}$core -max 1.9 [get_ports {bc_valid bc_start bc_end}]
set_input_delay {*}$core -min -0.05 [get_ports {bc_valid bc_start bc_end}]

# drain
set_input_delay {*}$core -max 1.7 [get_ports dr_pull]
set_input_delay {*}$core -min 0.0 [get_ports dr_pull]
set_output_delay {*}$core -max 1.9 [get_ports dr_valid]
set_output_delay {*}$core -min -0.05 [get_ports dr_valid]
set_output_delay {*}$core -max 1.65 [get_ports dr_data*]
set_output_delay {*}$core -min -0.15 [get_ports dr_data*]

# pass-through
set_input_delay {*}$core -max 3.3 [get_ports pt_in*]
set_input_delay {*}$core -min 0.0 [get_ports pt_in*]
set_output_delay {*}$core -max 6.55 [get_ports pt_out*]
set_output_delay {*}$core -min -0.1 [get_ports pt_out*]

# reset
set_input_delay {*}$core -max 1.7 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# scan
set_input_delay {*}$core -max 7.75 [get_ports scan_in*]
set_input_delay {*}$core -min -0.05 [get_ports scan_in*]
set_output_delay {*}$core -max 7.9 [get_ports scan_out*]
set_output_delay {*}$core -min 0.05 [get_ports scan_out*]

# static inputs
# part_index is tied in each instance, and scan_mode and scan_en are held
# by case analysis above. They have no top-side arrival and keep their
# first budgets.
set static_inputs [get_ports {part_index* scan_mode scan_en}]
set_input_delay {*}$core -max 5.0 $static_inputs
set_input_delay {*}$core -min 0.1 $static_inputs
