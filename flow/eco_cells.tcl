# Placed cells are held FIRM while a repair runs, so that only new and resized cells are legalized,
# into free sites, and every other cell keeps the wires that reach it.
# Each net's pins are kept as well, since a repair that removes a buffer or swaps pins changes nets
# whose cells all stay as they were.
proc hold_cells {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
    return [list $masters [net_pins]]
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        }
    }
    return $pins
}

# cells that the repair added or resized, legalized alone; returns the nets that reach them and the
# nets whose pins changed
proc place_changed_cells {held} {
    lassign $held masters before
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            dict set nets $name 1
        }
    }
    puts "ECO: [llength $changed] new or resized cells, [dict size $nets] nets changed"
    return [dict keys $nets]
}

# A net's wires are removed, and one of its pins is connected again, so that incremental global
# routing takes the net as changed and routes it afresh.
proc unroute {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
    }
}

# signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend found [$net getName]
        }
    }
    return $found
}

# the antenna diodes placed so far
proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# a step's start in the log, so that each round's time can be read by step
proc eco_step {name} {
    puts "ECO step: $name at [clock format [clock seconds] -format %H:%M:%S]"
}

# the routed database in one mode, with the input's extraction at each corner
proc eco_session {database mode} {
    uplevel #0 [list source flow/corners.tcl]
    uplevel #0 [list read_db $database]
    set ::clock_tree_built 1
    uplevel #0 [list read_sdc constraints/tetbury_ce.$mode.sdc]
    uplevel #0 [list source flow/session.tcl]
    foreach corner $::env(CORNERS) {
        uplevel #0 [list read_spef -corner $corner $::env(ECO_DIR)/input_$corner.spef]
    }
}

# Hold repair inside incremental global routing. The changed nets are returned without wires, and the
# caller's global_route -end_incremental routes them afresh.
proc hold_repair {} {
    remove_fillers
    global_route -start_incremental
    set held [hold_cells]
    repair_timing -hold -hold_margin 0.05
    set changed [place_changed_cells $held]
    unroute $changed
    return $changed
}

# fill and supplies again
proc refill {} {
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    uplevel #0 [list source flow/supplies.tcl]
}

# one antenna repair with the fill taken out; returns the diodes inserted
proc antenna_repair {} {
    set diodes [diode_count]
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 30
    set inserted [expr {[diode_count] - $diodes}]
    refill
    return $inserted
}

# a net that the router did not reach would be open in the layout
proc require_wires {stage} {
    set open [unrouted_nets]
    if {[llength $open] > 0} {
        error "$stage: [llength $open] nets have no wire, among them [lrange $open 0 9]"
    }
}

# closing checks of a routed database
proc routed_checks {stage {antenna_report ""}} {
    check_placement -verbose
    if {$antenna_report ne ""} {
        check_antennas -report_file $antenna_report
    }
    require_wires $stage
}
