source flow/corners.tcl
source flow/slack_log.tcl
source flow/extract.tcl
read_db $::env(BUILD)/antenna/antenna.odb
set final $::env(BUILD)/final

# Verilog can't hold a net and a cell of one name, and the resizer's numbered names can meet, so such
# nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "renamed $renamed nets that shared a cell's name"

# views, written ahead of extraction, which drops the router's patches
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_verilog -include_pwr_gnd $final/final_pg.v

# timing with extracted parasitics
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_corners $final/final
set report $final/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
write_slack_log $final/sizes.log

# layout picture, without the supply nets
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $final/final.png
