source flow/corners.tcl
read_db $::env(BUILD)/floorplan/floorplan.odb
set block [ord::get_db_block]
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# The divider's clock flops generate clk_half and clk_qtr: each drives the data input A0 of a scan
# bypass multiplexer, which test_mode switches to clk_core (A1). In test_mode their outputs reach no
# register, so they stay ordinary flops off the chains. As scan flops their SCE pins would take
# scan_en, a port, on the early tap of the clock tree, about 2 ns ahead of every other register that
# takes a port in shift.
set test_mode [[$block findBTerm test_mode] getNet]
set clock_port [[$block findBTerm clk_core] getNet]
set clock_flops {}
foreach iterm [$test_mode getITerms] {
    set mux [$iterm getInst]
    if {![string match sg13g2_mux2_* [[$mux getMaster] getName]] || [[$iterm getMTerm] getName] ne "S"
        || [[$mux findITerm A1] getNet] ne $clock_port} {
        continue
    }
    set driver [[[$mux findITerm A0] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
        error "the bypass multiplexer [$mux getName] takes A0 from no flop"
    }
    lappend clock_flops [[$driver getInst] getName]
}
if {[llength $clock_flops] != 2} {
    error "[llength $clock_flops] divider clock flops found ($clock_flops), not 2"
}

# Every other flop becomes a scan flop of the same name and connections, with scan_en on SCE. SCD
# takes the flop's own Q until the chains are stitched after global placement.
set replaced 0
set added_area 0.0
foreach flop [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $flop]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || $name in $clock_flops} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {[lsort [dict keys $nets]] ne {CLK D Q RESET_B}} {
        error "$name ([$master getName]) has pins [dict keys $nets], not those of sg13g2_sdfrbpq_1"
    }
    foreach cell [list $scan_flop $master] sign {1 -1} {
        set area [expr {[ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
        set added_area [expr {$added_area + $sign * $area}]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_flop $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets Q]
    incr replaced
}

write_db $::env(BUILD)/scan/scan.odb

set log [open $::env(BUILD)/scan/sizes.log w]
puts $log [format "scan flops            %10d" $replaced]
puts $log [format "divider clock flops   %10d  %s" [llength $clock_flops] $clock_flops]
puts $log [format "added area            %10.0f um2" $added_area]
close $log
