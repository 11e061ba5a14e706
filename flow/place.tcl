source flow/corners.tcl
source flow/slack_log.tcl
source flow/clock_root.tcl
source flow/scan_stitch.tcl
read_db $::env(BUILD)/pdn/pdn.odb
read_sdc constraints/tetbury_ce.func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# port buffers; buffer_ports passes over the inputs held by case analysis
buffer_ports
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $port] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# The resizer passes over constant nets, so scan_en, which func holds low, is released until its
# buffer tree is built.
unset_case_analysis [get_ports scan_en]

# High-fanout nets left by buffer removal get buffer trees before the placer resizes with wires.
repair_design -pre_placement

# Timing-driven placement stops in the resizer (RSZ-2008) on this netlist, so timing is repaired
# after the placer.
global_placement -density 0.5

# scan chains by location, once the flops have their places
stitch_scan_chains $::env(BUILD)/place/chains.log

estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_power_grid -net VDD
check_power_grid -net VSS

# setup against both corners at once
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD)/place/place.odb

# reports
estimate_parasitics -placement
set report $::env(BUILD)/place/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_design_area >> $report

write_slack_log $::env(BUILD)/place/sizes.log

# placement picture, without the supply nets
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(BUILD)/place/place.png
