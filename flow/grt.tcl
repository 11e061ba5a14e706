source flow/corners.tcl
source flow/slack_log.tcl
read_db $::env(BUILD)/cts/cts.odb
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.func.sdc
source flow/session.tcl

# The macros' abstracts carry no antenna figures, so check_antennas can't see a long net that ends
# on a macro pin. Each macro input and each gate that a macro drives gets a diode beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set protected {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend protected [list $net [$iterm getBBox]]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend protected [list $net [[$load getInst] getBBox]]
                }
            }
        }
    }
}
set index 0
foreach item $protected {
    lassign $item net box
    set inst [odb::dbInst_create $block $diode macro_antenna_[incr index]]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
source flow/supplies.tcl
detailed_placement
check_placement -verbose

# routing resources, Metal2 kept free for the detailed router's pin access
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD)/grt/congestion.rpt -verbose

# Repair against the global routes. Their estimate read the long nets into the memory steering at
# about half the slew that extraction gives (2.9 against 4.9 ns in run grt-5), hence the wide margins.
estimate_parasitics -global_routing
repair_design -slew_margin 50 -cap_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/grt/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/grt/congestion_timing.rpt

repair_antennas -iterations 5 -ratio_margin 30
source flow/supplies.tcl
check_placement -verbose

write_db $::env(BUILD)/grt/grt.odb

# reports
estimate_parasitics -global_routing
set report $::env(BUILD)/grt/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_slack_log $::env(BUILD)/grt/sizes.log
set log [open $::env(BUILD)/grt/sizes.log a]
puts $log [format "antenna diodes at macros %6d" [llength $protected]]
close $log
