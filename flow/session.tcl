source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Clock nets route on Metal4 and Metal5, whose resistance is about a quarter of the platform's
# clock-wire figure, so the tree's long wires need few repeaters.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4
