# Hand-off timing view of the routed block at one corner (HANDOFF_CORNER), in a session
# of its own: with several corners loaded, a view takes the slow corner's clock to
# output.
source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
set top $::env(TOP)
read_db $::env(FINAL_ODB)
read_corner_libraries $corner
read_spef_checked $::env(FINAL_SPEF)

# constraints without the ports' drivers
# write_timing_model counts a port's driving cell into every arc, the clock port's
# too, and set_drive does not take a driving cell off. We read a copy of the SDC
# without its set_driving_cell lines instead, since the integrator's drivers belong
# to the top.
set source [open $::env(SDC_FUNC)]
set lines [split [read $source] \n]
close $source
set kept {}
set left_out 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "$::env(SDC_FUNC): a set_driving_cell continues on the next line"
    }
    incr left_out
    continue
  }
  lappend kept $line
}
set copy [file join $::env(TMPDIR) ${top}_view_${corner}_[pid].sdc]
set sink [open $copy w]
puts -nonewline $sink [join $kept \n]
close $sink
set ::clock_tree_built 1
read_constraints $copy
file delete $copy
puts "VIEW $corner: $left_out set_driving_cell lines left out of $::env(SDC_FUNC)"

# The constraints as the view sees them must name no driving cell.
set state [file join $::env(TMPDIR) ${top}_view_${corner}_state_[pid].sdc]
write_sdc -no_timestamp $state
set source [open $state]
set written [read $source]
close $source
file delete $state
if {[regexp -line {^\s*set_driving_cell.*$} $written found]} {
  error "a driving cell is still set: $found"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# reference arrivals
# Port budgets count from the clock arrival at a reference register near the mean,
# which the hand-off SDC names, so flow/handoff_sdc.tcl runs first. That register's
# early and late arrival here, without the clock port's driver, is what the top adds
# to a budget (doc/integration.rst, Port timing).
set source [open $::env(HANDOFF_DIR)/$top.func.sdc]
set sdc [read $source]
close $source
set clocks [open $::env(HANDOFF_DIR)/${top}_${corner}_clocks.csv w]
puts $clocks "clock,reference_pin,early_ps,late_ps,mean_arrival_ps"
foreach clock {link_clk hclk} {
  set pattern [format {get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{(\S+)\}\]} $clock]
  if {![regexp $pattern $sdc -> name]} {
    error "$top.func.sdc names no reference pin for $clock"
  }
  set vertex [lindex [[get_pins $name] vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "\\m$clock \\^ \\(clock prop\\)" [$path tag]]} {
        dict lappend found $side [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "$name has no $clock arrival at $corner"
  }
  set early [tcl::mathfunc::min {*}[dict get $found min]]
  set late [tcl::mathfunc::max {*}[dict get $found max]]
  set mean [mean_clock_arrival $clock]
  puts $clocks [format "%s,%s,%.1f,%.1f,%.1f" $clock $name $early $late $mean]
  puts [format "VIEW %s: %s reference %s, early %.1f ps, late %.1f ps, mean arrival %.1f ps" $corner $clock $name $early $late $mean]
}
close $clocks

write_timing_model -scene $corner -library_name ${top}_$corner $::env(HANDOFF_DIR)/${top}_$corner.lib
