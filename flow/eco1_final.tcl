source flow/corners.tcl
source flow/slack_log.tcl
source flow/extract.tcl
source flow/eco_cells.tcl
read_db $::env(ECO1_DIR)/patched.odb
set dir $::env(ECO1_DIR)
set eco1 [file dirname $dir]
set block [ord::get_db_block]

# the changed nets' wires, from the session that routed them
source $dir/wires.tcl

# antennas of the rerouted nets; the whole block's count is only logged
check_placement -verbose
set file [open $dir/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set over {}
foreach name $changed {
    if {[check_antennas -net $name] > 0} {
        lappend over $name
    }
}
set violations [check_antennas -report_file $dir/antenna.rpt]
set log [open $dir/antenna.log w]
puts $log "antenna nets over, rerouted nets [llength $over] [join $over]"
puts $log "antenna nets over, whole block $violations"
close $log
if {[llength $over] > 0} {
    error "ECO 1: rerouted nets over the antenna ratio: $over"
}
set open [unrouted_nets]
if {[llength $open] > 0} {
    error "ECO 1: [llength $open] nets have no wire, among them [lrange $open 0 9]"
}

# Verilog can't hold a net and a cell of one name
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "renamed $renamed nets that shared a cell's name"

# views, written ahead of extraction, which drops the router's patches
write_db $eco1/eco1.odb
write_def $eco1/eco1.def
write_verilog $eco1/eco1.v
write_verilog -include_pwr_gnd $eco1/eco1_pg.v

# timing with extracted parasitics
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_corners $dir/eco1
set report $eco1/timing.rpt
file delete $eco1/eco1_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# the paths through the new cells
foreach cell [get_cells eco1_*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] == 0} {
        continue
    }
    report_checks -through $output -path_delay max -corner slow -digits 3 >> $eco1/eco1_paths.rpt
    report_checks -through $output -path_delay min -corner fast -digits 3 >> $eco1/eco1_paths.rpt
}
write_slack_log $eco1/slack.log
