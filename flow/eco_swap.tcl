# Threshold swaps once more, on the repaired block's new routing: setup swaps as in
# flow/eco.tcl, then hold misses at FF taken up by slower flavours on their data paths
# where setup at SS keeps its margin. ECO_SWAP_STEP is choose or apply.
set ::env(DRT_DB) $::env(ECO_REPAIR_DB)
set ::env(ECO_DIR) $::env(ECO_SWAP_DIR)
set ::env(ECO_SWAPS) $::env(ECO_SWAP_DIR)/swaps.txt
if {$::env(ECO_SWAP_STEP) eq "apply"} {
  set ::env(ECO_DB) $::env(ECO_SWAP_DB)
  source flow/eco_apply.tcl
  exit
}
source flow/eco.tcl

# hold swaps, one data-path cell at a time, towards the R flavour
set setup_floor [expr {$::env(ECO_SETUP_MARGIN_PS) * 1e-12}]
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay min -scenes [sta::find_scene ff] -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [sta::is_clock $pin]} continue
      lappend cells [$inst getName]
    }
  }
  set changed 0
  foreach name [lsort -unique $cells] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} continue
    set slower [expr {$flavour eq "SL" ? "L" : "R"}]
    replace_cell [get_cells $name] ${base}_ASAP7_75t_$slower
    if {[sta::worst_slack_scene [sta::find_scene ss] max] < $setup_floor} {
      replace_cell [get_cells $name] $master
    } else {
      incr changed
    }
  }
  incr hold_swaps $changed
  puts "ECO hold round $round: swaps $changed"
  if {!$changed} break
}
report_stage ECO "after hold swaps"
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt

set swap_file [open $::env(ECO_SWAPS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set after [[$inst getMaster] getName]
  if {$after ne [dict get $masters_before $name]} {
    if {[footprint $after] ne [footprint [dict get $masters_before $name]]} {
      error "ECO hold swap changed the footprint of $name"
    }
    puts $swap_file [list $name $after]
  }
}
close $swap_file
puts "ECO threshold swaps with hold: [expr {$swaps + $hold_swaps}]"
