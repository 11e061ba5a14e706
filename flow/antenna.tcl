source flow/eco_cells.tcl
source flow/antenna_rounds.tcl
read_db $::env(BUILD)/hold/hold.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set dir $::env(BUILD)/antenna

# The last antenna misses, on the routed database of the hold stage after the ECO's second round. Each ECO round runs one
# antenna round, whose router can leave a violation on a net that it routed again (eco2 of the flow of
# commit d090bc2 left one Metal3 net in the memory steering at 648 against 200). Here the rounds repeat,
# with the same margin, until OpenROAD's check finds none, at most three times; only the repaired nets'
# wires change.
set diodes [diode_count]
lassign [antenna_rounds $dir] rounds found
routed_checks "antenna stage" $dir/antenna.rpt

write_db $dir/antenna.odb

set log [open $dir/sizes.log w]
puts $log [format "antenna rounds        %6d" $rounds]
puts $log [format "antenna diodes        %6d" [expr {[diode_count] - $diodes}]]
puts $log [format "antenna nets left     %6d" $found]
close $log
