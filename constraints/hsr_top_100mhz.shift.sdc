# scan shift clocks
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.36 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# scan_mode and scan_en are 1, and both resets are held inactive, while the chains shift
set_case_analysis 1 [get_ports {scan_mode scan_en rst_n cfg_rst_n}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so its delays are widened by 10% at both ends
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# slew limit, as in functional mode
set_max_transition 0.5 [current_design]

# port budgets, 40% of the period
# Chain 7 of the top and the register port run on the register port clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_side [at_mean_arrival cfg_clk]
set port_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set port_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk cfg_clk}] $port_inputs]]
set core_outputs [delete_from_list [all_outputs] $port_outputs]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$port_side -max 20.0 $port_inputs
set_input_delay {*}$port_side -min 0.0 $port_inputs
set_output_delay {*}$port_side -max 20.0 $port_outputs
set_output_delay {*}$port_side -min 0.0 $port_outputs

# clock domain crossings
# The chains do not cross between clk and cfg_clk, and the register bridge
# paths that stay live in shift keep their functional bound of one core
# period and have no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
