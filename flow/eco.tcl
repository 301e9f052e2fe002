# Timing ECO on the routed block: threshold swaps only, on its extracted parasitics.
#
# A swap between the L, R and SL flavours of a cell keeps its footprint and its pins, so
# no wire changes and the routed database stays clean. The resizer takes its parasitics
# from placement estimates, and the extraction of the routed block is read over them, so
# that every net keeps its extracted values. A repair that adds or moves cells is not
# done here: the detailed router, run again on a routed block with the changed nets
# opened, rerouted every net and stopped with hundreds of thousands of markers
# (runs/eco_second_try.rst).
source flow/common.tcl
read_stage_db $::env(DRT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_parasitics
set_flow_dont_use
set block [ord::get_db_block]
set report_dir $::env(ECO_DIR)

proc report_stage {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "ECO %s %s %s WNS %.1f ps TNS %.1f ps" $label $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
}

proc footprint {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
  return $base
}

# Parasitics of the routed block, over the placement estimates. The incremental global
# route is started first: a swap marks its nets dirty there, and without it the router's
# callback crashed on the first swap (grt::GlobalRouter::addDirtyNet).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $report_dir/routed.spef
foreach corner {ss ff} {
  read_spef_checked -corner $corner $report_dir/routed.spef
}
report_stage "before"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths_before.rpt

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence vt_swap -verbose

# The swap move also takes a faster cell of another size now and then (BUFx10 for
# BUFx12f), whose pins and width differ: those go back to their old cell.
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} continue
  set before [dict get $masters_before $name]
  if {[footprint $before] ne [footprint [[$inst getMaster] getName]]} {
    replace_cell [get_cells $name] $before
    incr reverted
  }
}
puts "ECO size changes reverted: $reverted"
global_route -end_incremental
report_stage "after"

# Every change must be a threshold swap of an existing cell.
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "ECO added $name, which would need routing"
  }
  set before [dict get $masters_before $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[footprint $before] ne [footprint $after]} {
      error "ECO resized $name from $before to $after, which changes its pins"
    }
    incr swaps
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "ECO removed cells"
}
puts "ECO threshold swaps: $swaps"

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
write_db $::env(ECO_DB)
