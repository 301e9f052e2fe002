# Timing ECO on the routed block: setup and hold repair on extracted parasitics,
# legalization of the changed cells alone and a reroute of their nets
source flow/common.tcl
read_stage_db $::env(DRT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set report_dir $::env(ECO_DIR)

proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc report_stage {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "ECO %s %s %s WNS %.1f ps TNS %.1f ps" $label $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
}

# parasitics of the routed block
extract_corners $report_dir/before.spef
report_stage "before"
remove_fillers

# placement and connectivity before repair
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# repair
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose

# Unchanged cells are locked while the new and resized ones are legalized, so that
# no other cell moves and no other net loses its wires.
set locked {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]
      && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_insts $inst
  }
}
puts "ECO new or resized cells: [llength $changed_insts]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are destroyed and routed again.
set moved_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} continue
  lassign [dict get $placed_before $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend changed_insts $inst
    incr moved_insts
  }
}
set touched_nets [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched_nets $name $net
  }
}
set destroyed 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO cells added [expr {[llength [$block getInsts]] - [dict size $placed_before]}], moved or resized $moved_insts"
puts "ECO nets touched [dict size $touched_nets], wires destroyed $destroyed"

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt -allow_congestion

# reroute
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter $::env(ECO_DRT_END_ITERATION) \
  -drc_report_iter_step 10 \
  -verbose 1
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set report [open $report_dir/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "ECO DRT violations: $markers"
if {![design_is_routed]} {
  error "design has unrouted nets"
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing on the new extraction
extract_corners $report_dir/$::env(TOP).spef
report_stage "after"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_design_area
write_db $::env(ECO_DB)
