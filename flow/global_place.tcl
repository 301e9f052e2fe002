# Global placement, timing driven at the slow corner
source flow/common.tcl
read_stage_db $::env(SCAN_DB)
read_constraints $::env(SDC_FUNC)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

set options [list -density $::env(GPL_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

# The timing-driven placer keeps the buffers it adds.
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(GPL_DB)
