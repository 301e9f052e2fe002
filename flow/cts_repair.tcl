# Timing repair on the built tree, setup at the slow corner and hold at both, then
# detailed placement
source flow/common.tcl
read_stage_db $::env(CTS_TREE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

proc report_stage {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "CTS %s %s %s WNS %.1f ps TNS %.1f ps" $label $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
}

estimate_parasitics -placement
report_stage "before repair"

# The coarse gates' clones joined scan_en after placement, so its tree is repaired again.
repair_design_with_test_nets
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -verbose

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "repaired"

set report_dir $::env(CTS_DIR)
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_clock_skew -digits 1

# hold buffers and their share of the cell area
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "CTS hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
report_design_area
write_db $::env(CTS_DB)
