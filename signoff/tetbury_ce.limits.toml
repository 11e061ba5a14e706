# Tetbury-CE sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# trial synthesis measured about 117,500 cells against the 31,000 first planned; the setting is
# twice the measured size, since synthesis settings alone move the count by half
cells = 235000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# register-port handshake synchronizers and asynchronous resets
max_delay_ns = 10

# clocks, functional mode

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_sys"]
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.111]

# clocks, scan shift at 25 MHz with the dividers bypassed

[[timing.clock]]
name = ["clk_core", "clk_sys"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_half", "clk_qtr"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# port budgets, functional mode

[[timing.port]]
name = ["syn_*"]
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["dmp_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 5.0]

# port budgets, test ports in both modes and every port in shift

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drivers and loads of every port, clocks included

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: one frame with one refinement

[[goal]]
figure = "bench_frame_cycles"
max = 52000

# outline frozen at RTL freeze: 52% utilization at 1.4:1 from the synthesized netlist (die of final-6)

[[goal]]
figure = "die_area_um2"
max = 8370000
