# clk_core
create_clock -name clk_core -period 10.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_qtr, the synchronizer's clock, divided from clk_core by its own divider on the block's div_sync
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 [get_pins u_qtr_tree/X]
set_clock_uncertainty -setup 1.2 [get_clocks clk_qtr]
set_clock_uncertainty -hold 0.05 [get_clocks clk_qtr]

# clk_half, the demapper's clock, likewise
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 [get_pins u_half_tree/X]
set_clock_uncertainty -setup 0.6 [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [get_clocks clk_half]

# clk_sys
create_clock -name clk_sys -period 37.037 [get_ports clk_sys]
set_clock_uncertainty -setup 1.111 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

set_propagated_clock [all_clocks]

# functional mode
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

# The block's Liberty checks and launches its divided ports at clk_core edges. A synchronizer word
# launched at E + 4m is captured at E + 4(m + 1), and a demapper word at E + 2(m + 1) either way, so
# each transfer spans four or two clk_core cycles with the divided clock's uncertainty.
set_multicycle_path 4 -setup -end -from [get_clocks clk_qtr] -to [get_clocks clk_core]
set_multicycle_path 3 -hold -end -from [get_clocks clk_qtr] -to [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 -from [get_clocks clk_qtr] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_qtr] -to [get_clocks clk_core]
set_multicycle_path 2 -setup -end -from [get_clocks clk_half] -to [get_clocks clk_core]
set_multicycle_path 1 -hold -end -from [get_clocks clk_half] -to [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 -from [get_clocks clk_half] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_half] -to [get_clocks clk_core]
set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -to [get_clocks clk_half]
set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -to [get_clocks clk_half]

# synchronizer ports, budgets from the synchronizer's divided clock
set syn_inputs [get_ports syn_*]
set_input_delay -clock clk_qtr -reference_pin [get_pins u_qtr_tree/X] -max 18.0 $syn_inputs
set_input_delay -clock clk_qtr -reference_pin [get_pins u_qtr_tree/X] -min 0.0 $syn_inputs

# demapper port
set dmp_inputs [get_ports dmp_* -filter "direction == input"]
set dmp_outputs [get_ports dmp_* -filter "direction == output"]
set_input_delay -clock clk_half -reference_pin [get_pins u_half_tree/X] -max 10.0 $dmp_inputs
set_input_delay -clock clk_half -reference_pin [get_pins u_half_tree/X] -min 0.0 $dmp_inputs
set_output_delay -clock clk_half -reference_pin [get_pins u_half_tree/X] -max 10.0 $dmp_outputs
set_output_delay -clock clk_half -reference_pin [get_pins u_half_tree/X] -min 0.0 $dmp_outputs

# register port
set reg_inputs [get_ports reg_* -filter "direction == input"]
set reg_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay -clock clk_sys -reference_pin [get_pins u_sys_tree/X] -max 15.0 $reg_inputs
set_input_delay -clock clk_sys -reference_pin [get_pins u_sys_tree/X] -min 0.0 $reg_inputs
set_output_delay -clock clk_sys -reference_pin [get_pins u_sys_tree/X] -max 15.0 $reg_outputs
set_output_delay -clock clk_sys -reference_pin [get_pins u_sys_tree/X] -min 0.0 $reg_outputs

# divider alignment
set_input_delay -clock clk_core -reference_pin [get_pins u_core_tree/X] -max 5.0 [get_ports div_sync]
set_input_delay -clock clk_core -reference_pin [get_pins u_core_tree/X] -min 0.0 [get_ports div_sync]

# test ports, a quarter of the test clock; the last chain runs on clk_sys
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_core -reference_pin [get_pins u_core_tree/X] -max 2.5 $scan_inputs
set_input_delay -clock clk_core -reference_pin [get_pins u_core_tree/X] -min 0.0 $scan_inputs
set_output_delay -clock clk_core -reference_pin [get_pins u_core_tree/X] -max 2.5 $scan_outputs
set_output_delay -clock clk_core -reference_pin [get_pins u_core_tree/X] -min 0.0 $scan_outputs
set_input_delay -clock clk_sys -reference_pin [get_pins u_sys_tree/X] -max 9.259 [get_ports {scan_in[7]}]
set_input_delay -clock clk_sys -reference_pin [get_pins u_sys_tree/X] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock clk_sys -reference_pin [get_pins u_sys_tree/X] -max 9.259 [get_ports {scan_out[7]}]
set_output_delay -clock clk_sys -reference_pin [get_pins u_sys_tree/X] -min 0.0 [get_ports {scan_out[7]}]

# resets, asserted asynchronously and released through the block's synchronizers
set_input_delay 0.0 -clock clk_core -reference_pin [get_pins u_core_tree/X] [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_sys -reference_pin [get_pins u_sys_tree/X] [get_ports rst_sys_n]
set resets [get_ports {rst_core_n rst_sys_n}]
set_max_delay 10.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
