source flow/corners.tcl
source flow/eco_cells.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.shift.sdc
source flow/session.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_DIR)/input_$corner.spef
}

# Shift's hold is repaired first, in a session of its own because the two modes' constraints can't
# replace each other. Global routing is opened around the repair, so that every net that it changes
# leaves this session with guides and without wires: global routing in a later session takes no net
# that has neither (eco-12 left 340 such nets open). The functional session routes them.
eco_step "shift hold repair"
remove_fillers
global_route -start_incremental
set held [hold_cells]
repair_timing -hold -hold_margin 0.05
set changed [place_changed_cells $held]
unroute $changed
eco_step "shift global route"
global_route -end_incremental
set log [open $::env(ECO_DIR)/shift_nets.txt w]
puts $log [join $changed \n]
close $log
write_db $::env(ECO_DIR)/shift.odb
