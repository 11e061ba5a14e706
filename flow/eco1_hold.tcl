source flow/eco_cells.tcl
foreach lef $::env(ECO1_LEFS) {
    read_lef $lef
}
# The held routing runs in a session read from the DEF: from the database, the router stops when it
# writes back the access points of pins on held nets.
read_def $::env(ECO1_DIR)/patched.def
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
source flow/supplies.tcl
set dir $::env(ECO1_DIR)
set block [ord::get_db_block]

# The router moves neighbours of the nets that it routes, clock nets among them, even with their wires
# marked FIXED. Every other routed net is therefore made special for the routing, with its wire's
# shapes copied as special boxes, which the router takes as obstructions; its wire stays and is used
# again once the boxes are gone.
eco_step "hold"
set file [open $dir/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
set boxes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $wire eq "NULL"
        || [$net getName] in $changed} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin [$via getBBox]
                set x [expr {[$box xMin] - [$origin xMin]}]
                set y [expr {[$box yMin] - [$origin yMin]}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr boxes
        }
    }
    $net setSpecial
    lappend held $net
}
puts "ECO 1: [llength $held] nets held as $boxes special boxes, [llength $changed] nets to route"

eco_step "route"
global_route -congestion_report_file $dir/congestion_held.rpt
detailed_route -output_drc $dir/drc_held.rpt -verbose 1

foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $dir/held.def
set log [open $dir/hold.log w]
puts $log "nets held [llength $held]"
puts $log "special boxes $boxes"
close $log
