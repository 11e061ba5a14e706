source flow/corners.tcl
source flow/slack_log.tcl
source flow/extract.tcl
read_db $::env(BUILD)/eco/shift.odb
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.func.sdc
source flow/session.tcl
set block [ord::get_db_block]

# timing from the routed wires
extract_corners $::env(BUILD)/eco/route
write_slack_log $::env(BUILD)/eco/before.log

# New nets are estimated from wire-load models, which miss the routes' detours around the macros and
# the steering bus, so the slew and capacitance targets keep a margin.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement

# Rerouting only the touched nets left the router with cells moved under kept wires (1.4 million
# violations after its first pass), and it can't read back its own jogs to off-grid pins
# (DRT-1010). Every signal wire is therefore removed and the design routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD)/eco/congestion.rpt -verbose
repair_antennas -iterations 5 -ratio_margin 30
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
source flow/supplies.tcl
detailed_route -output_drc $::env(BUILD)/eco/drc.rpt -verbose 1

# Antenna repair on the routed wires, which global routing only estimated. A round reroutes the whole
# design (about 25 minutes on 8 threads), so there is one.
set round 0
if {[check_antennas] > 0} {
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 30
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    source flow/supplies.tcl
    detailed_route -output_drc $::env(BUILD)/eco/drc.rpt -verbose 1
    incr round
}

check_placement -verbose
check_antennas -report_file $::env(BUILD)/eco/antenna.rpt

write_db $::env(BUILD)/eco/eco.odb

set log [open $::env(BUILD)/eco/sizes.log w]
puts $log [format "nets rerouted         %6d" $rerouted]
puts $log [format "antenna rounds        %6d" $round]
close $log
