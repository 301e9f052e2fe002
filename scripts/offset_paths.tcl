# Worst setup path at SS of each scheduled offset's path (constraints/clock_offsets.csv,
# start to end), on a routed database with its SPEF, as CSV for scripts/offset_table.py
source flow/common.tcl
foreach name {OFFSET_DB OFFSET_SPEF OFFSET_OUT CLOCK_OFFSETS SDC_FUNC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(OFFSET_DB) $::env(OFFSET_SPEF) $::env(CLOCK_OFFSETS)] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
read_db $::env(OFFSET_DB)
read_corner_libraries ss
read_constraints_on_spef $::env(SDC_FUNC) $::env(OFFSET_SPEF) ss
report_worst_slack -max -digits 1

# Offset patterns take * as their only wildcard, since flat names carry brackets.
proc matching_cells {pattern} {
  set expression "^[join [lmap part [split $pattern *] {regsub -all {[][\\.^$+?(){}|]} $part {\\&}}] .*]\$"
  set found {}
  foreach cell [get_cells *] {
    if {[regexp $expression [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set table [open $::env(CLOCK_OFFSETS)]
set out [open $::env(OFFSET_OUT) w]
puts $out "group,start,end,slack_ps"
set header ""
while {[gets $table line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  if {$header eq ""} {
    set header $line
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 5 || ![regexp {^(\S+) to (\S+( \S+)*)$} [lindex $fields 4] -> from to]} {
    error "$::env(CLOCK_OFFSETS): $line"
  }
  set group [lindex $fields 0]
  set starts [matching_cells $from]
  set ends {}
  foreach pattern $to {
    set found [matching_cells $pattern]
    if {![llength $found]} {
      error "offset group $group: $pattern matches no cell"
    }
    lappend ends {*}$found
  }
  if {![llength $starts] || ![llength $ends]} {
    error "offset group $group: $from matches [llength $starts] cells and $to [llength $ends]"
  }
  set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "offset group $group: no path from $from to $to"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [expr {[get_property $path slack]}]
  puts $out [format "%s,%s,%s,%.1f" $group $start $end $slack]
  puts [format "OFFSET PATH %s: %s to %s, slack %.1f ps" $group $start $end $slack]
}
close $table
close $out
