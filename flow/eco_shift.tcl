source flow/corners.tcl
source flow/extract.tcl
read_db $::env(BUILD)/route/route.odb
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.shift.sdc
source flow/session.tcl

# Shift's hold is repaired first on the routed wires, in a session of its own because the two modes'
# constraints can't replace each other. The functional session reroutes every net afterwards.
extract_corners $::env(BUILD)/eco/shift
remove_fillers
repair_timing -hold -hold_margin 0.05
detailed_placement
write_db $::env(BUILD)/eco/shift.odb
