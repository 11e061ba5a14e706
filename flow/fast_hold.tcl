# worst fast hold slack in one mode at one extraction scale, with the fast libraries alone
source flow/corners.tcl
source flow/extract.tcl
set database $::env(FAST_HOLD_DB)
set mode $::env(FAST_HOLD_MODE)
set scale [expr $::env(FAST_HOLD_SCALE)]
set out $::env(FAST_HOLD_OUT)
if {$::env(CORNERS) ne "fast"} {
    error "fast hold: the session loads the fast corner alone, not $::env(CORNERS)"
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.$mode.sdc
source flow/session.tcl
extract_corners $out $scale
file delete ${out}_fast.spef

set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set file [open $out.txt w]
puts $file [format "database %s" $database]
puts $file [format "mode %s, fast extraction at %.4f times the nominal capacitance" $mode $scale]
puts $file [format "worst hold slack at fast %.3f ns" $worst]
close $file
report_checks -path_delay min -corner fast -digits 3 >> $out.txt
