source flow/extract.tcl
source flow/slack_log.tcl

# Verilog can't hold a net and a cell of one name, and the resizer's numbered names can meet, so such
# nets are renamed. The files are written ahead of extraction, which drops the router's patches.
proc write_handoff {stem} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    puts "renamed $renamed nets that shared a cell's name"
    write_db $stem.odb
    write_def $stem.def
    write_verilog $stem.v
    write_verilog -include_pwr_gnd ${stem}_pg.v
}

# functional timing on the extracted wires
proc report_extracted {spef_stem report} {
    set ::clock_tree_built 1
    uplevel #0 [list read_sdc constraints/tetbury_ce.func.sdc]
    uplevel #0 [list source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    extract_corners $spef_stem
    report_checks -path_delay max -corner slow -group_path_count 1 -digits 3 > $report
    report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_wns -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
}

# layout picture, without the supply nets
proc save_layout {png} {
    save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $png
}
