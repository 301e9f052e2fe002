# Fill, extraction and timing on the routed block, and its final views
source flow/common.tcl
source flow/extraction.tcl
read_stage_db $::env(ECO_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_parasitics
set block [ord::get_db_block]
set report_dir $::env(FINAL_DIR)

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# extraction, one rule set for both corners
extract_block $::env(FINAL_SPEF)
foreach corner {ss ff} {
  read_spef_checked -corner $corner $::env(FINAL_SPEF)
}

foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts [format "FINAL %s %s WNS %.1f ps TNS %.1f ps" $corner $check \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area

# views: the netlist without taps and fill, which have no logic
write_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $::env(FINAL_REMOVE_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $::env(FINAL_VERILOG)
