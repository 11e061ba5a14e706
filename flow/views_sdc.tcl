source flow/views_database.tcl
set mode $::env(VIEWS_MODE)
set source constraints/tetbury_ce.$mode.sdc
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}

# budgets as plain delays against their clocks, as they stand before the clock tree
set ::clock_tree_built 0
read_sdc $source
write_sdc -no_timestamp $views/$mode.sdc.raw
set file [open $views/$mode.sdc.raw]
set raw [string map [list "\\\n" " "] [read $file]]
close $file
file delete $views/$mode.sdc.raw

set sdc [open $views/tetbury_ce.$mode.sdc w]
puts $sdc "# written by flow/views_sdc.tcl from $source, naming the block's ports alone"
puts $sdc "# Budgets count from the mean clock arrival at the block's registers, which tetbury_ce_<corner>.latency"
puts $sdc "# gives for each clock. A chip tree that delivers the neighbours' clocks at these arrivals, not at the"
puts $sdc "# clock tree paths in the block's Liberty, gives their registers the block's timing."
set divided {}
set dropped 0
foreach line [split $raw "\n"] {
    regsub -all {\s+} $line " " line
    if {$line eq "" || [string match "#*" $line] || [string match "set_propagated_clock *" $line]} {
        continue
    }

    # A divided clock leaves the block nowhere. At the boundary it is the neighbour's clock of the
    # same division, launched from the same div_sync, so it stays here as a virtual clock.
    if {[regexp {^create_generated_clock -name (\S+) .*-divide_by (\d+)} $line -> name divisor]} {
        set period [expr {$divisor * [get_property [get_clocks clk_core] period]}]
        dict set divided $name $divisor
        puts $sdc "# $name rises with the clk_core edges E + ${divisor}m, E being the edge that samples div_sync."
        puts $sdc "# Inside the block, where its netlist is timed, it is"
        puts $sdc "#   $line"
        puts $sdc [format "create_clock -name %s -period %.4f -waveform {0.0000 %.4f}" $name $period [expr {$period / 2}]]
        continue
    }

    # paths inside the block are in the abstract
    if {[regexp {get_pins|get_cells|get_nets} $line]} {
        incr dropped
        continue
    }
    puts $sdc $line
}

# The abstract checks and launches the divided ports at clk_core edges, so each transfer spans as many
# clk_core cycles as the divider counts, with the divided clock's uncertainty.
dict for {name divisor} $divided {
    if {[regexp "set_input_delay \[^\n\]*\\{$name\\}" $raw]} {
        foreach side {setup hold} {
            regexp "set_clock_uncertainty -$side (\\S+) $name\n" $raw -> uncertainty
            puts $sdc "set_clock_uncertainty -$side $uncertainty -from \[get_clocks $name\] -to \[get_clocks clk_core\]"
        }
        puts $sdc "set_multicycle_path $divisor -setup -end -from \[get_clocks $name\] -to \[get_clocks clk_core\]"
        puts $sdc "set_multicycle_path [expr {$divisor - 1}] -hold -end -from \[get_clocks $name\] -to \[get_clocks clk_core\]"
    }
    if {[regexp "set_output_delay \[^\n\]*\\{$name\\}" $raw]} {
        puts $sdc "set_multicycle_path $divisor -setup -start -from \[get_clocks clk_core\] -to \[get_clocks $name\]"
        puts $sdc "set_multicycle_path [expr {$divisor - 1}] -hold -start -from \[get_clocks clk_core\] -to \[get_clocks $name\]"
    }
}
close $sdc
puts "$mode: [dict size $divided] divided clocks made virtual, $dropped constraints inside the block left out"
