# netlist of a database as plain text, for the ECO's own comparison: ports, then each cell's pins
read_db $::env(ECO1_DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(ECO1_DUMP_OUT) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] $master
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    puts $out "inst\t[$inst getName]\t[$master getName]\t[join $pins \t]"
}
dict for {name master} $masters {
    puts $out "master\t$name\t[join [lmap mterm [$master getMTerms] {string cat [$mterm getName] = [$mterm getIoType]}] \t]"
}
close $out
