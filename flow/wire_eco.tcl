source flow/eco_cells.tcl
source flow/antenna_rounds.tcl
eco_session $::env(ECO_INPUT) func
set dir $::env(ECO_DIR)

# Setup repair of long wires behind weak drivers, on the antenna stage's routed database with its own
# extraction at the slow corner. Placement can leave a cone of logic spread between two places: on
# final-20, the spill convolver's correction queue missed by 0.077 ns on a path whose a22oi_1,
# nor3_2 and nand2_2 each drove 444 to 534 um of wire (1.17, 1.13 and 0.71 ns), and the ECO rounds
# could not buffer them (RSZ-0075). Here every path that ends less than the margin from a miss is
# walked, and each net on it whose driver has a strength of 1 or 2 and whose next pin on the path lies
# more than the distance away gets a sg13g2_buf_8 beside the driver, which then drives one short wire.
# Only the new buffers are legalized, and only their two nets each are routed again.
set margin 0.1
set distance 250
set buffer_cell sg13g2_buf_8

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

eco_step "paths"
puts [format "wire ECO: worst setup slack %.3f ns before" [expr {1e9 * [sta::worst_slack_cmd max]}]]
set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
set nets [dict create]
# A path lists its pins from the endpoint back to the clock source: it is read the other way round,
# and its clock network and ports are passed over.
foreach path_end $ends {
    set pins [lreverse [[$path_end path] pins]]
    for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
        set iterm [sta::sta_to_db_pin [lindex $pins $i]]
        if {$iterm in {"" NULL} || ![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set master [[$iterm getInst] getMaster]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$master isSequential]
            || ![regexp {_[12]$} [$master getName]]} {
            continue
        }
        set load [sta::sta_to_db_pin [lindex $pins [expr {$i + 1}]]]
        if {$load in {"" NULL}} {
            continue
        }
        lassign [iterm_xy $iterm] x0 y0
        lassign [iterm_xy $load] x1 y1
        set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        if {$length > $distance && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] [list [$iterm getName] [$master getName] $length $x0 $y0]
        }
    }
}
puts "wire ECO: [llength $ends] endpoints within $margin ns of a miss, [dict size $nets] long nets behind weak drivers"
set diodes [diode_count]
if {[dict size $nets] == 0} {
    # nothing changes, and the antenna stage's result stands
    puts "wire ECO: nothing to buffer"
    set changed {}
    set rounds 0
    set found [check_antennas]
} else {
    eco_step "buffers"
    remove_fillers
    global_route -start_incremental
    set held [hold_cells]
    set index 0
    dict for {net info} $nets {
        lassign $info driver master length x y
        puts [format "wire ECO: %s (%s) drives %s over %.0f um to the path's next pin" $driver $master $net $length]
        insert_buffer -net [get_nets $net] -buffer_cell $buffer_cell \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name wire_eco_buf_$index -net_name wire_eco_net_$index
        incr index
    }
    set changed [place_changed_cells $held]
    unroute $changed
    global_route -end_incremental -congestion_report_file $dir/congestion.rpt
    refill
    eco_step "detailed route"
    detailed_route -output_drc $dir/drc.rpt -verbose 1

    # the antenna stage's rounds again, for the rerouted nets
    eco_step "antenna rounds"
    lassign [antenna_rounds $dir] rounds found
}
puts "wire ECO: $rounds antenna rounds, $found nets over the ratio"
eco_step "checks"
routed_checks "wire ECO" $dir/antenna.rpt

write_db $dir/wire_eco.odb

set log [open $dir/sizes.log w]
puts $log [format "buffers inserted      %6d" [dict size $nets]]
puts $log [format "nets rerouted         %6d" [llength $changed]]
puts $log [format "antenna rounds        %6d" $rounds]
puts $log [format "antenna diodes        %6d" [expr {[diode_count] - $diodes}]]
puts $log [format "antenna nets left     %6d" $found]
close $log
