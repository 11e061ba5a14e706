proc clock_root {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
        return [clock_root [[$inst findITerm CLK] getNet]]
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return [clock_root [[$inst findITerm A] getNet]]
    }
    return [$inst getName]
}
