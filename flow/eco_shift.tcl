# Scan shift hold endpoints on the routed block, for the repair ECO
# One session holds one mode, so flow/eco_repair.tcl pads these endpoints in its func
# session, where the setup that the delay costs can be seen.
source flow/common.tcl
source flow/extraction.tcl
read_stage_db $::env(ECO_DB)
set_parasitics
set report_dir $::env(ECO_REPAIR_DIR)

extract_block $report_dir/routed.spef
read_constraints_on_spef $::env(SDC_SHIFT) $report_dir/routed.spef
report_stage ECO_SHIFT "routed"
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/shift_hold_paths.rpt

# worst hold slack of an endpoint at one corner, in ps
proc hold_slack {pin corner} {
  set paths [find_timing_paths -path_delay min -scenes [sta::find_scene $corner] -to $pin -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# find_timing_paths takes the slack limit in the SDC's unit (ps). Given in seconds, the
# limit was zero and endpoints between 0 and the margin went unpadded.
set endpoints {}
foreach corner {ss ff} {
  foreach path_end [find_timing_paths -path_delay min -scenes [sta::find_scene $corner] \
                      -slack_max $::env(ECO_REPAIR_SHIFT_MARGIN_PS) \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [[$path_end path] pin]]
  }
}
set endpoints [lsort -unique $endpoints]

set table [open $report_dir/shift_hold.csv w]
puts $table "endpoint,slack_ss_ps,slack_ff_ps"
foreach endpoint $endpoints {
  puts $table [format "%s,%.1f,%.1f" $endpoint [hold_slack $endpoint ss] [hold_slack $endpoint ff]]
}
close $table
puts "ECO_SHIFT hold endpoints below $::env(ECO_REPAIR_SHIFT_MARGIN_PS) ps: [llength $endpoints]"
