# Scan clock balance and shift hold repair, with the shift SDC alone
source flow/common.tcl
read_stage_db $::env(CTS_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
estimate_parasitics -placement
report_stage SHIFT "before balance"

# clock pins below a mux, through buffers, inverters and clock gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# mean of the early and late arrival of scan_clk's rising edge over the pins, in ps
proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival $pin scan_clk $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count == 0} {
    error "no scan_clk arrival at any of [llength $pins] clock pins"
  }
  return [expr {$sum / $count}]
}

set hclk_mux [clock_mux hclk]
set link_mux [clock_mux link_clk]
set hclk_sinks [tree_sinks [[$hclk_mux findITerm Y] getNet]]
set link_sinks [tree_sinks [[$link_mux findITerm Y] getNet]]
puts "SHIFT clock pins: [llength $hclk_sinks] below the hclk mux, [llength $link_sinks] below the link_clk mux"

# link_clk tree minus hclk tree at each corner, in ps
proc tree_difference {} {
  global hclk_sinks link_sinks
  set difference {}
  foreach corner {ss ff} {
    set hclk [mean_arrival $hclk_sinks $corner]
    set link [mean_arrival $link_sinks $corner]
    puts [format "SHIFT insertion %s: hclk tree %.1f ps, link_clk tree %.1f ps, difference %.1f ps" $corner $hclk $link [expr {$link - $hclk}]]
    dict set difference $corner [expr {$link - $hclk}]
  }
  return $difference
}

proc worst_difference {difference} {
  return [tcl::mathfunc::max [expr {abs([dict get $difference ss])}] [expr {abs([dict get $difference ff])}]]
}

# In test mode scan_clk reaches the hclk tree, the shorter one, ahead of the link_clk
# tree, so hclk registers launch early into the link domain. Delay cells go one at a
# time onto the hclk mux's test input, each beside the mux, for as long as the worse
# corner's difference shrinks.
set difference [tree_difference]
lassign [$hclk_mux getLocation] mux_x mux_y
set balance_cells {}
for {set index 0} {$index < $::env(SHIFT_BALANCE_MAX_CELLS)} {incr index} {
  insert_buffer -buffer_cell $::env(SHIFT_BALANCE_CELL) -load_pins [get_pins [$hclk_mux getName]/B1] \
    -location [list [to_um $mux_x] [to_um $mux_y]] -buffer_name scan_balance_$index -net_name scan_balance_net_$index
  set cell [[[[$hclk_mux findITerm B1] getNet] getFirstOutput] getInst]
  if {[[$cell getMaster] getName] ne $::env(SHIFT_BALANCE_CELL)} {
    error "no delay cell drives [$hclk_mux getName]/B1"
  }
  estimate_parasitics -placement
  set trial [tree_difference]
  if {[worst_difference $trial] >= [worst_difference $difference]} {
    remove_buffers [get_cells [$cell getName]]
    estimate_parasitics -placement
    break
  }
  lappend balance_cells [$cell getName]
  set difference $trial
}
puts "SHIFT balance cells: [llength $balance_cells] of $::env(SHIFT_BALANCE_CELL)"
set difference [tree_difference]
report_stage SHIFT "before repair"
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(SHIFT_DIR)/hold_before.rpt

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) -verbose
puts "SHIFT hold buffers added: [expr {[llength [$block getInsts]] - $cells_before}]"

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage SHIFT "repaired"
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(SHIFT_DIR)/hold_paths.rpt
write_db $::env(SHIFT_DB)
