# Global route and repair on its parasitics
source flow/common.tcl
read_stage_db $::env(SHIFT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set report_dir $::env(GRT_DIR)

# Capacity held back per layer, more on the crowded low layers
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The new and resized cells are legalized, and the nets that they or the moved cells
# touch are routed again.
proc legalize_and_reroute {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report -allow_congestion
}

pin_access
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage GRT "routed"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths_before.rpt

# Slew, capacitance and fanout on the routes' parasitics. Wires into the macros' left-edge
# pins and the late scan_en branches are longer than placement estimated.
repair_design_with_test_nets
legalize_and_reroute $report_dir/congestion_design.rpt
estimate_parasitics -global_routing
report_stage GRT "after repair_design"

repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -verbose
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -verbose
legalize_and_reroute $report_dir/congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage GRT "repaired"
write_guides $report_dir/route.guide

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area

# No antenna repair: ASAP7's technology LEF has no antenna rules, and check_antennas
# ran for over six minutes here before it was stopped.
write_db $::env(GRT_DB)
