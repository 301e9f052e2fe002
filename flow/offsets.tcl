# Offset groups of the clock table, for the ECO sessions

proc arrival {pin corner} {
  set time [clock_arrival $pin link_clk $corner]
  if {$time eq ""} {
    error "no link_clk arrival at $pin"
  }
  return $time
}

# offset groups from the table: name, macro clock pins, offsets at SS and FF
proc read_offset_groups {} {
  set block [ord::get_db_block]
  set groups {}
  set table [open $::env(CLOCK_OFFSETS)]
  gets $table header
  while {[gets $table line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line ,] name pattern offset_ss offset_ff
    set pins {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        if {[string match [string map {[ \\[ ] \\]} $pattern] $pin] && [$iterm getNet] ne "NULL"} {
          lappend pins $pin
        }
      }
    }
    if {![llength $pins]} {
      error "offset group $name matches no macro clock pin"
    }
    lappend groups [list $name $pins $offset_ss $offset_ff]
  }
  close $table
  return $groups
}

# Mean arrival over the registers at each corner. The macro branches leave the
# register tree at its root, so their trials do not move it.
proc register_means {stage} {
  sta::worst_slack_cmd max
  set means [dict create]
  foreach corner {ss ff} {
    set sum 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      if {[catch {arrival [get_full_name $pin] $corner} time]} continue
      set sum [expr {$sum + $time}]
      incr count
    }
    dict set means $corner [expr {$sum / $count}]
    puts [format "%s register mean arrival %s: %.1f ps over %d clock pins" $stage $corner [dict get $means $corner] $count]
  }
  return $means
}

# worst error of a group's pins against the table at both corners, in ps
proc offset_error {pins offset_ss offset_ff} {
  global register_mean
  sta::worst_slack_cmd max
  set worst 0.0
  foreach corner {ss ff} {
    set offset [expr {$corner eq "ss" ? $offset_ss : $offset_ff}]
    foreach pin $pins {
      set error [expr {[arrival $pin $corner] - [dict get $register_mean $corner] - $offset}]
      if {abs($error) > abs($worst)} {
        set worst $error
      }
    }
  }
  return $worst
}

# the one buffer that drives a set of pins
proc driving_buffer {pins} {
  set drivers [lsort -unique [lmap pin $pins {
    get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
  }]]
  if {[llength $drivers] != 1 || ![string match BUF* [get_property [get_cells $drivers] ref_name]]} {
    error "[lindex $pins 0] and its group are not driven by one buffer ($drivers)"
  }
  return $drivers
}

# A group's macro buffers drive its pins, a trunk buffer drives them, and a feed (or
# the macro root itself, where the repair ECO dropped the feed) drives the trunk.
proc group_buffers {pins} {
  set branches [lsort -unique [lmap pin $pins {driving_buffer [list $pin]}]]
  set trunk [driving_buffer [lmap branch $branches {string cat $branch /A}]]
  set feed [driving_buffer [list $trunk/A]]
  return [list $branches $trunk $feed]
}
