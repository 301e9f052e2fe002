# Post-route repair that adds and resizes cells, then a new route of the block
source flow/common.tcl
source flow/offsets.tcl
read_stage_db $::env(ECO_DB)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set report_dir $::env(ECO_REPAIR_DIR)

# The incremental global route must be running before any edit, or the router's
# callbacks fail on the first new cell.
global_route -start_incremental
estimate_parasitics -placement
read_constraints_on_spef $::env(SDC_FUNC) $report_dir/routed.spef
report_stage ECO_REPAIR "before"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/setup_paths_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_before.rpt

# cells and places before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

set offset_groups [read_offset_groups]
set register_mean [register_means ECO_REPAIR]

proc group_arrivals {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach corner {ss ff} {
    foreach pin $pins {
      dict set times $corner,$pin [arrival $pin $corner]
    }
  }
  return $times
}

# Each group's feed and macro buffers take the sizes that bring its pins nearest the
# table at both corners, on the routed extraction.
set chosen {}
foreach group $offset_groups {
  lassign $group name pins offset_ss offset_ff
  lassign [group_buffers $pins] branch_names trunk feed_name
  set branches [get_cells $branch_names]
  set feed [get_cells $feed_name]
  set original [list [get_property $feed ref_name] [get_property [lindex $branches 0] ref_name]]
  set best [list {*}$original [offset_error $pins $offset_ss $offset_ff]]
  foreach branch_size $::env(CTS_BUFFERS) {
    foreach branch $branches {
      replace_cell $branch $branch_size
    }
    foreach feed_size $::env(CTS_MACRO_FEEDS) {
      replace_cell $feed $feed_size
      set error [offset_error $pins $offset_ss $offset_ff]
      if {abs($error) < abs([lindex $best 2])} {
        set best [list $feed_size $branch_size $error]
      }
    }
  }
  replace_cell $feed [lindex $best 0]
  foreach branch $branches {
    replace_cell $branch [lindex $best 1]
  }
  puts [format "ECO_REPAIR offset %s: feed %s, macro buffers %s (were %s), worst error %+.1f ps" $name \
    [lindex $best 0] [lindex $best 1] $original [lindex $best 2]]
  set macros [get_cells -of_objects [get_pins $pins]]
  set setup_in [[lindex [find_timing_paths -path_delay max -scenes [sta::find_scene ss] -to $macros -group_path_count 1] 0] slack]
  lappend chosen [list $name $pins $offset_ss $offset_ff $branches $trunk [get_full_name $feed] [lindex $best 2] \
    [group_arrivals $pins] [expr {$setup_in * 1e12}]]
}

# Input buffers that drive four or more loads at the smallest size take BUFx4f. The
# worst setup path of the third route started so, with a 112 ps edge out of a BUFx2
# into five loads, which repair_timing left alone. buffer_ports names its cells
# input<N>, and hold buffers can stand between a port and its buffer, so the name
# marks them.
set port_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match input* [$inst getName]] || ![regexp {^BUFx2_ASAP7_75t_(SL|L|R)$} $master -> flavour]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 4} {
    replace_cell [get_cells [$inst getName]] BUFx4f_ASAP7_75t_$flavour
    incr port_buffers
  }
}
puts "ECO_REPAIR input buffers upsized: $port_buffers"

# A group may also drop its feed, so that the trunk takes the clock from the macro root
# one buffer earlier. The input buffer's fastest sizes left it 14 ps late at SS on the
# sixth route. The extraction has no wire for the new connection, so each trial adds
# the change in arrival that placement estimates give to the routed arrival. A group
# drops its feed only where that gains ECO_REPAIR_FEED_GAIN_PS on the worst error and
# the paths into its macros keep the setup margin with the earlier clock.
estimate_parasitics -placement
set dropped_feeds {}
foreach entry $chosen {
  lassign $entry name pins offset_ss offset_ff branches trunk feed routed_error routed setup_in
  set estimated [group_arrivals $pins]
  set trunk_input [[$block findInst $trunk] findITerm A]
  set feed_input [[$block findInst $feed] findITerm A]
  set feed_net [$trunk_input getNet]
  set root_net [$feed_input getNet]
  set sizes [list [get_property [get_cells $trunk] ref_name] [get_property [lindex $branches 0] ref_name]]
  $trunk_input disconnect
  $trunk_input connect $root_net
  $feed_input disconnect

  set best [list {*}$sizes $routed_error]
  foreach trunk_size $::env(CTS_BUFFERS) {
    replace_cell [get_cells $trunk] $trunk_size
    foreach branch_size $::env(CTS_BUFFERS) {
      foreach branch $branches {
        replace_cell $branch $branch_size
      }
      estimate_parasitics -placement
      set trial [group_arrivals $pins]
      set worst 0.0
      set earliest 0.0
      foreach corner {ss ff} {
        set offset [expr {$corner eq "ss" ? $offset_ss : $offset_ff}]
        foreach pin $pins {
          set shift [expr {[dict get $trial $corner,$pin] - [dict get $estimated $corner,$pin]}]
          set error [expr {[dict get $routed $corner,$pin] + $shift - [dict get $register_mean $corner] - $offset}]
          if {abs($error) > abs($worst)} {
            set worst $error
          }
          if {$corner eq "ss"} {
            set earliest [expr {min($earliest, $shift)}]
          }
        }
      }
      set setup [expr {$setup_in + $earliest}]
      puts [format "ECO_REPAIR offset %s without feed: trunk %s, macro buffers %s, worst error %+.1f ps, setup into the macros %.1f ps" \
        $name $trunk_size $branch_size $worst $setup]
      if {abs($worst) < abs([lindex $best 2]) && $setup >= $::env(ECO_REPAIR_SETUP_MARGIN_PS)} {
        set best [list $trunk_size $branch_size $worst]
      }
    }
  }

  $trunk_input disconnect
  $trunk_input connect $feed_net
  $feed_input connect $root_net
  if {abs([lindex $best 2]) <= abs($routed_error) - $::env(ECO_REPAIR_FEED_GAIN_PS)} {
    lappend dropped_feeds [list $trunk $feed]
    set sizes [lrange $best 0 1]
    puts [format "ECO_REPAIR offset %s: feed %s to be dropped, trunk %s, macro buffers %s, worst error %+.1f ps estimated" \
      $name $feed {*}$sizes [lindex $best 2]]
  }
  replace_cell [get_cells $trunk] [lindex $sizes 0]
  foreach branch $branches {
    replace_cell $branch [lindex $sizes 1]
  }
}

# The resizer's parasitics are made whole again after the resizing above.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef_checked -corner $corner $report_dir/routed.spef
}
report_stage ECO_REPAIR "resized"

# repair
repair_design_with_test_nets -slew_margin $::env(ECO_REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_REPAIR_SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN_PS) -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN_PS) -verbose

# Useful skew where repair left setup misses: a register whose clock comes early gets a
# buffer on its clock pin, if its D has the hold and its Q the setup slack to spare.
proc worst_slack_at {pin_name side corner} {
  set paths [find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] \
    {*}[expr {$side eq "max" && [string match */CLK $pin_name] ? [list -from $pin_name] : [list -to $pin_name]}] -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}
# Endpoints first: a later search frees the path ends of an earlier one.
set misses {}
foreach path_end [find_timing_paths -path_delay max -scenes [sta::find_scene ss] -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
  lappend misses [list [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e12}]]
}
set skew_cells 0
foreach miss $misses {
  lassign $miss endpoint slack
  if {![regexp {^(.*)/(D|SI)$} $endpoint -> register]} continue
  set clock_pin $register/CLK
  if {[llength [get_pins -quiet $clock_pin]] != 1} continue
  set hold_ff [worst_slack_at $endpoint min ff]
  set setup_out [worst_slack_at $clock_pin max ss]
  if {$hold_ff < $::env(ECO_REPAIR_SKEW_SPARE_PS) || $setup_out < $::env(ECO_REPAIR_SKEW_SPARE_PS)} continue
  insert_buffer -buffer_cell $::env(ECO_REPAIR_SKEW_CELL) -load_pins [get_pins $clock_pin] -buffer_name skew_$skew_cells -net_name skew_net_$skew_cells
  incr skew_cells
  puts [format "ECO_REPAIR skew cell on %s: setup %.1f ps, hold at FF %.1f ps, setup from its output %.1f ps" $clock_pin $slack $hold_ff $setup_out]
}
puts "ECO_REPAIR skew cells: $skew_cells"
if {$skew_cells} {
  repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN_PS) -verbose
}

# scan shift hold
# Each endpoint that flow/eco_shift.tcl lists gets delay cells on its pin, or on the
# input of an output port's buffer, until the delay added at FF covers its miss and
# margin. The last cell goes again if func setup at SS falls below its margin.
proc earliest_arrival {pin corner} {
  sta::worst_slack_cmd min
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner " [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no arrival at $pin at $corner"
  }
  return [tcl::mathfunc::min {*}$times]
}

proc shift_load_pin {endpoint} {
  global block
  if {![llength [get_ports -quiet $endpoint]]} {
    return $endpoint
  }
  set driver [[[$block findBTerm $endpoint] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "output $endpoint has no port buffer to pad"
  }
  return "[string map {\\ {}} [[$driver getInst] getName]]/A"
}

# insert_buffer appends a number to the name that it is given, so the new cell is found
# as the driver of the pin that it was put before.
proc pin_driver_cell {pin name} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "no single driver of $pin after inserting $name"
  }
  set cell [get_cells -of_objects $driver]
  if {![string match $name* [get_full_name $cell]]} {
    error "$pin is driven by [get_full_name $cell], not by the new $name"
  }
  return $cell
}

set table [open $report_dir/shift_hold.csv]
gets $table header
if {$header ne "endpoint,slack_ss_ps,slack_ff_ps"} {
  error "$report_dir/shift_hold.csv: unexpected header $header"
}
set pad_cells 0
set short 0
set setup_floor $::env(ECO_REPAIR_SETUP_MARGIN_PS)
while {[gets $table line] >= 0} {
  lassign [split $line ,] endpoint slack_ss slack_ff
  set need [expr {$::env(ECO_REPAIR_SHIFT_MARGIN_PS) - min($slack_ss, $slack_ff)}]
  set load_pin [shift_load_pin $endpoint]
  set start [earliest_arrival $load_pin ff]
  set added 0.0
  set cells 0
  while {$added < $need && $cells < $::env(ECO_REPAIR_SHIFT_MAX_CELLS)} {
    set name holdshift$pad_cells
    insert_buffer -buffer_cell $::env(ECO_REPAIR_SHIFT_CELL) -load_pins [get_pins $load_pin] \
      -buffer_name $name -net_name ${name}_net
    set cell [pin_driver_cell $load_pin $name]
    incr pad_cells
    incr cells
    if {[worst_slack_at $endpoint max ss] < $setup_floor} {
      remove_buffers $cell
      incr pad_cells -1
      incr cells -1
      break
    }
    set added [expr {[earliest_arrival $load_pin ff] - $start}]
  }
  if {$added < $need} {
    incr short
  }
  puts [format "ECO_REPAIR shift hold %s: slack %.1f/%.1f ps at SS/FF, %d cells add %.1f ps at FF for %.1f" \
    $endpoint $slack_ss $slack_ff $cells $added $need]
}
close $table
puts "ECO_REPAIR shift hold cells: $pad_cells, endpoints left short: $short"

report_stage ECO_REPAIR "repaired, unrouted"

# The dropped feeds go only now. The extraction must fit the netlist it is read on, and
# the resizer stops on a net that changed under it (EST-0104), so the repairs above see
# the feeds in place. Their macros' setup margin was checked with the trial.
foreach entry $dropped_feeds {
  lassign $entry trunk feed
  set feed_inst [$block findInst $feed]
  set root_net [[$feed_inst findITerm A] getNet]
  set feed_net [[$feed_inst findITerm Y] getNet]
  set trunk_input [[$block findInst $trunk] findITerm A]
  $trunk_input disconnect
  $trunk_input connect $root_net
  [$feed_inst findITerm A] disconnect
  [$feed_inst findITerm Y] disconnect
  odb::dbInst_destroy $feed_inst
  odb::dbNet_destroy $feed_net
  puts "ECO_REPAIR feed $feed dropped, $trunk on [$root_net getName]"
}

# new and resized cells
set edited {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend edited $name
  }
}
set removed 0
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO_REPAIR new or resized cells: [llength $edited], removed cells: $removed"

# Every other cell is locked while the edited ones are legalized, so that only they move.
foreach inst [$block getInsts] {
  if {[lsearch -exact $edited [$inst getName]] < 0 && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name cell} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $cell 2]
  }
}
check_placement -verbose
global_connect

# only the edited cells may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $edited $name] < 0 && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "ECO_REPAIR: $moved locked cells moved"
}

# Every signal wire goes and the router routes the block again from its guides. The
# router routes every net that has guides over the wires that it finds, and with the
# unchanged nets' guides taken off it still met 932,195 markers at 30% of its first
# pass (runs/fourth_route.rst).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

puts "ECO_REPAIR DRT violations: [route_detailed $report_dir]"
report_hold_buffers ECO_REPAIR
write_db $::env(ECO_REPAIR_DB)
