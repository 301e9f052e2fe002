# Hold repair in scan shift. In shift mode scan_clk reaches the hclk and link_clk trees
# through different branches, so paths between the two domains and the ports timed
# against the mean arrival need hold that the func SDC does not ask for. This session
# reads the shift SDC alone and repairs hold at both corners; the func repair at global
# route follows and sees the buffers.
source flow/common.tcl
read_stage_db $::env(CTS_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

proc report_stage {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "SHIFT %s %s %s WNS %.1f ps TNS %.1f ps" $label $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
}

estimate_parasitics -placement
report_stage "before repair"
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(SHIFT_DIR)/hold_before.rpt

repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) -verbose

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "repaired"
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(SHIFT_DIR)/hold_paths.rpt
write_db $::env(SHIFT_DB)
