source flow/corners.tcl
read_db $::env(BUILD)/cts/tree.odb
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.shift.sdc
source flow/session.tcl

# Shift holds test_mode high and frees scan_en, so the chains and the divided trees, which land earlier
# without the divider, get hold repair under that mode's constraints before the functional repair.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
detailed_placement
write_db $::env(BUILD)/cts/shift.odb
