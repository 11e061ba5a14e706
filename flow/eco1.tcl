source flow/corners.tcl
source flow/eco_cells.tcl
read_db $::env(ECO1_INPUT)
source flow/session.tcl
set dir $::env(ECO1_DIR)
set block [ord::get_db_block]
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}

eco_step "patch"
global_route -start_incremental
set held [hold_cells]
source $dir/patch.tcl

# nets of removed cells, with any antenna diode that guarded them
set removed_diodes 0
foreach name $eco1_removed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            odb::dbInst_destroy [$iterm getInst]
            incr removed_diodes
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Each new cell replaces the run of abutting fill cells nearest the register that it feeds, within
# five rows and 60 um; the rest of the run's gap is filled again later. Every other cell stays where
# it is. A run under another net's Metal1 or Metal2 is taken only when no other is free, since the
# router can't reach the new pins there without moving that net, which then joins the changed nets.
eco_step "place"
set reach [ord::microns_to_dbu 60]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows {}
dict for {name register} $eco1_targets {
    set box [[$block findInst $register] getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - 6 * $row_height}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + 6 * $row_height}]]
}
set lower_layers {Metal1 Metal2}
set blockers {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layer [expr {$via eq "NULL" ? [[[$shape getVia] getBottomLayer] getName] : [[$via getBottomLayer] getName]}]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $lower_layers} {
                continue
            }
            set box [$shape getBox]
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
                    break
                }
            }
        }
    }
}
proc blocking_nets {blockers x0 y0 x1 y1} {
    set nets {}
    foreach blocker $blockers {
        lassign $blocker bx0 by0 bx1 by1 net
        if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1 && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}
set moved_nets {}
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}
set fill_removed 0
set placed {}
dict for {name register} $eco1_targets {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set target_x [[[$block findInst $register] getBBox] xMin]
    set target_y [[[$block findInst $register] getBBox] yMin]
    set best {}
    dict for {y cells} $fill_rows {
        if {abs($y - $target_y) > 5 * $row_height} {
            continue
        }
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $cells $first] start
            set end $start
            set run {}
            for {set index $first} {$index < $count && $end - $start < $width} {incr index} {
                lassign [lindex $cells $index] x cell_width fill
                if {$x != $end} {
                    break
                }
                lappend run $fill
                set end [expr {$x + $cell_width}]
            }
            if {$end - $start >= $width && abs($start - $target_x) <= $reach} {
                set cost [expr {abs($start - $target_x) + abs($y - $target_y)}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set nets [blocking_nets $blockers [expr {$start - 200}] $y [expr {$start + $width + 200}] \
                        [expr {$y + $row_height}]]
                    if {[llength $nets] > 0} {
                        set cost [expr {$cost + 1000000000}]
                    }
                    if {$best eq {} || $cost < [lindex $best 0]} {
                        set best [list $cost $start $y $run $nets]
                    }
                }
            }
        }
    }
    if {$best eq {}} {
        error "ECO 1: no free run of fill for $name within five rows and 60 um of $register"
    }
    lassign $best cost x y run nets
    lappend moved_nets {*}$nets
    set orient [[lindex $run 0] getOrient]
    set cells {}
    foreach entry [dict get $fill_rows $y] {
        if {[lindex $entry 2] ni $run} {
            lappend cells $entry
        }
    }
    dict set fill_rows $y $cells
    foreach fill $run {
        odb::dbInst_destroy $fill
        incr fill_removed
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed [list $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient $register]
}
set changed [lsort -unique [concat [place_changed_cells $held] $moved_nets]]
foreach entry $placed {
    set inst [$block findInst [lindex $entry 0]]
    lassign [$inst getLocation] x y
    if {[ord::dbu_to_microns $x] != [lindex $entry 2] || [ord::dbu_to_microns $y] != [lindex $entry 3]} {
        error "ECO 1: legalization moved [lindex $entry 0]"
    }
}

eco_step "route"
unroute $changed
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
filler_placement -prefix eco1_fill_ $fill_masters
source flow/supplies.tcl
set fill_placed 0
foreach inst [$block getInsts] {
    if {[string match eco1_fill_* [$inst getName]]} {
        incr fill_placed
    }
}

# the database with the changed nets unrouted, the start of the held routing if it is needed
set out [open $dir/changed_nets.txt w]
puts $out [join [lsort $changed] \n]
close $out
write_db $dir/patched.odb
write_def $dir/patched.def

# The flow's own incremental routing, kept to measure what it does to other nets; the held routing
# does not need it.
if {$::env(ECO1_PLAIN)} {
    eco_step "detailed route"
    detailed_route -output_drc $dir/drc.rpt -verbose 1
    routed_checks "ECO 1" $dir/antenna_plain.rpt
    write_def $dir/routed.def
}

set log [open $dir/place.log w]
foreach entry $placed {
    puts $log [format "%-10s %-16s %10.2f %10.2f %-3s %s" {*}$entry]
}
puts $log "fill removed $fill_removed"
puts $log "fill placed $fill_placed"
puts $log "diodes removed $removed_diodes"
puts $log "nets changed [llength $changed]"
puts $log "nets moved for pin access [llength [lsort -unique $moved_nets]]"
close $log
