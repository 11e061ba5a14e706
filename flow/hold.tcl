source flow/eco_cells.tcl
eco_session $::env(ECO_INPUT) func

# Hold in func at the fast corner alone, as the sign-off times it: one corner a session. With both
# corners loaded, the port budgets' reference registers and the divided clocks' latency are taken over
# both corners, and the ECO's rounds read the port path syn_cir_re[3] to u_frame_writer at +0.05 ns
# where the sign-off read -0.006 ns (signoff-10a on the flow of commit 5b9746d). The stage runs with
# CORNERS = fast, so only that corner's libraries and extraction are loaded. Only the repaired nets
# are routed again.
eco_step "fast hold repair"
set changed [hold_repair]
global_route -end_incremental
refill
eco_step "detailed route"
detailed_route -output_drc $::env(ECO_DIR)/drc.rpt -verbose 1
routed_checks "hold stage"

write_db $::env(ECO_DIR)/hold.odb

set log [open $::env(ECO_DIR)/sizes.log w]
puts $log [format "nets rerouted         %6d" [llength $changed]]
close $log
