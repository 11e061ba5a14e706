# flop clock pins by clock, from the clock root that each reaches
proc domain_pins {} {
    set roots [dict create clk_core clk_core clk_sys clk_sys u_clock_reset/u_half_mux clk_half \
        u_clock_reset/u_qtr_mux clk_qtr]
    set pins [dict create clk_core {} clk_half {} clk_qtr {} clk_sys {}]
    foreach pin [get_pins */CLK] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![regexp {^sg13g2_s?dfrbpq_1$} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        dict lappend pins [dict get $roots [clock_root [$iterm getNet]]] $pin
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc report_arrivals {log title} {
    puts $log $title
    dict for {clock pins} [domain_pins] {
        set arrivals {}
        foreach pin $pins {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        puts $log [format "  %-9s %6d sinks  min %6.3f  mean %6.3f  max %6.3f ns" $clock [llength $arrivals] \
            [lindex $arrivals 0] [mean_arrival $pins] [lindex $arrivals end]]
    }
    flush $log
}

# the largest delay cell that fits the gap, by its delay at the slow corner
proc delay_cell {gap} {
    foreach {delay cell} {0.8 sg13g2_dlygate4sd3_1 0.5 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1} {
        if {$gap >= $delay} {
            return $cell
        }
    }
    return sg13g2_buf_2
}

proc insert_delay {net gap name} {
    insert_buffer -net $net -buffer_cell [delay_cell $gap] -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
}

# clock sinks below a tree cell's input pin
proc head_leaves {iterm} {
    set inst [$iterm getInst]
    set output [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
    return [leaf_iterms [[$inst findITerm $output] getNet]]
}

proc leaf_mean {iterms} {
    return [mean_arrival [lmap iterm $iterms {get_pins [$iterm getName]}]]
}

# Delay cells go ahead of each head whose sinks arrive earlier on average than the group's latest head,
# until every head is within the tolerance. The target never rises above the latest mean at the start,
# so that a delay cell that overshoots by less than the tolerance raises no other head. One estimate
# serves every group at each step.
proc balance_groups {log groups tolerance} {
    if {[llength $groups] == 0} {
        return
    }
    set entries [lmap heads $groups {lmap head $heads {list $head [head_leaves $head]}}]
    set targets {}
    for {set step 0} {$step < 30} {incr step} {
        set moved 0
        set lowest {}
        set highest {}
        set index -1
        foreach group $entries {
            incr index
            set means [lmap entry $group {leaf_mean [lindex $entry 1]}]
            if {$step == 0} {
                lappend targets [tcl::mathfunc::max {*}$means]
            }
            set target [expr {min([lindex $targets $index], [tcl::mathfunc::max {*}$means])}]
            lappend lowest [tcl::mathfunc::min {*}$means]
            lappend highest [tcl::mathfunc::max {*}$means]
            foreach entry $group mean $means {
                set gap [expr {$target - $mean}]
                if {$gap <= $tolerance} {
                    continue
                }
                set head [lindex $entry 0]
                set name clock_balance_[incr ::balance_index]
                lassign [iterm_point $head] x y
                insert_buffer -load_pins [get_pins [$head getName]] -buffer_cell [delay_cell $gap] \
                    -location [list $x $y] -buffer_name $name -net_name ${name}_net
                incr moved
            }
        }
        set spread [tcl::mathfunc::max {*}[lmap low $lowest high $highest {expr {$high - $low}}]]
        puts $log [format "  %d groups of %d heads, means %.3f to %.3f ns, widest spread %.3f ns, %d delayed" \
            [llength $entries] [llength [concat {*}$entries]] [tcl::mathfunc::min {*}$lowest] \
            [tcl::mathfunc::max {*}$highest] $spread $moved]
        flush $log
        if {$moved == 0} {
            break
        }
        estimate_parasitics -placement
    }
}

proc balance_heads {log heads tolerance} {
    balance_groups $log [list $heads] $tolerance
}

# Pins split by halving the longer side of their bounding box until each part has at most limit pins
# and, where a span in microns is given, a bounding box whose half perimeter is at most the span, so
# that a lone sink far from the others gets a buffer of its own instead of a long wire.
proc nearby_groups {pins limit {span 0}} {
    if {[llength $pins] <= 1} {
        return [list $pins]
    }
    set points {}
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        lappend points [list $pin [$box xCenter] [$box yCenter]]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $pins] <= $limit && ($span == 0 || [microns [expr {$width + $height}]] <= $span)} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [nearby_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [nearby_groups [lrange $sorted $half end] $limit $span]]
}

proc pin_centre {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    set count [llength $pins]
    return [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

proc landing_gap {clock} {
    set pins [domain_pins]
    return [expr {[mean_arrival [dict get $pins clk_core]] - [mean_arrival [dict get $pins $clock]]}]
}

proc land_divided_trees {log} {
    # Sinks of a divided clock that arrive more than 0.3 ns before its mean get delay cells of their own.
    foreach clock {clk_half clk_qtr} {
        for {set step 0} {$step < 10} {incr step} {
            set pins [dict get [domain_pins] $clock]
            set mean [mean_arrival $pins]
            set early [dict create]
            foreach pin $pins {
                set gap [expr {$mean - [get_property $pin arrival_max_rise]}]
                if {$gap > 0.3} {
                    set net [[sta::sta_to_db_pin $pin] getNet]
                    dict lappend early [$net getName] $pin
                    dict set gaps [$net getName] $gap
                }
            }
            if {[dict size $early] == 0} {
                break
            }
            set group 0
            dict for {net loads} $early {
                puts $log [format "  %d early %s sinks on %s, %.3f ns before the mean" [llength $loads] $clock \
                    $net [dict get $gaps $net]]
                set cell [delay_cell [dict get $gaps $net]]
                # a delay cell's own output is too slow for the clock's slew limit, so a buffer drives the sinks
                foreach part [nearby_groups $loads 8] {
                    set name ${clock}_early_${step}_[incr group]
                    insert_buffer -load_pins $part -buffer_cell $cell -location [pin_centre $part] \
                        -buffer_name $name -net_name ${name}_net
                    if {[string match sg13g2_dlygate* $cell]} {
                        insert_buffer -net [get_nets -of_objects [lindex $part 0]] -buffer_cell sg13g2_buf_4 \
                            -buffer_name ${name}_drive -net_name ${name}_drive_net
                    }
                }
            }
            estimate_parasitics -placement
        }
    }

    foreach {clock mux} {clk_half u_clock_reset/u_half_mux clk_qtr u_clock_reset/u_qtr_mux} {
        set root_net [get_nets -of_objects [get_pins $mux/X]]
        for {set step 0} {$step < 40} {incr step} {
            set gap [landing_gap $clock]
            puts $log [format "  %s lands %.3f ns before the core mean" $clock $gap]
            if {$gap < 0.05} {
                break
            }
            insert_delay $root_net $gap ${clock}_landing_$step
        }
    }
    flush $log
}
