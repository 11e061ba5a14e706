source flow/corners.tcl
source flow/slack_log.tcl
source flow/clock_root.tcl
source flow/clock_balance.tcl
source flow/clock_trunk.tcl
read_db $::env(BUILD)/place/place.odb
read_sdc constraints/tetbury_ce.func.sdc
source flow/session.tcl
set block [ord::get_db_block]
set balance_log [open $::env(BUILD)/cts/balance.log w]

# clock hub objects on the clk_core port net
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set hub_x [microns [$port_box xCenter]]
set hub_y [expr {[microns [$port_box yMax]] + 10.0}]
set root_gates {}
set mux_pins {}
set ungated {}
foreach iterm [$port_net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
        lappend root_gates [$iterm getInst]
    } elseif {[string match sg13g2_mux2_* $master]} {
        lappend mux_pins $iterm
    } else {
        lappend ungated $iterm
    }
}

# The divider's clock registers and the bypass multiplexers' clk_core inputs share a buffer at the
# pin, the early tap, so that the divided trees start at the same time in func and in shift.
set divider_pins {}
foreach mux {u_clock_reset/u_half_mux u_clock_reset/u_qtr_mux} {
    set flop [[[[$block findInst $mux] findITerm A0] getNet] getFirstOutput]
    while {![regexp {^sg13g2_s?dfrbpq_1$} [[[$flop getInst] getMaster] getName]]} {
        set flop [[[[$flop getInst] findITerm A] getNet] getFirstOutput]
    }
    lappend divider_pins [[$flop getInst] findITerm CLK]
}
set ungated [lmap iterm $ungated {if {$iterm in $divider_pins} continue else {set iterm}}]
set early_net [place_buffer sg13g2_buf_8 clk_core_early $port_net $hub_x $hub_y]
move_loads [concat $divider_pins $mux_pins] $early_net

# Each bypass multiplexer carries a divided clock's definition and drives one strong buffer beside it,
# so that the tree's net repair has no reason to clone it; a clone would carry no clock.
set divided_nets {}
foreach mux {u_half_mux u_qtr_mux} {
    set inst [$block findInst u_clock_reset/$mux]
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    lassign [iterm_point [$inst findITerm X]] x y
    set root [place_buffer sg13g2_buf_8 ${mux}_root $net $x $y]
    move_loads $loads $root
    lappend divided_nets [$root getName]
}

# Repeaters stand at most the pitch apart on the trunk, and its paths run north through the south gap
# to below the centre macros' halo, then along the band and north or south.
set pitch 600.0
set centre_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_(cir|dec).u_macro$} [$inst getName]]} {
        set centre_bottom [tcl::mathfunc::min $centre_bottom [microns [[$inst getBBox] yMin]]]
    }
}
set band_y [expr {$centre_bottom - 60.0}]
proc trunk_corners {x0 y0 x1 y1} {
    return [list $x0 $y0 $x0 $::band_y $x1 $::band_y $x1 $y1]
}

# Every clock gate at the root of a unit, a macro group or a divided or clk_sys branch moves to the
# centre of its sinks and drives one strong buffer beside it, so that no gate drives a long wire. A
# gate whose loads include further clock gates gets separate buffers for those and for its registers,
# so that the gated branch can be balanced against the direct one.
proc gate_sinks {gate} {
    set net [[$gate findITerm GCLK] getNet]
    return [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
}

set branch_nets {}
set index 0
set divided_gates {}
foreach net [concat [lmap name $divided_nets {$block findNet $name}] [list [[$block findBTerm clk_sys] getNet]]] {
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend divided_gates [$iterm getInst]
        }
    }
}
# A divided or clk_sys root that drives a clock gate as well as registers gets separate buffers for
# the two, so that the gated branch can be balanced against the direct one.
set tree_roots {}
foreach net [concat [lmap name $divided_nets {$block findNet $name}] [list [[$block findBTerm clk_sys] getNet]]] {
    set gates {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        } elseif {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    if {[llength $gates] == 0 || [llength $registers] == 0} {
        lappend tree_roots [$net getName]
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set point [list [microns [$box xCenter]] [expr {[microns [$box yMax]] + 10.0}]]
    } else {
        set point [iterm_point $driver]
    }
    set name [string map {_root_net {} / _} [$net getName]]
    set gated [place_buffer sg13g2_buf_16 ${name}_gated $net {*}$point]
    set direct [place_buffer sg13g2_buf_16 ${name}_direct $net {*}$point]
    move_loads $gates $gated
    move_loads $registers $direct
    lappend tree_roots [$direct getName]
}

foreach gate [concat $root_gates $divided_gates] {
    set name clock_gate_[incr index]
    set sinks [gate_sinks $gate]
    lassign [centre_of [leaf_iterms [[$gate findITerm GCLK] getNet]]] x y
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
    set gates {}
    set registers {}
    foreach iterm $sinks {
        if {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    if {$gate in $divided_gates} {
        set clock_pin [$gate findITerm CLK]
        lassign [iterm_point [[$clock_pin getNet] getFirstOutput]] x0 y0
        set corners [trunk_corners $x0 $y0 $x $y]
        set stages [expr {int([path_length $corners] / $pitch)}]
        if {$stages > 0} {
            set feed [repeater_chain ${name}_feed [$clock_pin getNet] $corners $stages]
            $clock_pin disconnect
            $clock_pin connect $feed
        }
    }
    set output [[$gate findITerm GCLK] getNet]
    if {[llength $gates] == 0} {
        set drive [place_buffer sg13g2_buf_16 ${name}_drive $output $x $y]
        move_loads $sinks $drive
        lappend branch_nets [$drive getName]
        puts $balance_log [format "  %s %s, %d sinks at %.0f %.0f um" $name [$gate getName] [llength $sinks] $x $y]
        continue
    }
    set gated [place_buffer sg13g2_buf_16 ${name}_gated $output $x $y]
    set direct [place_buffer sg13g2_buf_16 ${name}_direct $output $x $y]
    move_loads $gates $gated
    move_loads $registers $direct
    lappend branch_nets [$gated getName] [$direct getName]
    puts $balance_log [format "  %s %s, %d gates and %d registers at %.0f %.0f um" $name [$gate getName] \
        [llength $gates] [llength $registers] $x $y]
}

# The transform engine's own register-bank gates drive one buffer beside them and a tree by place.
set local_gates 0
set local_clocks {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && $inst ni $root_gates && $inst ni $divided_gates} {
        lappend local_clocks [$inst findITerm CLK]
        set name local_gate_[incr local_gates]
        set loads [gate_sinks $inst]
        lassign [iterm_point [$inst findITerm GCLK]] x y
        set drive [place_buffer sg13g2_buf_8 ${name}_drive [[$inst findITerm GCLK] getNet] $x $y]
        move_loads $loads $drive
        fanout_tree $drive 8 {sg13g2_buf_8 sg13g2_buf_16} $name
    }
}
puts $balance_log "  $local_gates local gates with subtrees of their own"

# the core's ungated registers by place, a tap for each group of at most 100
set taps {}
foreach gate $root_gates {
    lappend taps [list [$gate findITerm CLK] {*}[iterm_point [$gate findITerm CLK]]]
}
set group 0
foreach part [nearby_groups [lmap iterm $ungated {get_pins [$iterm getName]}] 100] {
    set iterms [lmap pin $part {sta::sta_to_db_pin $pin}]
    lassign [centre_of $iterms] x y
    set name clock_ungated_[incr group]
    set head [place_buffer sg13g2_buf_16 $name $port_net $x $y]
    move_loads $iterms $head
    lappend branch_nets [$head getName]
    lappend taps [list [[$block findInst $name] findITerm A] $x $y]
    puts $balance_log [format "  %s, %d registers at %.0f %.0f um" $name [llength $iterms] $x $y]
}

# Trunk: a chain of repeaters from the pin to each tap. The taps are balanced afterwards by delay
# cells, so the chain to the deepest subtree (the transform engine) is as short as it can be.
set sorted [lsort -real -index 1 $taps]
set roots [expr {int(ceil([llength $sorted] / 8.0))}]
set branch 0
for {set root 0} {$root < $roots} {incr root} {
    set root_net [place_buffer sg13g2_buf_16 clk_core_root_$root $port_net $hub_x $hub_y]
    foreach tap [lrange $sorted [expr {$root * 8}] [expr {$root * 8 + 7}]] {
        lassign $tap pin x y
        set corners [trunk_corners $hub_x $hub_y $x $y]
        set stages [expr {max(1, int(ceil([path_length $corners] / $pitch)))}]
        set tap_net [repeater_chain clock_branch_[incr branch] $root_net $corners $stages]
        $pin disconnect
        $pin connect $tap_net
        puts $balance_log [format "  branch %d to %s, %.0f um, %d repeaters" $branch [$pin getName] \
            [path_length $corners] $stages]
    }
}

# test enable of every clock gate, by place
set clock_gates [lmap inst [$block getInsts] {if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {set inst} else continue}]
puts $balance_log "  test enable tree of [test_enable_tree $clock_gates] levels"

# Trees below the taps and the gates' buffers, by place, eight loads a level.
puts $balance_log "  leaf trees on [llength [concat $branch_nets $tree_roots]] nets"
foreach name [concat $branch_nets $tree_roots] {
    set net [$block findNet $name]
    puts $balance_log "  $name: [fanout_tree $net 8 {sg13g2_buf_8 sg13g2_buf_16} leaf_[string map {_net {}} $name]] levels"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_arrivals $balance_log "leaf trees built"
write_db $::env(BUILD)/cts/leaves.odb

# Inside each tree, the subtrees below its second level (its first, in a tree of two levels) are
# balanced to its latest one; the wire from a buffer to its loads differs from group to group. The
# engine's local gates come first, inside each and then against each other, since their trees are
# the leaves of the engine's gated branch.
proc subtree_heads {names} {
    set trees {}
    foreach name $names {
        set levels $::tree_levels($name)
        if {[llength $levels] < 2} {
            continue
        }
        set level [expr {[llength $levels] >= 3 ? 2 : 1}]
        set heads [lmap inst [lindex $levels [expr {$level - 1}]] {$inst findITerm A}]
        if {[llength $heads] > 1} {
            lappend trees $heads
        }
    }
    return $trees
}
set local_trees [lsort [array names ::tree_levels local_gate_*]]
set other_trees [lmap name [lsort [array names ::tree_levels]] {
    if {$name in $local_trees || $name eq "test_enable"} continue else {set name}
}]
balance_groups $balance_log [subtree_heads $local_trees] 0.06
balance_heads $balance_log $local_clocks 0.06
balance_groups $balance_log [subtree_heads $other_trees] 0.06
report_arrivals $balance_log "subtrees balanced"

# balance at the taps: each gate's gated and direct branches first, then the taps
foreach inst [$block getInsts] {
    if {[string match *_gated [$inst getName]]} {
        set direct [$block findInst [string map {_gated _direct} [$inst getName]]]
        balance_heads $balance_log [list [$inst findITerm A] [$direct findITerm A]] 0.06
    }
}
set tap_heads [lmap tap $taps {lindex $tap 0}]
balance_heads $balance_log $tap_heads 0.06
report_arrivals $balance_log "taps balanced"

# divided trees landed on the core tree's arrival
land_divided_trees $balance_log
close $balance_log
detailed_placement

# The port budgets count from the tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc constraints/tetbury_ce.func.sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
write_db $::env(BUILD)/cts/tree.odb
