proc location {inst} {
    return [$inst getLocation]
}

# serpentine order in bands of the given height, north or south
proc serpentine {flops band direction} {
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set row [expr {$y / $band}]
        if {$direction eq "south"} {
            set row [expr {-$row}]
        }
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# north up the west half of a strip and back down the east half, so both ends face the south pins
proc loop_order {flops band} {
    set by_x [lsort -integer -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $flops]
    set half [expr {[llength $by_x] / 2}]
    return [concat [serpentine [lrange $by_x 0 $half-1] $band north] \
        [serpentine [lrange $by_x $half end] $band south]]
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_cell {block master name near} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[location $near]
    $inst setPlacementStatus PLACED
    return $inst
}

proc stitch_scan_chains {log_path} {
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu 20]

    # flops by clock tree
    set domains [dict create clk_core {} clk_half {} clk_qtr {} clk_sys {}]
    set roots [dict create clk_core clk_core clk_sys clk_sys u_clock_reset/u_half_mux clk_half \
        u_clock_reset/u_qtr_mux clk_qtr]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
            continue
        }
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $roots $root]} {
            error "[$inst getName] is clocked from $root, which is no clock root"
        }
        dict lappend domains [dict get $roots $root] $inst
    }

    # six clk_core chains in strips of equal count from west to east
    set core [lsort -integer -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [dict get $domains clk_core]]
    set count [llength $core]
    set chains {}
    for {set i 0} {$i < 6} {incr i} {
        set first [expr {$i * $count / 6}]
        set last [expr {($i + 1) * $count / 6 - 1}]
        lappend chains [list clk_core [loop_order [lrange $core $first $last] $band]]
    }
    lappend chains [list {clk_half clk_qtr} [concat [loop_order [dict get $domains clk_half] $band] \
        lockup [loop_order [dict get $domains clk_qtr] $band]]]
    lappend chains [list clk_sys [loop_order [dict get $domains clk_sys] $band]]

    set log [open $log_path w]
    set tie_count 0
    foreach chain $chains index {0 1 2 3 4 5 6 7} {
        lassign $chain clocks flops

        # no chain ends on a synchronizer's first stage
        if {[string match *meta* [[lindex $flops end] getName]]} {
            set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
        }

        set in_port [$block findBTerm "scan_in\[$index\]"]
        set out_port [$block findBTerm "scan_out\[$index\]"]
        set first_flop [lindex $flops 0]
        set last_flop [lindex $flops end]

        # port buffers
        set in_net [odb::dbNet_create $block "scan_in_${index}_buffered"]
        set buffer [new_cell $block sg13g2_buf_2 "scan_in_${index}_buffer" $first_flop]
        connect_pin $buffer A [$in_port getNet]
        connect_pin $buffer X $in_net

        set out_net [$out_port getNet]
        foreach iterm [$out_net getITerms] {
            set driver [$iterm getInst]
            if {![string match sg13g2_tielo* [[$driver getMaster] getName]]} {
                error "scan_out\[$index\] is driven by [$driver getName], not by a tie cell"
            }
            odb::dbInst_destroy $driver
        }

        set previous $in_net
        set previous_flop ""
        set latches 0
        foreach flop $flops {
            if {$flop eq "lockup"} {
                set latch [new_cell $block sg13g2_dllrq_1 "scan_lockup_$index" $previous_flop]
                set tie [new_cell $block sg13g2_tiehi "scan_lockup_${index}_tie" $previous_flop]
                set latch_net [odb::dbNet_create $block "scan_lockup_${index}_q"]
                set tie_net [odb::dbNet_create $block "scan_lockup_${index}_high"]
                connect_pin $latch D $previous
                connect_pin $latch GATE_N [[$previous_flop findITerm CLK] getNet]
                connect_pin $tie L_HI $tie_net
                connect_pin $latch RESET_B $tie_net
                connect_pin $latch Q $latch_net
                set previous $latch_net
                incr latches
                continue
            }
            connect_pin $flop SCD $previous
            set previous [[$flop findITerm Q] getNet]
            set previous_flop $flop
        }

        set buffer [new_cell $block sg13g2_buf_2 "scan_out_${index}_buffer" $last_flop]
        connect_pin $buffer A $previous
        connect_pin $buffer X $out_net

        set length [expr {[llength $flops] - $latches}]
        puts $log [format "chain %d  %-17s %6d flops  %d lockup latches  first %s  last %s" $index \
            [join $clocks +] $length $latches [$first_flop getName] [$last_flop getName]]
    }
    close $log
}
