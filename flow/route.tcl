read_db $::env(BUILD)/grt/grt.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# fill without decap cells, placed ahead of the router so that it sees them
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
source flow/supplies.tcl
check_placement -verbose

detailed_route -output_drc $::env(BUILD)/route/drc.rpt -verbose 1
check_antennas -report_file $::env(BUILD)/route/antenna.rpt

write_db $::env(BUILD)/route/route.odb
