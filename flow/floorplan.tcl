source flow/corners.tcl
read_db $::env(BUILD)/synth/1_synth.odb
set block [ord::get_db_block]

# tie cells, one for each load, ahead of buffer removal
set library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout $library/sg13g2_tielo/L_LO
repair_tie_fanout $library/sg13g2_tiehi/L_HI

if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# synthesized areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was frozen at RTL freeze, from the netlist of run final-6: the core held the cells and
# macros at 52% in a 1.4:1 rectangle, and the die adds 20 um a side, rounded to the site and row grid.
# A later netlist moves the utilization, not the outline.
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set core_width 3368.64
set core_height 2407.86
set x0 20.16
set y0 22.68
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]] \
    -core_area [list $x0 $y0 $x1 $y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# macro ring, every pin edge facing the middle
proc macro_named {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name?u_macro" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro instance under $name"
}

proc place_at {name x y orientation} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set inst [macro_named $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round(double([ord::microns_to_dbu $x]) / $grid) * $grid}] \
        [expr {round(double([ord::microns_to_dbu $y]) / $grid) * $grid}]
    $inst setPlacementStatus LOCKED
}

set halo 40.0
set master [[macro_named u_fb0] getMaster]
set length [ord::dbu_to_microns [$master getWidth]]
set depth [ord::dbu_to_microns [$master getHeight]]

# The free width of each row is split 170:280:170 between the channels beside the columns, which
# take the pins at the column macros' ends, and the south gap.
set free [expr {$core_width - 2 * $depth - 2 * $length}]
set channel [expr {$free * 170.0 / 620.0}]
set west_row [expr {$x0 + $depth + $channel}]
set east_row [expr {$x1 - $depth - $channel - $length}]

place_at u_fb0 $x0 [expr {$y1 - $length}] R90
place_at u_fb1 $x0 $y0 R90
place_at u_ch0 [expr {$x1 - $depth}] [expr {$y1 - $length}] R270
place_at u_ch1 [expr {$x1 - $depth}] $y0 R270
place_at u_fb2 $west_row [expr {$y1 - $depth}] R0
place_at u_ws0 $east_row [expr {$y1 - $depth}] R0
place_at u_fb3 $west_row $y0 MX
place_at u_ws1 $east_row $y0 MX

# u_cir faces the convolver to its west and u_dec the equalizer to its east
set middle_x [expr {($x0 + $x1) / 2}]
set middle_y [expr {($y0 + $y1) / 2}]
set cir [[macro_named u_cir] getMaster]
set dec [[macro_named u_dec] getMaster]
set cir_depth [ord::dbu_to_microns [$cir getHeight]]
set cir_length [ord::dbu_to_microns [$cir getWidth]]
set dec_length [ord::dbu_to_microns [$dec getWidth]]
place_at u_cir [expr {$middle_x - $halo - $cir_depth}] [expr {$middle_y - $cir_length / 2}] R270
place_at u_dec [expr {$middle_x + $halo}] [expr {$middle_y - $dec_length / 2}] R90

cut_rows -halo_width_x $halo -halo_width_y $halo

# pins by interface, in the gaps of the ring
proc edge_of {name side} {
    set box [[macro_named $name] getBBox]
    return [ord::dbu_to_microns [$box $side]]
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

set west_gap [list [expr {[edge_of u_fb1 yMax] + $halo}] [expr {[edge_of u_fb0 yMin] - $halo}]]
set east_gap [list [expr {[edge_of u_ch1 yMax] + $halo}] [expr {[edge_of u_ch0 yMin] - $halo}]]
set south_gap [list [expr {[edge_of u_fb3 xMax] + $halo}] [expr {[edge_of u_ws1 xMin] - $halo}]]
set_io_pin_constraint -pin_names [port_names syn_*] -region left:[join $west_gap -]
set_io_pin_constraint -pin_names [port_names dmp_*] -region right:[join $east_gap -]
set south_ports [port_names {reg_* clk_* rst_* div_sync test_mode scan_*}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[join $south_gap -]
place_pins -hor_layers Metal3 -ver_layers Metal2

write_db $::env(BUILD)/floorplan/floorplan.odb

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set log [open $::env(BUILD)/floorplan/sizes.log w]
puts $log [format "standard cells        %10.0f um2" $cell_area]
puts $log [format "macros                %10.0f um2" $macro_area]
puts $log [format "core                  %10.2f x %.2f um" $core_width $core_height]
puts $log [format "die                   %10.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $log [format "utilization           %10.1f %% (52.0 %% at the freeze)" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $log [format "macro halo            %10.1f um" $halo]
puts $log [format "column channel        %10.1f um" [expr {$west_row - $x0 - $depth}]]
puts $log [format "west gap              %10.1f um" [expr {[edge_of u_fb0 yMin] - [edge_of u_fb1 yMax]}]]
puts $log [format "east gap              %10.1f um" [expr {[edge_of u_ch0 yMin] - [edge_of u_ch1 yMax]}]]
puts $log [format "south gap             %10.1f um" [expr {[edge_of u_ws1 xMin] - [edge_of u_fb3 xMax]}]]
puts $log [format "middle band           %10.1f x %.1f um" \
    [expr {[edge_of u_ch0 xMin] - [edge_of u_fb0 xMax] - 2 * $halo}] \
    [expr {[edge_of u_fb2 yMin] - [edge_of u_fb3 yMax] - 2 * $halo}]]
close $log
