source flow/corners.tcl
source flow/slack_log.tcl
source flow/eco_cells.tcl
read_db $::env(ECO_DIR)/shift.odb
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.func.sdc
source flow/session.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_DIR)/input_$corner.spef
}
write_slack_log $::env(ECO_DIR)/before.log

# Only the nets that a repair changes are routed again; every other wire, the clock nets' among them,
# stays as routed. New nets are estimated from wire-load models, which miss the routes' detours around
# the macros and the steering bus, so the slew and capacitance targets keep a margin.
set shift_file [open $::env(ECO_DIR)/shift_nets.txt]
set shift_nets [split [string trim [read $shift_file]] \n]
close $shift_file
global_route -start_incremental
unroute $shift_nets
set held [hold_cells]
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
set func_nets [place_changed_cells $held]
unroute $func_nets
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
source flow/supplies.tcl
detailed_route -output_drc $::env(ECO_DIR)/drc.rpt -verbose 1

# one antenna round on the routed wires, which global routing only estimated
set round 0
if {[check_antennas] > 0} {
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 30
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    source flow/supplies.tcl
    detailed_route -output_drc $::env(ECO_DIR)/drc.rpt -verbose 1
    incr round
}

check_placement -verbose
check_antennas -report_file $::env(ECO_DIR)/antenna.rpt

# a net that the router did not reach would be open in the layout
set open [unrouted_nets]
if {[llength $open] > 0} {
    error "ECO: [llength $open] nets have no wire, among them [lrange $open 0 9]"
}

write_db $::env(ECO_DIR)/eco.odb

set log [open $::env(ECO_DIR)/sizes.log w]
puts $log [format "nets rerouted         %6d" [llength [lsort -unique [concat $shift_nets $func_nets]]]]
puts $log [format "antenna rounds        %6d" $round]
close $log
