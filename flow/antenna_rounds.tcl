# Antenna rounds on a routed database: one repair with the fill taken out, then the changed nets routed
# again, until OpenROAD's check finds no net over the ratio, at most three times. Returns the rounds run
# and the nets still over the ratio. Needs flow/eco_cells.tcl.
proc antenna_rounds {dir} {
    set rounds 0
    set found [check_antennas]
    puts "antenna rounds: $found nets over the ratio before"
    while {$found > 0 && $rounds < 3} {
        antenna_repair
        detailed_route -output_drc $dir/drc.rpt -verbose 1
        incr rounds
        set found [check_antennas]
        puts "antenna rounds: round $rounds, $found nets over the ratio"
    }
    return [list $rounds $found]
}
