# The extraction rules are nominal. The sign-off scales their capacitance by 1.12 for the slow corner
# and by 0.88 for the fast one, and the flow's corners follow it.
# adjust_rc scales the extraction itself, not the last adjusted copy, so each factor is given against
# the nominal. The closure stages ask for release 1.0's estimate instead, each factor divided by the one
# before it, so that their databases stay as released: a session that loads slow and then fast times
# fast at 0.88 / 1.12 = 0.786 of the nominal. A number is one factor for every corner loaded.
proc extract_corners {stem {scaling signoff}} {
    set factors [dict create slow 1.12 fast 0.88]
    if {$scaling ni {signoff closure} && ![string is double -strict $scaling]} {
        error "extract_corners: scaling is signoff, closure or a factor, not $scaling"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    set applied 1.0
    foreach corner $::env(CORNERS) {
        set factor [dict get $factors $corner]
        if {[string is double -strict $scaling]} {
            set factor $scaling
        } elseif {$scaling eq "closure"} {
            set factor [expr {$factor / $applied}]
            set applied [dict get $factors $corner]
        }
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef ${stem}_$corner.spef
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}
