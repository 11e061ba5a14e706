proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# a placed cell whose A pin joins the input net and whose X pin drives a new net of the same name
proc place_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [new_clock_net ${name}_net]
    [$inst findITerm X] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# clock sinks below a net, through buffers, delay cells and clock gates
proc leaf_iterms {net} {
    set leaves {}
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            lappend leaves {*}[leaf_iterms [[$inst findITerm GCLK] getNet]]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend leaves {*}[leaf_iterms [[$inst findITerm X] getNet]]
        } elseif {![string match sg13g2_mux2_* $master]} {
            lappend leaves $iterm
        }
    }
    return $leaves
}

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [iterm_point $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# points at equal steps along a path of straight segments between the given corners
proc path_points {corners stages} {
    set segments {}
    set length 0.0
    for {set index 2} {$index < [llength $corners]} {incr index 2} {
        lassign [lrange $corners [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
        set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend segments [list $x0 $y0 $x1 $y1 $span]
        set length [expr {$length + $span}]
    }
    set points {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        foreach segment $segments {
            lassign $segment x0 y0 x1 y1 span
            if {$along <= $span || $segment eq [lindex $segments end]} {
                set fraction [expr {$span > 0 ? min(1.0, $along / $span) : 1.0}]
                lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
                break
            }
            set along [expr {$along - $span}]
        }
    }
    return $points
}

proc path_length {corners} {
    set length 0.0
    for {set index 2} {$index < [llength $corners]} {incr index 2} {
        lassign [lrange $corners [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# a chain of repeaters along a path to a tap, returning the net at the tap
proc repeater_chain {name input corners stages} {
    set net $input
    set index 0
    foreach point [path_points $corners $stages] {
        set net [place_buffer sg13g2_buf_16 ${name}_[incr index] $net {*}$point]
    }
    return $net
}

# Loads over the limit are split by place into groups behind a buffer each, level by level,
# until the net's own driver has at most limit loads. The first level takes the first cell and
# every later level the second. A macro's clock pin has a buffer of its own beside it, since a
# slow edge there lengthens the macro's access. Every sink of the net is the same number of levels
# down. A group spans at most 200 um at the first level and three times as much at each further
# one. The buffers of each level are kept in ::tree_levels under the name.
proc fanout_tree {net limit masters name} {
    set level 0
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set ::tree_levels($name) {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [$iterm getName]]
            }
        }
        if {[llength $loads] <= $limit} {
            return $level
        }
        set master [lindex $masters [expr {$level == 0 ? 0 : [llength $masters] - 1}]]
        set span [expr {200.0 * 3 ** $level}]
        set parts {}
        set registers {}
        foreach pin $loads {
            if {$level == 0 && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                lappend parts [list $pin]
            } else {
                lappend registers $pin
            }
        }
        incr level
        set group 0
        set buffers {}
        foreach part [concat $parts [nearby_groups $registers $limit $span]] {
            set buffer ${name}_${level}_[incr group]
            insert_buffer -load_pins $part -buffer_cell $master -location [pin_centre $part] \
                -buffer_name $buffer -net_name ${buffer}_net
            set load_net [[sta::sta_to_db_pin [lindex $part 0]] getNet]
            if {$clock} {
                $load_net setSigType CLOCK
            }
            lappend buffers [[$load_net getFirstOutput] getInst]
        }
        lappend ::tree_levels($name) $buffers
    }
}

# buffers below a net whose outputs no longer drive anything
proc prune_buffers {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        prune_buffers $output
        if {[llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}

# The test enable's buffers from placement are taken out, since the gates have moved, and the
# net gets a tree by the gates' new places.
proc test_enable_tree {gates} {
    set pins [lmap gate $gates {$gate findITerm SCE}]
    set net [[lindex $pins 0] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    move_loads $pins $net
    prune_buffers $net
    return [fanout_tree $net 8 sg13g2_buf_4 test_enable]
}
