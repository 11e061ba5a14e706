source flow/corners.tcl
source flow/eco_cells.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.func.sdc
source flow/session.tcl
read_spef -corner fast $::env(ECO_DIR)/input_fast.spef

# Hold in func at the fast corner alone, as the sign-off times it: one corner a session. With both
# corners loaded, the port budgets' reference registers and the divided clocks' latency are taken over
# both corners, and the ECO's rounds read the port path syn_cir_re[3] to u_frame_writer at +0.05 ns
# where the sign-off read -0.006 ns (signoff-10a on the flow of commit 5b9746d). The stage runs with
# CORNERS = fast, so only that corner's libraries and extraction are loaded. Only the repaired nets
# are routed again.
eco_step "fast hold repair"
remove_fillers
global_route -start_incremental
set held [hold_cells]
repair_timing -hold -hold_margin 0.05
set changed [place_changed_cells $held]
unroute $changed
global_route -end_incremental
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
source flow/supplies.tcl
eco_step "detailed route"
detailed_route -output_drc $::env(ECO_DIR)/drc.rpt -verbose 1
check_placement -verbose

# a net that the router did not reach would be open in the layout
set open [unrouted_nets]
if {[llength $open] > 0} {
    error "hold stage: [llength $open] nets have no wire, among them [lrange $open 0 9]"
}

write_db $::env(ECO_DIR)/hold.odb

set log [open $::env(ECO_DIR)/sizes.log w]
puts $log [format "nets rerouted         %6d" [llength $changed]]
close $log
