# Global route on the repaired tree, with its congestion map and timing at both corners
source flow/common.tcl
read_stage_db $::env(CTS_DB)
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

pin_access
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
write_guides $report_dir/route.guide

estimate_parasitics -global_routing
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts [format "GRT %s %s WNS %.1f ps TNS %.1f ps" $corner $check \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt

# No antenna repair: ASAP7's technology LEF has no antenna rules, and check_antennas
# ran for over six minutes here before it was stopped.
write_db $::env(GRT_DB)
