source /opt/signoff/sdc.tcl

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clk_core, which also reaches the clk_half and clk_qtr trees through the bypass multiplexers
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_sys
create_clock -name clk_sys -period 40.0 [get_ports clk_sys]
set_clock_uncertainty -setup 1.2 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift holds test_mode high, so the bypass multiplexers pass clk_core to the divided trees and
# every reset comes straight from its port. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ports on the clk_core tree, a quarter of the test clock each way
set test_budget [expr {0.25 * [get_property [get_clocks clk_core] period]}]
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {syn_* dmp_* div_sync rst_core_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6]} -filter "direction == input"]
set core_outputs [get_ports {dmp_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} \
    -filter "direction == output"]
set_input_delay {*}$outside -max $test_budget $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $test_budget $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# ports on the clk_sys tree
set test_budget [expr {0.25 * [get_property [get_clocks clk_sys] period]}]
set outside [at_mean_arrival clk_sys]
set sys_inputs [get_ports {reg_* rst_sys_n scan_in[7]} -filter "direction == input"]
set sys_outputs [get_ports {reg_* scan_out[7]} -filter "direction == output"]
set_input_delay {*}$outside -max $test_budget $sys_inputs
set_input_delay {*}$outside -min 0.0 $sys_inputs
set_output_delay {*}$outside -max $test_budget $sys_outputs
set_output_delay {*}$outside -min 0.0 $sys_outputs
