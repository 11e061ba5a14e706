# Run from the project's root: BUILD=build/tetbury_ce openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl
# CLOCK_DB names another database, such as the clock-tree stage's, which is timed on estimated parasitics when
# no SPEF of the same name stands beside it. Exits with 1 on any figure over its limit or any failure to measure.

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/tetbury_ce"}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/final/final.odb"}]
set report [file join [file dirname $database] clock_report.rpt]
set lines {}
set failures 0

proc note {text} {
    puts $text
    lappend ::lines $text
}

proc figure {name value limit worst} {
    set passed [expr {$limit eq "" || $value <= $limit}]
    set bound [expr {$limit eq "" ? "none" : [format "%.3f ns" $limit]}]
    note [format "%-24s %8.3f ns  %-9s %-4s  %s" $name $value $bound [expr {$passed ? "ok" : "FAIL"}] $worst]
    if {!$passed} {
        incr ::failures
    }
}

# late arrival in ns of each propagated clock at the pin's edge, from that clock's edge, with its clock path
proc clock_arrivals {pin edge} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
            continue
        }
        if {$kind eq "ideal"} {
            error "$clock reaches [get_full_name $pin] as an ideal clock"
        }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
        if {![dict exists $found $clock] || $time > [lindex [dict get $found $clock] 0]} {
            dict set found $clock [list $time $path]
        }
    }
    $paths finish
    return $found
}

# edge at which the cell's clock pin launches or captures, once per cell and pin
proc active_edge {pin} {
    set key [get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]
    if {![info exists ::active_edges($key)]} {
        set launch ""
        set capture rise
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
                set launch [[lindex [$edge timing_arcs] 0] from_edge_name]
            } elseif {$role eq "setup"} {
                set capture [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
        set ::active_edges($key) [expr {$launch ne "" ? $launch : $capture}]
    }
    return $::active_edges($key)
}

proc buffered {path} {
    foreach pin [$path pins] {
        if {[get_property $pin direction] eq "output" && [get_property [$pin instance] ref_name] in $::repeaters} {
            return 1
        }
    }
    return 0
}

if {[catch {
    if {![file exists $database]} {
        error "no database at $database"
    }

    # slow corner
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro {1024x64 512x64 512x32} {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
    }
    read_db $database
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

    # the flow routes clock nets on Metal4 and Metal5, which an estimate without SPEF then assumes too
    set_wire_rc -clock -layer Metal4

    # functional constraints with propagated clocks
    set ::clock_tree_built 1
    read_sdc constraints/tetbury_ce.func.sdc

    # The slow corner's SPEF is taken only under the database's own name, so that a database from before
    # routing is never timed on another layout's extraction.
    set spef [file rootname $database]_slow.spef
    if {[file exists $spef]} {
        read_spef $spef
        set parasitics "from $spef"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement, no [file tail $spef] beside the database"
    }
    sta::worst_slack_cmd max

    note "clock tree, functional mode, slow corner (1.08 V, 125 C), late arrivals"
    note "database    [file normalize $database]"
    note "parasitics  $parasitics"

    set repeaters {}
    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            lappend repeaters [get_property $cell name]
        }
    }

    # The divider flops take an early tap of the core trunk by design, so they are the divided trees' roots and
    # not core sinks.
    set dividers {}
    foreach clock {clk_half clk_qtr} {
        foreach pin [get_fanin -to [get_property [get_clocks $clock] sources] -flat -startpoints_only] {
            dict set dividers [get_full_name $pin] $pin
        }
    }

    # sinks: register and latch clock pins and the SRAMs' clock pins
    set candidates [all_registers -clock_pins]
    foreach macro [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -of_objects $macro] {
            if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
                lappend candidates $pin
            }
        }
    }

    # arrivals count from the clock pins, the divided clocks' from clk_core
    set clocks {clk_core clk_half clk_qtr clk_sys}
    foreach {clock origin} {clk_core clk_core clk_half clk_core clk_qtr clk_core clk_sys clk_sys} {
        set port [sta::get_port_pin [get_ports $origin]]
        set origin_time($clock) [lindex [dict get [clock_arrivals $port rise] $origin] 0]
        set arrivals($clock) {}
        set unbuffered($clock) 0
    }
    set seen {}
    set unclocked 0
    foreach pin $candidates {
        set name [get_full_name $pin]
        if {[dict exists $seen $name] || [dict exists $dividers $name]} {
            continue
        }
        dict set seen $name 1
        set reached [clock_arrivals $pin [active_edge $pin]]
        if {![dict size $reached]} {
            incr unclocked
        }
        dict for {clock found} $reached {
            lassign $found time path
            if {$clock ni $clocks} {
                error "$name is clocked by $clock, which this report does not know"
            }
            dict set arrivals($clock) $name [expr {$time - $origin_time($clock)}]
            if {![buffered $path]} {
                incr unbuffered($clock)
            }
        }
    }

    set counts {}
    foreach clock $clocks {
        set count [dict size $arrivals($clock)]
        if {!$count} {
            error "no sinks found for $clock"
        }
        if {[tcl::mathfunc::max {*}[dict values $arrivals($clock)]] <= 0.0} {
            error "$clock has no clock tree: zero insertion delay"
        }
        if {$unbuffered($clock) == $count} {
            error "$clock has no clock tree: none of its $count sinks has a buffer or inverter on its clock path"
        }
        lappend counts "$clock $count"
    }
    note "sinks       [join $counts {, }]; $unclocked register clock pins reached by no clock"
    dict for {name pin} $dividers {
        set time [lindex [dict get [clock_arrivals $pin [active_edge $pin]] clk_core] 0]
        note [format "divider     %s at %.3f ns" $name [expr {$time - $origin_time(clk_core)}]]
    }
    foreach clock $clocks {
        if {$unbuffered($clock)} {
            note "unbuffered  $unbuffered($clock) $clock sinks have no buffer or inverter on their clock path"
        }
    }

    # crossings among the synchronous clocks, every launching register of every crossing endpoint
    set pairs {}
    set endpoints 0
    set skipped 0
    set directions {}
    set count_limit 200000
    foreach launch {clk_core clk_half clk_qtr} {
        foreach capture {clk_core clk_half clk_qtr} {
            if {$launch eq $capture} {
                continue
            }
            set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                -group_path_count $count_limit -endpoint_path_count 1]
            if {[llength $ends] >= $count_limit} {
                error "more than $count_limit crossing endpoints from $launch to $capture"
            }
            set done {}
            foreach end $ends {
                set data_pin [$end pin]
                set data_name [get_full_name $data_pin]
                if {[dict exists $done $data_name]} {
                    continue
                }
                dict set done $data_name 1
                set clock_path [$end target_clk_path]
                if {$clock_path eq "NULL" || [$end is_gated_clock]} {
                    incr skipped
                    continue
                }
                set capture_pin [get_full_name [$clock_path pin]]
                if {![dict exists $arrivals($capture) $capture_pin]} {
                    incr skipped
                    continue
                }
                set found 0
                foreach start [get_fanin -to $data_pin -flat -startpoints_only] {
                    set launch_pin [get_full_name $start]
                    if {[dict exists $arrivals($launch) $launch_pin]} {
                        lappend pairs [list $launch $launch_pin [dict get $arrivals($launch) $launch_pin] \
                            $capture $capture_pin [dict get $arrivals($capture) $capture_pin]]
                        set found 1
                    }
                }
                if {$found} {
                    incr endpoints
                    dict incr directions "$launch to $capture"
                } else {
                    incr skipped
                }
            }
        }
    }
    if {![llength $pairs]} {
        error "no crossing register pairs found among clk_core, clk_half and clk_qtr"
    }
    set pairs [lsort -unique $pairs]
    note "crossings   [llength $pairs] register pairs at $endpoints endpoints; $skipped endpoints at clock gates or from ports left out"
    dict for {direction count} $directions {
        note "            $direction at $count endpoints"
    }

    # figures
    note ""
    note [format "%-24s %11s  %-9s %-4s  %s" figure value limit "" "worst sink or pair"]
    foreach {clock limit} {clk_core 3.0 clk_half 3.6 clk_qtr 3.6 clk_sys ""} {
        set ranked [lsort -real -stride 2 -index 1 $arrivals($clock)]
        lassign [lrange $ranked end-1 end] latest latest_time
        figure "insertion $clock" $latest_time $limit $latest
    }
    foreach clock $clocks {
        set ranked [lsort -real -stride 2 -index 1 $arrivals($clock)]
        lassign [lrange $ranked 0 1] earliest earliest_time
        lassign [lrange $ranked end-1 end] latest latest_time
        figure "skew $clock" [expr {$latest_time - $earliest_time}] 0.5 \
            [format "%s %.3f, %s %.3f" $latest $latest_time $earliest $earliest_time]
    }
    set worst ""
    set worst_skew -1
    foreach pair $pairs {
        lassign $pair launch launch_pin launch_time capture capture_pin capture_time
        set skew [expr {abs($launch_time - $capture_time)}]
        if {$skew > $worst_skew} {
            set worst_skew $skew
            set worst [format "%s %s %.3f to %s %s %.3f" $launch $launch_pin $launch_time $capture $capture_pin $capture_time]
        }
    }
    figure "crossing skew" $worst_skew 0.6 $worst
} message]} {
    note "FAIL  $message"
    incr failures
}

if {[catch {
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
} message]} {
    puts "FAIL  no report written: $message"
    incr failures
}
exit [expr {$failures > 0}]
