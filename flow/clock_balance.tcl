# flop clock pins by clock, from the clock root that each reaches
proc domain_pins {} {
    set roots [dict create clk_core clk_core clk_sys clk_sys u_clock_reset/u_half_mux clk_half \
        u_clock_reset/u_qtr_mux clk_qtr]
    set pins [dict create clk_core {} clk_half {} clk_qtr {} clk_sys {}]
    foreach pin [get_pins */CLK] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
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

# the divider's clock registers on a buffer of their own at the clk_core port
proc take_early_tap {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk_core] getNet]
    set tap_net [odb::dbNet_create $block clk_core_early]
    $tap_net setSigType CLOCK
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_core_early_buffer]
    [$tap findITerm A] connect $port_net
    [$tap findITerm X] connect $tap_net
    set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    $tap setLocation [$port_box xMin] [expr {[$port_box yMax] + [ord::microns_to_dbu 10]}]
    $tap setPlacementStatus PLACED
    foreach mux {u_clock_reset/u_half_mux u_clock_reset/u_qtr_mux} {
        set flop [[[[[$block findInst $mux] findITerm A0] getNet] getFirstOutput] getInst]
        while {[[$flop getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
            set flop [[[[$flop findITerm A] getNet] getFirstOutput] getInst]
        }
        set clock_pin [$flop findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $tap_net
    }
}

# Delay cells go first on the early tap, which moves both divided trees, and then between each bypass
# multiplexer and its tree, until each tree lands on the core mean. The tap must not come earlier
# than needed, because div_sync reaches the divider's clock registers with half the period left.
proc insert_delay {net gap name} {
    set cell [expr {$gap > 0.8 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    insert_buffer -net $net -buffer_cell $cell -buffer_name $name -net_name $name
    estimate_parasitics -placement
}

proc landing_gap {clock} {
    set pins [domain_pins]
    return [expr {[mean_arrival [dict get $pins clk_core]] - [mean_arrival [dict get $pins $clock]]}]
}

proc land_divided_trees {log} {
    set tap_net [get_nets clk_core_early]
    for {set step 0} {$step < 40} {incr step} {
        set gap [tcl::mathfunc::min [landing_gap clk_half] [landing_gap clk_qtr]]
        puts $log [format "  the divided trees land at least %.3f ns before the core mean" $gap]
        if {$gap < 0.15} {
            break
        }
        insert_delay $tap_net $gap clk_core_early_delay_$step
    }
    # The builder finds no path to the divided domains' reset synchronizers and leaves them and a few
    # others on the tree's root buffer, 2 ns early. They get delay cells of their own.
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
            dict for {net loads} $early {
                puts $log [format "  %d early %s sinks on %s, %.3f ns before the mean" [llength $loads] $clock \
                    $net [dict get $gaps $net]]
                set cell [expr {[dict get $gaps $net] > 0.8 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
                insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name ${clock}_early_$step \
                    -net_name ${clock}_early_$step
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
