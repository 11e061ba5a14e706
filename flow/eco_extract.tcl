source flow/corners.tcl
source flow/extract.tcl
read_db $::env(ECO_INPUT)
source flow/session.tcl

# The routed wires are extracted in a session of their own, which writes no database: one written
# after extraction has lost the router's patches, and the router can't read its own jogs back then
# (DRT-1010).
extract_corners $::env(ECO_DIR)/input closure
