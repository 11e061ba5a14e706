source /opt/signoff/sdc.tcl

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clk_core
create_clock -name clk_core -period 10.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_half, divided by two from clk_core, on the bypass multiplexer after the divider
set half_pin [get_pins -of_objects [get_cells u_clock_reset/u_half_mux] -filter "direction == output"]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 $half_pin
set_clock_uncertainty -setup 0.6 [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [get_clocks clk_half]

# clk_qtr, divided by four from clk_core, on the bypass multiplexer after the divider
set qtr_pin [get_pins -of_objects [get_cells u_clock_reset/u_qtr_mux] -filter "direction == output"]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 $qtr_pin
set_clock_uncertainty -setup 1.2 [get_clocks clk_qtr]
set_clock_uncertainty -hold 0.05 [get_clocks clk_qtr]

# clk_sys
create_clock -name clk_sys -period 37.037 [get_ports clk_sys]
set_clock_uncertainty -setup 1.111 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional operation holds test_mode and scan_en low, so the bypass multiplexers select the divider
# and the reset synchronizers drive their domains.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# synchronizer ports
set outside [at_mean_arrival clk_qtr]
set syn_inputs [get_ports syn_*]
set_input_delay {*}$outside -max 18.0 $syn_inputs
set_input_delay {*}$outside -min 0.0 $syn_inputs

# demapper port
set outside [at_mean_arrival clk_half]
set dmp_inputs [get_ports dmp_* -filter "direction == input"]
set dmp_outputs [get_ports dmp_* -filter "direction == output"]
set_input_delay {*}$outside -max 10.0 $dmp_inputs
set_input_delay {*}$outside -min 0.0 $dmp_inputs
set_output_delay {*}$outside -max 10.0 $dmp_outputs
set_output_delay {*}$outside -min 0.0 $dmp_outputs

# register port
set outside [at_mean_arrival clk_sys]
set reg_inputs [get_ports reg_* -filter "direction == input"]
set reg_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$outside -max 15.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 15.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# divider alignment
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5.0 [get_ports div_sync]
set_input_delay {*}$outside -min 0.0 [get_ports div_sync]

# test ports, a quarter of the test clock; the last chain runs on clk_sys
set outside [at_mean_arrival clk_core]
set test_budget [expr {0.25 * [get_property [get_clocks clk_core] period]}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $test_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $test_budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

set outside [at_mean_arrival clk_sys]
set test_budget [expr {0.25 * [get_property [get_clocks clk_sys] period]}]
set_input_delay {*}$outside -max $test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# register port handshake
# The request crosses into clk_core through a two-flop synchronizer, and the address, write flag and
# data that it carries stay unchanged until the acknowledge, so these paths are bounded, not timed.
set request_side [get_pins {u_register_port/sys_req*/CLK u_register_port/host_addr*/CLK u_register_port/host_write*/CLK
    u_register_port/host_wdata*/CLK}]
set_max_delay 10.0 -ignore_clock_latency -from $request_side -to [get_clocks clk_core]
set_false_path -hold -from $request_side -to [get_clocks clk_core]

# The acknowledge crosses into clk_sys through a two-flop synchronizer, and the read data stay
# unchanged from the acknowledge until the next request.
set acknowledge_side [get_pins {u_register_port/core_ack*/CLK u_register_port/read_data*/CLK}]
set_max_delay 10.0 -ignore_clock_latency -from $acknowledge_side -to [get_clocks clk_sys]
set_false_path -hold -from $acknowledge_side -to [get_clocks clk_sys]

# Each side learns that the other is in reset through a two-flop synchronizer of its own.
set core_ready [get_pins u_register_port/u_core_ready/meta*/D]
set sys_ready [get_pins u_register_port/u_sys_ready/meta*/D]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to $core_ready
set_false_path -hold -from [get_clocks clk_core] -to $core_ready
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_sys] -to $sys_ready
set_false_path -hold -from [get_clocks clk_sys] -to $sys_ready

# The resets are asserted asynchronously and released through a synchronizer in each domain.
set_input_delay 0.0 {*}[at_mean_arrival clk_core] [get_ports rst_core_n]
set_input_delay 0.0 {*}[at_mean_arrival clk_sys] [get_ports rst_sys_n]
set resets [get_ports {rst_core_n rst_sys_n}]
set_max_delay 10.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
