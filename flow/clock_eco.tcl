# Clock ECO on the first ECO round's routed database, before the second round repairs setup and hold
# on its result. The insertion delay of clk_core is limited to 3.0 ns at the slow corner, and its skew
# to 0.5 ns. The tree is built and balanced on estimated wires, and the routed wires are slower than
# that estimate where a net is long. The stage runs in passes, each on its input's own extraction at
# the slow corner (CORNERS = slow), and each pass routes again only the nets that it changed:
#
# - Long clock nets. A buffer of clk_core's tree whose wire to one of its loads takes more than 0.15 ns,
#   with a sink later than the target below it, drives, in place of those loads, one sg13g2_buf_16 for
#   each load, placed beside it. Each load then
#   hangs on a wire of its own, which carries only that load's capacitance. On final-21 the ungated
#   branch of the transform engine's gate had one buffer driving its eight leaf-group heads over 4.9 mm
#   of Metal4 (0.88 pF): the far heads got their edge 0.43 to 0.51 ns after the buffer, with about 1 ns
#   of slew, and took 0.455 ns themselves against about 0.35 ns in the west.
# - Balancing cells. The latest sink loses balancing cells on its own clock path, nearest the sink
#   first, as long as no sink below a cell comes earlier than the floor. A sink with no such cell is
#   passed over, and the next latest is taken, until no sink is later than the target. A removal saves
#   less than the cell's own delay, since the cell before it then drives a bigger input, so the next
#   pass repeats the step on its own extraction.
#
# In a pass that gives long nets their drivers, sinks below those nets keep their cells until the next
# pass, which sees their new arrivals. A pass that changes nothing writes its input unchanged and writes
# 0 into its changes file, and the Makefile then stops.
source flow/eco_cells.tcl
eco_session $::env(ECO_INPUT) func

# The limit less a margin for the second round's rerouting and the later stages' changes. The floor
# keeps clk_core's skew 0.05 ns inside its limit once the latest sink is at the target.
set limit 3.0
set target [expr {$limit - 0.05}]
set floor [expr {$target - 0.45}]
set long_wire 0.15
set feed_cell sg13g2_buf_16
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

# the input of a cell on which clk_core arrives, or none
proc clock_input {cell} {
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
        if {[core_arrival $candidate] ne ""} {
            set input $candidate
        }
    }
    return $input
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
        set sink_pin($name) $pin
    }
}
if {[dict size $arrivals] == 0} {
    error "clock ECO: no clk_core sink has an arrival"
}
set domain_min [tcl::mathfunc::min {*}[dict values $arrivals]]
set domain_max [tcl::mathfunc::max {*}[dict values $arrivals]]
note [format "pass %s: clk_core %d sinks, earliest %.3f ns, latest %.3f ns, target %.3f ns, floor %.3f ns" \
    $::env(CLOCK_ECO_PASS) [dict size $arrivals] $domain_min $domain_max $target $floor]

# a balancing cell: a buffer or delay cell of the tree's balancing with one input that drives one load
proc balancing {cell} {
    if {![string match *clock_balance_* [get_full_name $cell]]} {
        return 0
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $input] != 1 || [llength $output] != 1} {
        return 0
    }
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    return [expr {[llength $loads] == 1}]
}

# Each pin's clock path is walked up once, from the sinks towards the port. For each driver on it, the
# walk keeps the clock nets above it (nearest first), whether it is a balancing cell and its delay, and
# the net that it drives.
array set above_cells {}
array set above_nets {}
array set cell_delay {}
proc walk_up {pin} {
    set driver [driver_of $pin]
    if {[llength $driver] != 1} {
        return [list {} {}]
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![info exists ::above_cells($name)]} {
        set net [get_full_name [get_nets -of_objects $driver]]
        set input [clock_input $cell]
        if {$input eq ""} {
            set ::above_cells($name) {}
            set ::above_nets($name) [list $net]
        } else {
            lassign [walk_up $input] cells nets
            if {[balancing $cell]} {
                set ::cell_delay($name) [expr {[core_arrival $driver] - [core_arrival $input]}]
                set cells [concat [list $name] $cells]
            }
            set ::above_cells($name) $cells
            set ::above_nets($name) [concat [list $net] $nets]
        }
    }
    return [list $::above_cells($name) $::above_nets($name)]
}

eco_step "clock paths"
set paths [dict create]
array set below {}
array set below_net {}
dict for {name time} $arrivals {
    lassign [walk_up $sink_pin($name)] cells nets
    dict set paths $name $cells
    foreach cell $cells {
        lappend below($cell) $name
    }
    foreach net $nets {
        lappend below_net($net) $name
    }
}
note [format "%d balancing cells and %d clock nets on clk_core's sinks' paths" [array size below] \
    [array size below_net]]

# Long clock nets: a buffer's net whose wire to a load takes more than long_wire ns, above a sink later
# than the target. Clock gates and the port are left as they are.
eco_step "long clock nets"
set feeds {}
set fed_sinks [dict create]
foreach net_name [lsort [array names below_net]] {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match sg13g2_buf_* $master]} {
        continue
    }
    set driver_time [core_arrival $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set worst 0.0
    foreach load $loads {
        set time [core_arrival $load]
        if {$time ne "" && $time - $driver_time > $worst} {
            set worst [expr {$time - $driver_time}]
        }
    }
    if {$worst <= $long_wire || [llength $loads] < 2} {
        continue
    }
    set times [lmap sink $below_net($net_name) {dict get $arrivals $sink}]
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest <= $target} {
        continue
    }
    note [format "long net %s: %s drives %d loads, latest wire %.3f ns, %d sinks below from %.3f to %.3f ns" \
        $net_name $master [llength $loads] $worst [llength $times] [tcl::mathfunc::min {*}$times] $latest]
    lappend feeds [list $driver $loads]
    foreach sink $below_net($net_name) {
        dict set fed_sinks $sink 1
    }
}

# Balancing cells out, latest sink first, on sinks that no new driver changes in this pass.
eco_step "balancing cells"
set current [dict create]
dict for {name time} $arrivals {
    if {![dict exists $fed_sinks $name]} {
        dict set current $name $time
    }
}
set removals {}
set passed_over [dict create]
while {1} {
    set latest ""
    set latest_time ""
    dict for {name time} $current {
        if {![dict exists $passed_over $name] && ($latest_time eq "" || $time > $latest_time)} {
            set latest $name
            set latest_time $time
        }
    }
    if {$latest eq "" || $latest_time <= $target} {
        break
    }
    set taken ""
    foreach cell [dict get $paths $latest] {
        if {$cell in $removals} {
            continue
        }
        set delay $cell_delay($cell)
        set earliest [tcl::mathfunc::min {*}[lmap sink $below($cell) {
            if {[dict exists $current $sink]} {dict get $current $sink} else {dict get $arrivals $sink}
        }]]
        if {$earliest - $delay < $floor} {
            continue
        }
        set taken $cell
        break
    }
    if {$taken eq ""} {
        note [format "%s at %.3f ns: no balancing cell on its path can be taken out above the floor" \
            $latest $latest_time]
        dict set passed_over $latest 1
        continue
    }
    lappend removals $taken
    foreach sink $below($taken) {
        if {[dict exists $current $sink]} {
            dict set current $sink [expr {[dict get $current $sink] - $cell_delay($taken)}]
        }
    }
    note [format "take out %s (%.3f ns, %d sinks) for %s at %.3f ns" $taken $cell_delay($taken) \
        [llength $below($taken)] $latest $latest_time]
}
if {[dict size $current] > 0} {
    set times [dict values $current]
    note [format "expected after %d cells taken out, without the sinks below long nets: earliest %.3f ns, latest %.3f ns" \
        [llength $removals] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
note [format "%d long nets get a driver for each load, %d sinks below them" [llength $feeds] [dict size $fed_sinks]]

set changes [expr {[llength $feeds] + [llength $removals]}]
set changed {}
if {$changes > 0} {
    eco_step "edit the tree"
    remove_fillers
    global_route -start_incremental
    set held [hold_cells]
    set index 0
    foreach feed $feeds {
        lassign $feed driver loads
        set box [[sta::sta_to_db_pin $driver] getBBox]
        set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        foreach load $loads {
            set name clock_feed_$::env(CLOCK_ECO_PASS)_[incr index]
            insert_buffer -load_pins $load -buffer_cell $feed_cell -location $location \
                -buffer_name $name -net_name ${name}_net
            [[sta::sta_to_db_pin $load] getNet] setSigType CLOCK
        }
    }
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
    }
    set changed [place_changed_cells $held]
    unroute $changed
    global_route -end_incremental
    refill
    eco_step "detailed route"
    detailed_route -output_drc $dir/drc.rpt -verbose 1
    check_placement -verbose
}

require_wires "clock ECO"

write_db $dir/clock_eco.odb
note "pass $::env(CLOCK_ECO_PASS): [llength $feeds] long nets fed, [llength $removals] cells taken out, [llength $changed] nets routed again"
close $log
set file [open $dir/changes w]
puts $file $changes
close $file
