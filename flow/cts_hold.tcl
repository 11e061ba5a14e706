source flow/corners.tcl
source flow/slack_log.tcl
read_db $::env(BUILD)/cts/shift.odb
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.func.sdc
source flow/session.tcl

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

write_db $::env(BUILD)/cts/cts.odb

# reports
estimate_parasitics -placement
set report $::env(BUILD)/cts/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
write_slack_log $::env(BUILD)/cts/sizes.log
