# the final database once the flow has written it, else the placed one with estimated wires
set final $::env(BUILD)/final
set views $::env(BUILD)/views
set routed [file exists $final/final.odb]
if {$routed} {
    read_db $final/final.odb
} else {
    puts "WARNING: $final/final.odb is missing, so these views come from the placed database"
    read_db $::env(BUILD)/place/place.odb
}
file mkdir $views
