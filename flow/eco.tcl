source flow/slack_log.tcl
source flow/eco_cells.tcl
eco_session $::env(ECO_DIR)/shift.odb func
write_slack_log $::env(ECO_DIR)/before.log
eco_step "repair"

# Only the nets that a repair changes are routed again; every other wire, the clock nets' among them,
# stays as routed. New nets are estimated from wire-load models, which miss the routes' detours around
# the macros and the steering bus, so the slew and capacitance targets keep a margin.
set shift_file [open $::env(ECO_DIR)/shift_nets.txt]
set shift_nets [split [string trim [read $shift_file]] \n]
close $shift_file
global_route -start_incremental
unroute $shift_nets
set held [hold_cells]

# A net that the repair creates has no parasitics until it is routed, so its new buffer is sized for
# no wire: a sg13g2_buf_1 from eco-14 drove 443 fF across the west macros once routed. The smallest
# buffers and the delay cells are kept out of slew, capacitance and setup repair for that reason. The
# test enable is constant in both modes, and the repair skips constant nets, so the case analysis is
# lifted while slew and capacitance are repaired.
set small_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
set_dont_use $small_cells
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The setup repair keeps a margin for the same reason: eco-17 repaired its worst endpoints to +0.003 ns
# on the estimate, and the extraction after its routing read -0.237 ns at the same endpoints.
repair_timing -setup -repair_tns 100 -setup_margin 0.2
unset_dont_use $small_cells
repair_timing -hold -hold_margin 0.05
eco_step "legalize and route"
set func_nets [place_changed_cells $held]
unroute $func_nets
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt
refill
eco_step "detailed route"
detailed_route -output_drc $::env(ECO_DIR)/drc.rpt -verbose 1

# One antenna round on the routed wires, which global routing only estimated. The repair runs every
# time, with a margin: signoff-9 found two nets over the ratio (390 and 266 against 200) on the final
# database of a round whose own check here had read 0, so the round can't wait for that check to find
# something. The router runs again when the repair placed a diode or the check found a violation.
eco_step "antenna round"
set round 0
set violations [check_antennas]
set inserted [antenna_repair]
puts "ECO: antenna round: $violations nets over the ratio, $inserted diodes inserted"
if {$violations > 0 || $inserted > 0} {
    detailed_route -output_drc $::env(ECO_DIR)/drc.rpt -verbose 1
    incr round
}
eco_step "checks"
routed_checks ECO $::env(ECO_DIR)/antenna.rpt

write_db $::env(ECO_DIR)/eco.odb

set log [open $::env(ECO_DIR)/sizes.log w]
puts $log [format "nets rerouted         %6d" [llength [lsort -unique [concat $shift_nets $func_nets]]]]
puts $log [format "antenna rounds        %6d" $round]
puts $log [format "antenna diodes        %6d" $inserted]
close $log
