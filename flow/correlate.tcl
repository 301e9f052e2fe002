# Timing of a routed database at one corner on a given SPEF, as sign-off times it: one
# corner a session, the SPEF before and after the SDC. Sets the flow's figures beside
# sign-off's on the same parasitics.
source flow/common.tcl
set corner $::env(CORRELATE_CORNER)
read_db $::env(CORRELATE_DB)
read_corner_libraries $corner
read_constraints_on_spef $::env(CORRELATE_SDC) $::env(CORRELATE_SPEF) [list $corner]

set scene [sta::find_scene $corner]
foreach {check side} {setup max hold min} {
  puts [format "CORRELATE %s %s WNS %.1f ps TNS %.1f ps" $corner $check \
    [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
}
set out $::env(CORRELATE_OUT)
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance input_pin} -digits 1 > $out/setup_$corner.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance input_pin} -digits 1 > $out/hold_$corner.rpt
