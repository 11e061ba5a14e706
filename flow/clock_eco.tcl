# Clock ECO on the first ECO round's routed database, before the second round repairs setup and hold
# on its result. The insertion delay of clk_core is limited to 3.0 ns at the slow corner. The tree
# balances each root gate's branch to the transform engine's deeper branches by delay and buffer
# cells between the branch's tap and its gate, and on final-13 the memory steering's branch then
# reached 3.065 ns (own-10). Here a branch whose latest sink is later than the target loses balancing
# cells, nearest to its gate first, as long as its earliest sink stays no earlier than the domain's
# earliest, so that the skew within clk_core does not grow. Only the changed clock nets are routed
# again. The stage runs with CORNERS = slow and the slow extraction of its input.
source flow/eco_cells.tcl
eco_session $::env(ECO_INPUT) func

# The limit less a margin for the second round's rerouting and the later stages' changes.
set limit 3.0
set target [expr {$limit - 0.05}]
set dir $::env(ECO_DIR)
set log [open $dir/clock_eco.log w]
proc note {text} {
    puts $text
    puts $::log $text
}

# latest arrival in ns of clk_core at a pin, counted from the clk_core port
proc core_arrival {pin} {
    set best ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop\)} [$path tag]]} {
            set time [expr {1e9 * [$path arrival]}]
            if {$best eq "" || $time > $best} {
                set best $time
            }
        }
    }
    $paths finish
    return $best
}

proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    return [get_pins -of_objects $net -filter "direction == output"]
}

# clk_core's sinks as the own clock report takes them: register and latch clock pins and the SRAMs'
# clock pins, without the dividers' clock registers, which sit on the early tap by design
eco_step "clock arrivals"
sta::worst_slack_cmd max
set dividers {}
foreach clock {clk_half clk_qtr} {
    foreach pin [get_fanin -to [get_property [get_clocks $clock] sources] -flat -startpoints_only] {
        dict set dividers [get_full_name $pin] 1
    }
}
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
            lappend sinks $pin
        }
    }
}
set arrivals [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $dividers $name]} {
        continue
    }
    set time [core_arrival $pin]
    if {$time ne ""} {
        dict set arrivals $name $time
    }
}
if {[dict size $arrivals] == 0} {
    error "clock ECO: no clk_core sink has an arrival"
}
set domain_min [tcl::mathfunc::min {*}[dict values $arrivals]]
set domain_max [tcl::mathfunc::max {*}[dict values $arrivals]]
note [format "clk_core: %d sinks, earliest %.3f ns, latest %.3f ns, target %.3f ns" \
    [dict size $arrivals] $domain_min $domain_max $target]

# each root gate's branch and the balancing cells that feed its clock pin, nearest first; a cell
# qualifies only if it is a buffer or delay cell of the tree's balancing that drives the next alone
set removals {}
set gates [lsearch -all -inline -glob [lmap cell [get_cells -hierarchical * -filter "ref_name =~ sg13g2_*lgcp*"] {get_full_name $cell}] \
    u_clock_reset/g_core_gate*]
if {[llength $gates] == 0} {
    error "clock ECO: no root gate of clk_core found"
}
foreach name $gates {
    set times {}
    foreach pin [get_fanout -from [get_pins $name/GCLK] -flat -endpoints_only] {
        set pin_name [get_full_name $pin]
        if {[dict exists $arrivals $pin_name]} {
            lappend times [dict get $arrivals $pin_name]
        }
    }
    if {[llength $times] == 0} {
        error "clock ECO: $name reaches no clk_core sink"
    }
    set late [tcl::mathfunc::max {*}$times]
    set early [tcl::mathfunc::min {*}$times]
    set text [format "%s: %d sinks, %.3f to %.3f ns" $name [llength $times] $early $late]
    if {$late <= $target} {
        note "$text, within the target"
        continue
    }
    set pin [get_pins $name/CLK]
    set gain 0.0
    while {$late - $gain > $target} {
        set driver [driver_of $pin]
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
        if {![string match *clock_balance_* $cell_name] || [llength $input] != 1 || [llength $loads] != 1} {
            break
        }
        set delay [expr {[core_arrival $driver] - [core_arrival $input]}]
        if {$early - $gain - $delay < $domain_min} {
            note [format "%s: %s (%.3f ns) not taken out, the branch would start before the domain's earliest sink" \
                $text $cell_name $delay]
            break
        }
        set gain [expr {$gain + $delay}]
        lappend removals $cell_name
        note [format "%s: take out %s, %s, %.3f ns" $text $cell_name [get_property $cell ref_name] $delay]
        set pin $input
    }
    note [format "%s: expected %.3f to %.3f ns" $text [expr {$early - $gain}] [expr {$late - $gain}]]
}

set changed {}
if {[llength $removals] > 0} {
    eco_step "take out [llength $removals] balancing cells"
    remove_fillers
    global_route -start_incremental
    set block [ord::get_db_block]
    foreach cell_name $removals {
        set cell [get_cells $cell_name]
        set inst [sta::sta_to_db_inst $cell]
        set input_net [[$inst findITerm [get_property [get_pins -of_objects $cell -filter "direction == input"] lib_pin_name]] getNet]
        set output_net [[$inst findITerm [get_property [get_pins -of_objects $cell -filter "direction == output"] lib_pin_name]] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $inst
        if {[$output_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$output_net getWire]
        }
        odb::dbNet_destroy $output_net
        lappend changed [$input_net getName]
    }
    unroute $changed
    global_route -end_incremental
    refill
    eco_step "detailed route"
    detailed_route -output_drc $dir/drc.rpt -verbose 1
    check_placement -verbose
}

require_wires "clock ECO"

write_db $dir/clock_eco.odb
note "cells taken out [llength $removals], nets routed again [llength $changed]"
close $log
