# Repair at placement with estimated parasitics, then detailed placement. Clocks are
# still ideal; both corners are loaded, so setup repair keeps an eye on hold.
source flow/common.tcl
read_stage_db $::env(STITCH_DB)
read_constraints $::env(SDC_FUNC)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

estimate_parasitics -placement
report_stage PLACE "before repair"

# Port buffers and the test nets. The func SDC's case analysis on scan_en and test_mode
# would hide them from buffer_ports too, so it is lifted for both steps.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_design_with_test_nets
estimate_parasitics -placement
report_stage PLACE "after repair_design"

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -verbose
if {$::env(REPAIR_HOLD)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS)
}

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage PLACE "placed"

# reports
set report_dir $::env(PLACE_DIR)
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_design_area
report_worst_slack -min -digits 1

set cells 0
set vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
    dict incr vt $tag
  }
}
puts "PLACE cells $cells (taps and macros aside), Vt: [join [lmap {tag count} $vt {format "%sVT %.1f%%" $tag [expr {100.0 * $count / $cells}]}] {, }]"

write_db $::env(PLACED_DB)
