# Threshold swaps on the routed block, chosen here and made by flow/eco_apply.tcl
source flow/common.tcl
source flow/extraction.tcl
read_stage_db $::env(DRT_DB)
set_parasitics
set_flow_dont_use
set block [ord::get_db_block]
set report_dir $::env(ECO_DIR)

# Parasitics of the routed block, over the placement estimates, so that every net keeps
# its extracted values. The incremental global route is started first, since without it
# the router's callback crashed on the first swap (grt::GlobalRouter::addDirtyNet).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
estimate_parasitics -placement
extract_block $report_dir/routed.spef
read_constraints_on_spef $::env(SDC_FUNC) $report_dir/routed.spef
report_stage ECO "before"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths_before.rpt

# cells and the net on every pin, before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set connections_before [pin_nets $block]

# A swap between the L, R and SL flavours keeps the footprint and pins, so no wire
# changes. Pin swaps would leave the wires on the old pins, so they are off with every
# move that adds, removes or moves a cell.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose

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

# A swap that speeds a path can break hold at the fast corner. Every swapped cell on a
# path that misses hold there goes back to its old cell; a few rounds settle it.
for {set round 1} {$round <= 3} {incr round} {
  set undone 0
  foreach path_end [find_timing_paths -path_delay min -scenes [sta::find_scene ff] -slack_max 0 \
                      -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set name [$inst getName]
      if {![dict exists $masters_before $name]} continue
      set before [dict get $masters_before $name]
      if {[[$inst getMaster] getName] ne $before} {
        replace_cell [get_cells $name] $before
        incr undone
      }
    }
  }
  puts "ECO round $round: swaps undone for hold at FF: $undone"
  if {!$undone} break
}
report_stage ECO "after"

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
set connections_after [pin_nets $block]
if {[dict size $connections_after] != [dict size $connections_before]} {
  error "ECO changed the number of connected pins"
}
dict for {pin net} $connections_before {
  if {![dict exists $connections_after $pin] || [dict get $connections_after $pin] ne $net} {
    error "ECO moved pin $pin off net $net"
  }
}

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
# The swaps, for flow/eco_apply.tcl to make on the routed database in a session of its
# own. Here the incremental global route marks the swapped cells' nets dirty and takes
# their wires off (53 nets on the third route), so this database is not written.
set swap_file [open $::env(ECO_SWAPS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set after [[$inst getMaster] getName]
  if {$after ne [dict get $masters_before $name]} {
    puts $swap_file "$name $after"
  }
}
close $swap_file
