source flow/corners.tcl
source flow/handoff.tcl
read_db $::env(BUILD)/wire_eco/wire_eco.odb
set final $::env(BUILD)/final

write_handoff $final/final
report_extracted $final/final $final/timing.rpt
write_slack_log $final/sizes.log
save_layout $final/final.png
