# Timing repair on the built tree
source flow/common.tcl
read_stage_db $::env(CTS_TREE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

estimate_parasitics -placement
report_stage CTS "before repair"

# The coarse gates' clones joined scan_en after placement, so its tree is repaired again.
repair_design_with_test_nets
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -verbose

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage CTS "repaired"

set report_dir $::env(CTS_DIR)
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_clock_skew -digits 1

report_hold_buffers CTS
report_design_area
write_db $::env(CTS_DB)
