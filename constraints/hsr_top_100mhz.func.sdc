# core clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register port clock
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.36 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# scan_mode and scan_en are 0 in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so its delays are widened by 10% at both ends
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# slew limit
# The SRAM's address and mask pins carry a 0.04 ns limit that no cell meets.
# They are held to 0.5 ns instead, the SRAM's limit on its other inputs, and
# every net of this level with them.
set_max_transition 0.5 [current_design]

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_side [at_mean_arrival cfg_clk]

# primitive link
set link_inputs [get_ports {prim_valid prim_sot prim_data[*]}]
set_input_delay {*}$core -max 4.0 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 4.0 [get_ports prim_ready]
set_output_delay {*}$core -min 0.0 [get_ports prim_ready]

# resolved output
set result_outputs [get_ports {res_valid res_first res_last res_tile[*] res_data[*]}]
set_input_delay {*}$core -max 5.0 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 5.0 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# pass-through
set_input_delay {*}$core -max 5.5 [get_ports {pt_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 4.5 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {pt_out[*]}]

# register port
set port_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set port_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$port_side -max 16.0 $port_inputs
set_input_delay {*}$port_side -min 0.0 $port_inputs
set_output_delay {*}$port_side -max 16.0 $port_outputs
set_output_delay {*}$port_side -min 0.0 $port_outputs

# test pins, half the period of their clock
# Chain 7 of the top runs on the register port clock.
set core_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set core_inputs [delete_from_list $core_inputs [get_ports {scan_in[7]}]]
set core_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[7]}]]
set_input_delay {*}$core -max 5.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 5.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$port_side -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$port_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_side -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$port_side -min 0.0 [get_ports {scan_out[7]}]

# asynchronous resets
# rst_n and cfg_rst_n have no clock and reach only the first stage of their
# two-flop reset synchronizers, so they are bounded by one core period and
# have no hold check.
# A clocked arrival of zero keeps the timer from reporting the first stages
# as unconstrained; the bound that counts is the maximum delay.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clock domain crossings
# clk and cfg_clk are asynchronous. Every path between them is a register
# bridge request or acknowledge into a two-flop synchronizer, or held data
# that a synchronized handshake qualifies, so each is bounded by one core
# period and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
