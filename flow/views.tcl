source flow/views_database.tcl
set corner $::env(VIEWS_CORNER)

# The corner's own libraries alone. With several corners loaded, a view takes the slow corner's
# clock-to-output at the fast one.
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}

# functional constraints without the input drivers, which write_timing_model would count into every
# arc on top of the chip's own
set ::clock_tree_built $routed
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc constraints/tetbury_ce.func.sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell

# parasitics: the final stage's extraction at slow and fast, a nominal one at typical
set spef $views/tetbury_ce_$corner.spef
if {!$routed} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
} elseif {$corner eq "typ"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    file copy -force $final/final_$corner.spef $spef
    read_spef $spef
}

# model with the clocks as the block defines them, kept for clk_core's clock tree paths
set library tetbury_ce_$corner
set liberty $views/$library.lib
write_timing_model -library_name $library -cell_name tetbury_ce $liberty.tree

# write_timing_model keeps only the arcs of clocks that have a port of the block, so the checks and
# outputs of the synchronizer and demapper ports would be lost. The divided clocks are therefore also
# put on the clk_core port, where their edges are clk_core edges, and every arc then carries their
# latency through the divider. They are stopped at the port's loads, so that clk_core's registers keep
# clk_core alone.
set core_net [[[ord::get_db_block] findBTerm clk_core] getNet]
set core_loads [get_pins -of_objects [get_nets [$core_net getName]] -filter "direction == input"]
foreach {name divisor} {clk_half 2 clk_qtr 4} {
    set divider_pins [get_property [get_clocks $name] sources]
    create_generated_clock -name $name -source [get_ports clk_core] -master_clock clk_core -divide_by $divisor \
        -add [concat $divider_pins [get_ports clk_core]]
    if {$routed} {
        set_propagated_clock [get_clocks $name]
    }
}
set_sense -type clock -stop_propagation -clocks [get_clocks {clk_half clk_qtr}] $core_loads
write_timing_model -library_name $library -cell_name tetbury_ce $liberty

# Mean clock arrival at each domain's registers, counted from the clock's port as the port budgets
# count it. The chip must deliver its neighbours' clocks at these arrivals, not at the clock tree paths,
# whose minimum is the divider's early tap. It is measured after the models, because a timing update
# with derates before write_timing_model leaks derated clock arrivals into its clock-to-output arcs. The
# divided clocks' second source on the clk_core port stops at the port's loads, so every register still
# sees the block's own clocks.
set arrivals {}
foreach {clock port} {clk_core clk_core clk_half clk_core clk_qtr clk_core clk_sys clk_sys} {
    lappend arrivals [list $clock $port [format %.3f [mean_clock_arrival $clock]]]
}
set file [open $views/tetbury_ce_$corner.latency w]
puts $file "# written by flow/views.tcl: mean clock arrival at the block's registers at $corner, in ns from the port"
puts $file "# clock port arrival"
foreach line $arrivals {
    puts $file [join $line]
}
close $file

# A port with several clocks gets no clock tree path, so clk_core's pin group comes from the first model.
proc pin_group {text name} {
    set start [string first "pin(\"$name\")" $text]
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [list $start $index] } }
        }
    }
    error "no pin group $name"
}

set file [open $liberty.tree]
set tree [read $file]
close $file
set file [open $liberty]
set model [read $file]
close $file
set model [string replace $model {*}[pin_group $model clk_core] [string range $tree {*}[pin_group $tree clk_core]]]

# The supply ports come out as plain inputs; they become pg_pin groups on a voltage map.
regexp {nom_voltage\s*:\s*([0-9.]+)} $model -> voltage
set voltage_map ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_map "  voltage_map($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
    set pg_pin "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
    set model [string replace $model {*}[pin_group $model $name] $pg_pin]
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $model "\\1$voltage_map" model

set latency [join [lmap line $arrivals {lassign $line clock port time; string cat "$clock $time from $port"}] ", "]
regsub {(\n\s*cell\s*\("tetbury_ce"\)\s*\{\n)} $model "\\1    comment : \"mean clock arrival at the registers in ns: $latency\";\n" model

# Before the clock tree the clocks are ideal and the arcs hold no latency, so there is no clock tree
# path to give either.
if {!$routed} {
    regsub -all {\n\s*timing\(\) \{\n\s*timing_sense : \w+;\n\s*timing_type : (min|max)_clock_tree_path;(\n\s*cell_(rise|fall)\(scalar\) \{\n\s*values\("[^"]*"\);\n\s*\})+\n\s*\}} $model "" model
}
set file [open $liberty w]
puts -nonewline $file $model
close $file
file delete $liberty.tree
