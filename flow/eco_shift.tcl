source flow/corners.tcl
source flow/eco_cells.tcl
read_db $::env(BUILD)/route/route.odb
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.shift.sdc
source flow/session.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD)/eco/route_$corner.spef
}

# Shift's hold is repaired first, in a session of its own because the two modes' constraints can't
# replace each other. The functional session reroutes the nets that this one changed.
remove_fillers
set held [hold_cells]
repair_timing -hold -hold_margin 0.05
set log [open $::env(BUILD)/eco/shift_nets.txt w]
puts $log [join [place_changed_cells $held] \n]
close $log
write_db $::env(BUILD)/eco/shift.odb
