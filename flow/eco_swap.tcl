# Threshold swaps on the repaired block, func and shift hold included
set ::env(DRT_DB) $::env(ECO_REPAIR_DB)
set ::env(ECO_DIR) $::env(ECO_SWAP_DIR)
set ::env(ECO_SWAPS) $::env(ECO_SWAP_DIR)/swaps.txt
set shift_cells_file $::env(ECO_SWAP_DIR)/shift_cells.txt

# data-path cells of the hold paths below a slack (ps) at either corner
proc hold_path_cells {slack_max} {
  set cells {}
  foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -scenes [sta::find_scene $corner] -slack_max $slack_max \
                        -group_path_count 100000 -endpoint_path_count 1] {
      puts [format "%s hold %s: %.1f ps at %s" $::env(ECO_SWAP_STEP) [get_full_name [[$path_end path] pin]] \
        [expr {[$path_end slack] * 1e12}] $corner]
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && ![sta::is_clock $pin]} {
          lappend cells [$inst getName]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# One session holds one mode, so shift hold is listed and checked in sessions of their own.
switch $::env(ECO_SWAP_STEP) {
  apply {
    set ::env(ECO_DB) $::env(ECO_SWAP_DB)
    source flow/eco_apply.tcl
    exit
  }
  shift - check {
    # The swaps keep every wire, so the check reads the choose session's extraction.
    source flow/common.tcl
    source flow/extraction.tcl
    set report_dir $::env(ECO_SWAP_DIR)
    if {$::env(ECO_SWAP_STEP) eq "shift"} {
      read_stage_db $::env(ECO_REPAIR_DB)
      set_parasitics
      extract_block $report_dir/shift.spef
      read_constraints_on_spef $::env(SDC_SHIFT) $report_dir/shift.spef
      set slack_max $::env(ECO_SWAP_SHIFT_MARGIN_PS)
    } else {
      read_stage_db $::env(ECO_SWAP_DB)
      set_parasitics
      read_constraints_on_spef $::env(SDC_SHIFT) $report_dir/routed.spef
      # The check only reports the misses that are left, and sign-off judges shift hold.
      set slack_max 0
    }
    report_stage ECO_SWAP_SHIFT $::env(ECO_SWAP_STEP)
    report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/shift_hold_$::env(ECO_SWAP_STEP).rpt
    set cells [hold_path_cells $slack_max]
    if {$::env(ECO_SWAP_STEP) eq "shift"} {
      set listing [open $shift_cells_file w]
      puts $listing [join $cells \n]
      close $listing
      puts "ECO_SWAP_SHIFT cells on hold paths below $slack_max ps: [llength $cells]"
    }
    exit
  }
}
source flow/eco.tcl

# Clock flavours of the offset groups
# Each group's macro buffers, trunk and feed take the flavours that bring its pins
# nearest the table at both corners, where setup at SS keeps its margin. A flavour swap
# keeps every wire, so the routed extraction times each trial as built. The macro root
# is left alone where a group's trunk hangs from it, since the other group shares it.
# On the seventh route the repair ECO's dropped feed loaded the root, and the retry
# buffer's macros came 14.1 ps late at SS.
source flow/offsets.tcl
set setup_floor [expr {$::env(ECO_SETUP_MARGIN_PS) * 1e-12}]
set offset_groups [read_offset_groups]
set register_mean [register_means ECO_SWAP]
proc set_flavour {name flavour} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $master _ASAP7_75t_$flavour new]} {
    error "$name ($master) has no flavour"
  }
  replace_cell [get_cells $name] $new
}

# next faster flavour of a cell, or empty for the SL flavour
proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
    return ""
  }
  return ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]
}

# worst setup slack at SS into a set of cells, in seconds
proc setup_into {cells} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay max -scenes [sta::find_scene ss] -to $cells -group_path_count 1 \
                      -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

# Setup room for an offset group. Its flavours can bring its pins earlier only as far as
# setup into its macros allows, and one tight path into a macro can hold the whole group
# late (the retry buffer's macros at +10.6 ps on the eleventh route, with +5.1 ps of setup
# into them). The data-path cells of the paths into the group's macros that lie within
# OFFSET_SETUP_ROOM_PS of the floor take the next faster flavour, one at a time. A swap
# stays where setup into the macros gains, setup at SS elsewhere keeps the floor, and hold
# at FF keeps the lower of its value before and the same margin.
proc offset_setup_room {pins} {
  global setup_floor
  set macros [get_cells [lsort -unique [lmap pin $pins {get_full_name [get_cells -of_objects [get_pins $pin]]}]]]
  # find_timing_paths takes its slack limit in ps
  set limit_ps [expr {$setup_floor * 1e12 + $::env(OFFSET_SETUP_ROOM_PS)}]
  set setup_before [setup_into $macros]
  set setup_keep [expr {min([sta::worst_slack_scene [sta::find_scene ss] max], $setup_floor)}]
  set hold_keep [expr {min([sta::worst_slack_scene [sta::find_scene ff] min], $setup_floor)}]
  set swaps 0
  for {set round 1} {$round <= 3} {incr round} {
    # names first: a timing update after a swap frees the paths that the search returned
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -scenes [sta::find_scene ss] -to $macros -slack_max $limit_ps \
                        -group_path_count 100 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [sta::is_clock $pin] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} continue
        lappend cells [$inst getName]
      }
    }
    set changed 0
    foreach name [lsort -unique $cells] {
      set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
      set faster [faster_master $master]
      if {$faster eq ""} continue
      set slack [setup_into $macros]
      replace_cell [get_cells $name] $faster
      if {[setup_into $macros] <= $slack || [sta::worst_slack_scene [sta::find_scene ss] max] < $setup_keep ||
          [sta::worst_slack_scene [sta::find_scene ff] min] < $hold_keep} {
        replace_cell [get_cells $name] $master
      } else {
        incr changed
      }
    }
    incr swaps $changed
    if {!$changed} break
  }
  return [list $swaps [expr {$setup_before * 1e12}] [expr {[setup_into $macros] * 1e12}]]
}

foreach group $offset_groups {
  lassign $group name pins offset_ss offset_ff
  lassign [offset_setup_room $pins] swaps setup_before setup_after
  puts [format "ECO offset %s: %d setup-room swaps, setup into the macros %+.1f ps (was %+.1f)" \
    $name $swaps $setup_after $setup_before]
  lassign [group_buffers $pins] branches trunk feed
  set roles [list $branches [list $trunk]]
  if {[llength [[[[$block findInst $feed] findITerm Y] getNet] getITerms]] == 2} {
    lappend roles [list $feed]
  }
  set flavours [lmap role $roles {regsub {.*_ASAP7_75t_} [[[$block findInst [lindex $role 0]] getMaster] getName] {}}]
  set before [offset_error $pins $offset_ss $offset_ff]
  set best [list $flavours $before]
  set trials [list {}]
  foreach role $roles {
    set trials [concat {*}[lmap trial $trials {lmap flavour {R L SL} {concat $trial $flavour}}]]
  }
  foreach trial $trials {
    foreach role $roles flavour $trial {
      foreach cell $role {
        set_flavour $cell $flavour
      }
    }
    set error [offset_error $pins $offset_ss $offset_ff]
    if {abs($error) < abs([lindex $best 1]) && [sta::worst_slack_scene [sta::find_scene ss] max] >= $setup_floor} {
      set best [list $trial $error]
    }
  }
  foreach role $roles flavour [lindex $best 0] {
    foreach cell $role {
      set_flavour $cell $flavour
    }
  }
  puts [format "ECO offset %s: flavours %s for the macro buffers, trunk and feed (were %s), worst error %+.1f ps (was %+.1f)" \
    $name [lindex $best 0] $flavours [lindex $best 1] $before]
}
report_stage ECO "after offset flavours"

# slower flavour of a cell, or empty for the R flavour
proc slower_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} {
    return ""
  }
  return ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]
}

# hold swaps, one data-path cell at a time, towards the R flavour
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
    set master [[[$block findInst $name] getMaster] getName]
    set slower [slower_master $master]
    if {$slower eq ""} continue
    replace_cell [get_cells $name] $slower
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

# Cells on the shift hold paths go to the R flavour where func setup at SS allows. A
# capture register's own hold requirement can grow with its new flavour, which is why
# the check session times shift hold again.
set listing [open $shift_cells_file]
set shift_cells [split [string trim [read $listing]] \n]
close $listing
set shift_swaps 0
foreach name $shift_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$shift_cells_file: no instance $name"
  }
  set master [[$inst getMaster] getName]
  while {[set slower [slower_master [[$inst getMaster] getName]]] ne ""} {
    replace_cell [get_cells $name] $slower
  }
  if {[[$inst getMaster] getName] eq $master} continue
  if {[sta::worst_slack_scene [sta::find_scene ss] max] < $setup_floor} {
    replace_cell [get_cells $name] $master
  } else {
    incr shift_swaps
  }
}
puts "ECO shift hold swaps: $shift_swaps of [llength $shift_cells] cells"
report_stage ECO "after shift hold swaps"
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical.rpt

set swap_file [open $::env(ECO_SWAPS) w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set after [[$inst getMaster] getName]
  if {$after ne [dict get $masters_before $name]} {
    if {[footprint $after] ne [footprint [dict get $masters_before $name]]} {
      error "ECO hold swap changed the footprint of $name"
    }
    puts $swap_file [list $name $after]
    incr swapped
  }
}
close $swap_file
puts "ECO threshold swaps with hold: $swapped"
