include = ["signoff/tetbury_ce.limits.toml", "signoff/tetbury_ce.common.toml"]
design = "design.json"
patience = 4

# clk_half and clk_qtr are divided from clk_core on-block and keep a fixed phase to it
related_clocks = [["clk_core", "clk_half", "clk_qtr"]]

# the flow's build folder; a run on a copy of the views gives its path with -D build=PATH
[vars]
build = "build/tetbury_ce"

[files]
synth = "$build/synth/1_2_yosys.v"
odb = "$build/final/final.odb"
gds = "$build/final/final.gds"

# the frame budget over every run of the bench, responses back to back at the full tap rate included
[[goal]]
figure = "bench_max_frame_cycles"
max = 52000
