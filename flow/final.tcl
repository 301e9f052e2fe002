# Fill, final database and DEF, then extraction, timing and the netlist
source flow/common.tcl
source flow/extraction.tcl
read_stage_db $::env(ECO_SWAP_DB)
set_parasitics
set block [ord::get_db_block]
set report_dir $::env(FINAL_DIR)

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)

# extraction, one rule set for both corners
extract_block $::env(FINAL_SPEF)
read_constraints_on_spef $::env(SDC_FUNC) $::env(FINAL_SPEF)

report_stage FINAL "routed"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area

# netlist without taps and fill, which have no logic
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
