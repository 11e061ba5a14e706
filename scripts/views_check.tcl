set role $::env(VIEWS_CHECK)
set corner $::env(VIEWS_CORNER)
set views $::env(BUILD)/views
set rows [open $::env(VIEWS_ROWS) w]
set failures {}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set port_groups {
    syn_inputs   syn_*                  input
    dmp_ready    dmp_ready              input
    dmp_outputs  dmp_*                  output
    div_sync     div_sync               input
    reg_inputs   reg_*                  input
    reg_outputs  reg_*                  output
    scan_inputs  scan_in*               input
    scan_outputs scan_out*              output
    resets       {rst_core_n rst_sys_n} input
}

# worst setup and hold slack of each port group, or none; in the harness, of the block's paths alone
proc write_port_slacks {{instance ""}} {
    foreach {group pattern direction} $::port_groups {
        set ports [get_ports $pattern -filter "direction == $direction"]
        set key [expr {$direction eq "input" ? "-from" : "-to"}]
        set through {}
        if {$instance ne ""} {
            set pins [get_pins [lmap name $pattern {string cat $instance / $name}] -filter "direction == $direction"]
            set through [list -through $pins]
        }
        foreach side {max min} {
            set worst none
            foreach path_end [find_timing_paths $key $ports {*}$through -path_delay $side -group_path_count 1] {
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts $::rows "slack $group [expr {$side eq "max" ? "setup" : "hold"}] $worst"
        }
    }
}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# the latency view's arrivals by clock, which the Liberty's cell comment must repeat
proc latency_targets {view liberty} {
    set targets {}
    set file [open $view]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(\S+) (\S+) ([-0-9.]+)$} $line -> clock port time]} {
            fail "[file tail $view]: unparsed line '$line'"
            continue
        }
        dict set targets $clock $time
    }
    close $file
    set file [open $liberty]
    set text [read $file]
    close $file
    if {![regexp {comment : "mean clock arrival at the registers in ns: ([^"]*)"} $text -> stated]} {
        fail "[file tail $liberty] states no mean clock arrival"
    }
    foreach clock {clk_core clk_half clk_qtr clk_sys} {
        if {![dict exists $targets $clock]} {
            fail "[file tail $view] gives no arrival for $clock"
            dict set targets $clock 0.0
        } elseif {[info exists stated] && ![regexp "(^|, )$clock [dict get $targets $clock] from " $stated]} {
            fail "[file tail $liberty] states another arrival for $clock than [file tail $view]"
        }
    }
    return $targets
}

# a clock's rising arrival at a pin, midway between early and late, as the port budgets take it
proc clock_arrival {pin clock} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $times $clock]} {
        fail "$clock does not reach $pin"
        return 0.0
    }
    return [sta::time_sta_ui [lindex [dict get $times $clock] 1]]
}

switch $role {
    nominal {
        # the final database's extraction at the nominal rules, against which each view's SPEF is judged
        source flow/views_database.tcl
        if {!$routed} {
            fail "no final database, so no extraction to judge the SPEF against"
        } else {
            foreach library $::env(TYP_LIB_FILES) {
                read_liberty $library
            }
            source $platform/setRC.tcl
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules
            write_spef $::env(VIEWS_NOMINAL)
            puts $rows "nominal $::env(VIEWS_NOMINAL)"
        }
    }

    flat {
        # the block itself, from its database with its parasitics and the functional constraints
        source flow/views_database.tcl
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty $library
        }
        if {$routed} {
            read_spef $final/final_$corner.spef
        } else {
            source $platform/setRC.tcl
            estimate_parasitics -placement
        }
        set ::clock_tree_built $routed
        read_sdc constraints/tetbury_ce.func.sdc
        write_port_slacks
    }

    harness - boundary {
        # the abstract and the corner's Liberty in the harness
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        read_lef $views/tetbury_ce.lef
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            if {![string match *RM_IHPSG13* $library]} {
                read_liberty $library
            }
        }
        set liberty $views/tetbury_ce_$corner.lib
        read_liberty $liberty
        read_verilog scripts/views_harness.v
        link_design views_harness

        # abstract: outline, pins on their layers, obstructions from Metal1 to TopMetal1 and none above
        set master [[ord::get_db] findMaster tetbury_ce]
        set width [$master getWidth]
        set height [$master getHeight]
        puts $rows [format "outline %.3f %.3f" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
        set signal_pins {}
        set supply_pins {}
        foreach mterm [$master getMTerms] {
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
            set layers [lsort -unique $layers]
            if {[$mterm getSigType] in {POWER GROUND}} {
                puts $rows "supply_pin [$mterm getName] $layers"
                lappend supply_pins [$mterm getName]
                if {$layers ne "TopMetal1"} {
                    fail "supply pin [$mterm getName] on $layers, not TopMetal1 alone"
                }
            } else {
                lappend signal_pins [$mterm getName]
                if {![llength $layers] || [llength [lsearch -all -inline -not -regexp $layers {^Metal[23]$}]]} {
                    fail "signal pin [$mterm getName] on {$layers}, not Metal2 or Metal3"
                }
            }
        }
        foreach type {POWER GROUND} {
            if {![llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getSigType}] $type]]} {
                fail "the abstract has no [string tolower $type] pin"
            }
        }
        set covered {}
        foreach box [$master getObstructions] {
            set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
            puts $rows [format "obstruction %s %.3f %.3f %.3f %.3f" $layer {*}[lmap value \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
            if {[string match TopMetal2* $layer] || [string match TopVia2* $layer]} {
                fail "obstruction on $layer"
            }
            if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
                lappend covered $layer
            }
        }
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            if {$layer ni $covered} {
                fail "$layer is not obstructed over the whole outline"
            }
        }

        # the Liberty's ports against the abstract's pins
        set lib_pins {}
        foreach port [get_lib_pins [file rootname [file tail $liberty]]/tetbury_ce/*] {
            set name [get_name $port]
            if {![llength [lsearch -all -glob $signal_pins "$name\\\[*"]]} {
                lappend lib_pins $name
            }
        }
        set missing [lmap pin $signal_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
        set extra [lmap pin $lib_pins {expr {$pin in $signal_pins ? [continue] : $pin}}]
        if {[llength $missing] || [llength $extra]} {
            fail "Liberty and abstract pins differ: {$missing} only in the LEF, {$extra} only in the Liberty"
        }
        set file [open $liberty]
        set pg_pins [lmap {group name} [regexp -all -inline {pg_pin\("([^"]+)"\)} [read $file]] {set name}]
        close $file
        if {[lsort $pg_pins] ne [lsort $supply_pins]} {
            fail "Liberty supply pins {$pg_pins} differ from the abstract's {$supply_pins}"
        }

        if {$role eq "harness"} {
            read_sdc scripts/views_harness.sdc

            # The chip tree delivers each clock at the block's mean arrival for its domain, counted
            # from the block's clock pin: clk_core and clk_sys at the chip's own registers, and the
            # divided clocks after the neighbours' dividers, which sit on an early tap. Views written
            # before the block's tree hold no latency, and the tree is then left at its cells' delay.
            source /opt/signoff/sdc.tcl
            set built [file exists $::env(BUILD)/final/final.odb]
            set targets [latency_targets $views/tetbury_ce_$corner.latency $liberty]
            set chip_tree {clk_core u_core_tree clk_core clk_sys u_sys_tree clk_sys
                clk_half u_half_tree clk_core clk_qtr u_qtr_tree clk_core}
            foreach {clock tree port} $chip_tree {
                set_assigned_delay -cell -from $tree/A -to $tree/X 0.0
            }
            set trees {}
            foreach {clock tree port} $chip_tree {
                set target [dict get $targets $clock]
                set delay [expr {$target + [clock_arrival u_block/$port $port] - [clock_arrival $tree/X $clock]}]
                if {!$built} {
                    set delay 0.0
                } elseif {$delay < 0} {
                    fail "$tree can't deliver $clock as early as $target ns"
                    set delay 0.0
                }
                set_assigned_delay -cell -from $tree/A -to $tree/X $delay
                lappend trees $clock $tree $port $target
            }

            # OpenSTA keeps the divided clocks' source latency from the first timing update across
            # set_assigned_delay, so the delays are invalidated by hand.
            sta::delays_invalid
            foreach {clock tree port target} $trees {
                set arrival [expr {[clock_arrival $tree/X $clock] - [clock_arrival u_block/$port $port]}]
                puts $rows [format "tree %s %.3f %.3f" $clock $target $arrival]
                if {$built && abs($arrival - $target) > 0.002} {
                    fail [format "%s reaches %s at %.3f ns, not at %.3f ns" $clock $tree $arrival $target]
                }
            }
            report_checks -through [get_pins u_block/syn_*] -path_delay min_max -format full_clock_expanded -digits 3
            report_checks -through [get_pins u_block/dmp_ready] -path_delay min_max -format full_clock_expanded -digits 3
            report_checks -to [get_ports dmp_* -filter "direction == output"] -path_delay min_max \
                -format full_clock_expanded -digits 3
        } else {
            read_sdc $views/tetbury_ce.$::env(VIEWS_MODE).sdc
            report_checks -through [get_pins u_block/syn_*] -path_delay min_max -format full_clock_expanded -digits 3
            report_checks -to [get_ports dmp_* -filter "direction == output"] -path_delay min_max \
                -format full_clock_expanded -digits 3
        }
        write_port_slacks u_block
    }

    netlist {
        # both netlists and the corner's parasitics in OpenSTA
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty $library
        }
        # the cells' Liberty has no supply ports, so OpenSTA skips the supply connections
        suppress_msg 201
        read_verilog $views/tetbury_ce_pg.v
        link_design tetbury_ce
        unsuppress_msg 201
        puts $rows "pg_netlist [llength [get_cells *]] [llength [get_ports *]]"
        read_verilog $views/tetbury_ce.v
        link_design tetbury_ce
        puts $rows "netlist [llength [get_cells *]] [llength [get_ports *]]"
        read_spef $views/tetbury_ce_$corner.spef

        # An unannotated driver is expected only where its net has no load, since the extraction then
        # finds no wire, and on clock nets in views from the placed database, whose clocks are ideal.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set report [sta::redirect_string_end]
        set unloaded 0
        set clocks {}
        set loaded {}
        foreach line [lrange [split $report "\n"] 1 end] {
            if {[string match "Found *" $line]} {
                break
            }
            set name [string trim $line]
            if {$name eq ""} {
                continue
            }
            set driver [get_pins -quiet $name]
            set net [expr {$driver eq "" ? [get_nets $name] : [get_nets -of_objects $driver]}]
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
            if {![llength $loads] && ![llength $outputs]} {
                incr unloaded
            } elseif {[lsearch [lmap load $loads {get_property [$load liberty_port] is_clock}] 1] >= 0} {
                lappend clocks $name
            } else {
                lappend loaded $name
            }
        }
        puts $rows "unannotated_unloaded $unloaded"
        puts $rows "unannotated_clock [llength $clocks] [lrange $clocks 0 9]"
        puts $rows "unannotated_loaded [llength $loaded] [lrange $loaded 0 9]"
        if {[llength $loaded]} {
            fail "[llength $loaded] loaded nets without parasitics in tetbury_ce_$corner.spef"
        }
        if {[llength $clocks] && [file exists $::env(BUILD)/final/final.odb]} {
            fail "[llength $clocks] clock nets without parasitics in tetbury_ce_$corner.spef"
        }
    }
}

close $rows
if {[llength $failures]} {
    exit 1
}
