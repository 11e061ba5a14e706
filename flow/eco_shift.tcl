source flow/eco_cells.tcl
eco_session $::env(ECO_INPUT) shift

# Shift's hold is repaired first, in a session of its own because the two modes' constraints can't
# replace each other. Global routing is opened around the repair, so that every net that it changes
# leaves this session with guides and without wires: global routing in a later session takes no net
# that has neither (eco-12 left 340 such nets open). The functional session routes them.
eco_step "shift hold repair"
set changed [hold_repair]
eco_step "shift global route"
global_route -end_incremental
set log [open $::env(ECO_DIR)/shift_nets.txt w]
puts $log [join $changed \n]
close $log
write_db $::env(ECO_DIR)/shift.odb
