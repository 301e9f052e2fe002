# Detailed route on the global route's guides, with timing at both corners
source flow/common.tcl
read_stage_db $::env(GRT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set report_dir $::env(DRT_DIR)
if {![grt::have_routes]} {
  error "$::env(GRT_DB) has no global routes"
}

detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -drc_report_iter_step 10 \
  -verbose 1

# violations left in the router's report
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set report [open $report_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "DRT violations: $markers"
if {![design_is_routed]} {
  error "design has unrouted nets"
}
write_db $::env(DRT_DB)
