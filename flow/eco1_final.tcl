source flow/corners.tcl
source flow/handoff.tcl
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
require_wires "ECO 1"

write_handoff $eco1/eco1
file delete $eco1/eco1_paths.rpt
report_extracted $dir/eco1 $eco1/timing.rpt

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
save_layout $eco1/eco1.png
