include = ["signoff/tetbury_ce.limits.toml", "signoff/tetbury_ce.common.toml"]
design = "build/tetbury_ce/eco1/src/design.json"
patience = 4

# clk_half and clk_qtr are divided from clk_core on-block and keep a fixed phase to it
related_clocks = [["clk_core", "clk_half", "clk_qtr"]]

[vars]
build = "build/tetbury_ce"

[files]
synth = "$build/eco1/synth/1_2_yosys.v"
odb = "$build/eco1/eco1.odb"
gds = "$build/eco1/eco1.gds"

# release 1.0's routed database; the ECO adds logic, so the netlist and its logic may differ
[frozen]
start = "$build/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 changes the next state of bit 0 of the four event counters and nothing else"

# the ECO's size, derived before its first run: one gate for each counter, the fill in its sites
# taken out and the gap filled again, and the nets that reach the new gates
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 16
