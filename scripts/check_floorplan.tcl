# Run from the project's root: openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
# BUILD names the build folder (default build/tetbury_ce). Exits with 1 on any failed or unreadable check.

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/tetbury_ce"}]
set failures 0

proc check {name passed detail} {
    puts [format "%-5s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc scan_output {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    return 0
}

# the net that drives a net through buffers and inverters
proc buffered_from {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# whether a flop's output, through buffers and inverters, reaches only the data input A0 of multiplexers
# that test_mode selects and whose other input A1 is clk_core: a divider flop that the scan bypass skips
proc bypassed_clock_flop {inst block} {
    set test_mode [[$block findBTerm test_mode] getNet]
    set clock_port [[$block findBTerm clk_core] getNet]
    set nets [list [[$inst findITerm Q] getNet]]
    set muxes 0
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend nets [[$load findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            } elseif {[string match sg13g2_mux2_* $master] && $pin eq "A0"
                      && [buffered_from [[$load findITerm S] getNet]] eq $test_mode
                      && [buffered_from [[$load findITerm A1] getNet]] eq $clock_port} {
                incr muxes
            } else {
                return 0
            }
        }
    }
    return [expr {$muxes > 0}]
}

# whether a net leads on to a scan input, a lockup latch or a further buffer or inverter of the chain
proc chain_continues {net} {
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($master eq "sg13g2_sdfrbpq_1" && $pin eq "SCD") || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
            return 1
        }
        if {[regexp {^sg13g2_(buf|inv)_} $master] && [$iterm isInputSignal]} {
            set inst [$iterm getInst]
            set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            if {[scan_output $output] || [chain_continues $output]} {
                return 1
            }
        }
    }
    return 0
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc macro_named {block name} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name?u_macro" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro instance under $name"
}

# side of a macro that holds its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set distances [dict create \
        west [expr {[tcl::mathfunc::max {*}$xs] - [$box xMin]}] \
        east [expr {[$box xMax] - [tcl::mathfunc::min {*}$xs]}] \
        south [expr {[tcl::mathfunc::max {*}$ys] - [$box yMin]}] \
        north [expr {[$box yMax] - [tcl::mathfunc::min {*}$ys]}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

if {[catch {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_db $build/place/place.odb

    # floorplan: utilization and aspect ratio
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $build/floorplan/floorplan.odb
    set block [[$floorplan getChip] getBlock]
    set core [$block getCoreArea]
    set core_width [microns [$core dx]]
    set core_height [microns [$core dy]]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100 * $used / ($core_width * $core_height)}]
    check utilization [expr {abs($utilization - 52.0) <= 0.5}] \
        [format "%.2f %% of the core at the floorplan (52 +/- 0.5; 52.0 %% at the outline's freeze, run final-6)" $utilization]
    set aspect [expr {$core_width / $core_height}]
    check aspect_ratio [expr {abs($aspect - 1.4) <= 0.014}] \
        [format "%.3f (%.2f x %.2f um, 1.4 +/- 1 %%)" $aspect $core_width $core_height]

    # placed design
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

    # macro places and pin edges, from the architecture's ring
    set ring {
        u_fb0 west  upper east
        u_fb1 west  lower east
        u_fb2 north west  south
        u_ws0 north east  south
        u_fb3 south west  north
        u_ws1 south east  north
        u_ch0 east  upper west
        u_ch1 east  lower west
        u_cir middle west west
        u_dec middle east east
    }
    foreach {name side half facing} $ring {
        set inst [macro_named $block $name]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set places [dict create \
            west [expr {[$box xMin] == [$core xMin]}] \
            east [expr {[$box xMax] == [$core xMax]}] \
            north [expr {[$box yMax] == [$core yMax]}] \
            south [expr {[$box yMin] == [$core yMin]}] \
            middle [expr {[$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]
                && [$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]}] \
            upper [expr {$y > $middle_y}] \
            lower [expr {$y < $middle_y}]]
        dict set places west_half [expr {$x < $middle_x}]
        dict set places east_half [expr {$x > $middle_x}]
        set in_half [dict get $places [expr {$half in {west east} ? "${half}_half" : $half}]]
        set edge [pin_edge $inst]
        check macro_place [expr {[dict get $places $side] && $in_half}] "$name [$inst getOrient] at $side $half"
        check macro_orientation [expr {$edge eq $facing}] "$name pins face $edge, expected $facing"
    }

    # keep-outs: no standard cell within 40 um of a macro
    set halo [ord::microns_to_dbu 40.0]
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } elseif {[$inst isPlaced]} {
            lappend cells $inst
        }
    }
    foreach macro $macros {
        set box [$macro getBBox]
        set intruders 0
        foreach cell $cells {
            set cell_box [$cell getBBox]
            if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo
                && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
                incr intruders
            }
        }
        check macro_keepout [expr {$intruders == 0}] "[$macro getName]: $intruders cells within 40 um"
    }

    # pin sides, in the ring's gaps
    set gaps [dict create \
        west [list [[[macro_named $block u_fb1] getBBox] yMax] [[[macro_named $block u_fb0] getBBox] yMin]] \
        east [list [[[macro_named $block u_ch1] getBBox] yMax] [[[macro_named $block u_ch0] getBBox] yMin]] \
        south [list [[[macro_named $block u_fb3] getBBox] xMax] [[[macro_named $block u_ws1] getBBox] xMin]]]
    set sides {syn_* west dmp_* east * south}
    set misplaced {}
    set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    set wrong_layer {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        foreach {pattern side} $sides {
            if {[string match $pattern $name]} {
                break
            }
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [dict get $gaps $side] low high
        set placed [dict get [list \
            west [expr {[$box xMin] == [$die xMin] && $y > $low && $y < $high}] \
            east [expr {[$box xMax] == [$die xMax] && $y > $low && $y < $high}] \
            south [expr {[$box yMin] == [$die yMin] && $x > $low && $x < $high}]] $side]
        if {!$placed} {
            lappend misplaced "$name ([microns $x], [microns $y])"
        }
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] ni $signal_layers} {
                    lappend wrong_layer $name
                }
            }
        }
    }
    check pin_sides [expr {[llength $misplaced] == 0}] \
        "syn_* west, dmp_* east, the rest south, in the gaps; [llength $misplaced] elsewhere [lrange $misplaced 0 4]"
    check pin_layers [expr {[llength $wrong_layer] == 0}] "signal pins on Metal1 to Metal5; [llength $wrong_layer] elsewhere"

    # routing layers: signals up to Metal5, supply pins on TopMetal1, nothing on TopMetal2
    set settings_file [open flow/place.tcl]
    set settings [read $settings_file]
    close $settings_file
    set signal_range [regexp -inline {set_routing_layers -signal (\S+)-(\S+)} $settings]
    check signal_layers [expr {[lindex $signal_range 2] eq "Metal5"}] "the flow routes signals on [lrange $signal_range 1 2]"
    set top_shapes 0
    set supply_pins {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                    incr top_shapes
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend supply_pins [[$shape getTechLayer] getName]
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
            incr top_shapes
        }
    }
    check top_metal2 [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2"
    check supply_pins [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "TopMetal1"}] \
        "[llength $supply_pins] supply pins on [lsort -unique $supply_pins]"

    # scan flops: every flop but the divider's clock flops, whose outputs reach only the data input A0
    # of a bypass multiplexer that test_mode switches to clk_core
    set flops [all_registers -edge_triggered -cells]
    set other {}
    set clock_flops {}
    set flops [lsearch -all -inline -not [lmap flop $flops {
        expr {[[[sta::sta_to_db_inst $flop] getMaster] isBlock] ? "" : $flop}
    }] ""]
    set scan_flops {}
    foreach flop $flops {
        if {[get_property $flop ref_name] eq "sg13g2_sdfrbpq_1"} {
            lappend scan_flops $flop
        } elseif {[bypassed_clock_flop [sta::sta_to_db_inst $flop] $block]} {
            lappend clock_flops [get_full_name $flop]
        } else {
            lappend other [get_full_name $flop]
        }
    }
    check scan_flops [expr {[llength $scan_flops] > 0 && [llength $other] == 0}] \
        "[llength $flops] flops, [llength $clock_flops] divider clock flops off the chains\
        [lsort $clock_flops], [llength $other] others not sg13g2_sdfrbpq_1 [lrange $other 0 4]"

    # chains, traced from each scan input through buffers, inverters and lockup latches
    set chained 0
    for {set index 0} {$index < 8} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set latches 0
        set last ""
        set ended ""
        while {$ended eq ""} {
            set next ""
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$master eq "sg13g2_sdfrbpq_1" && $pin eq "SCD"} {
                    incr length
                    set last [$inst getName]
                    set next [[$inst findITerm Q] getNet]
                } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
                    incr latches
                    set next [[$inst findITerm Q] getNet]
                } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && [$iterm isInputSignal]} {
                    set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                    if {[scan_output $output] || [chain_continues $output]} {
                        set next $output
                    }
                }
            }
            if {$next eq ""} {
                set ended "nothing"
                foreach bterm [$net getBTerms] {
                    set ended [$bterm getName]
                }
            }
            set net $next
        }
        incr chained $length
        check chain [expr {$ended eq "scan_out\[$index\]" && $length > 0 && ![string match *meta* $last]}] \
            "scan_in\[$index\] to $ended through $length flops and $latches lockup latches, last $last"
    }
    check chained_flops [expr {$chained == [llength $scan_flops]}] \
        "$chained of [llength $scan_flops] scan flops on the chains"
} message]} {
    check readable 0 $message
}

exit [expr {$failures > 0}]
