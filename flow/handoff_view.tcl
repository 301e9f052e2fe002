# Hand-off timing view of the routed block at one corner (HANDOFF_CORNER), in a session
# of its own: with several corners loaded, a view takes the slow corner's clock to
# output.
source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
set top $::env(TOP)
read_db $::env(FINAL_ODB)
read_corner_libraries $corner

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
read_constraints_on_spef $copy $::env(FINAL_SPEF) $corner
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

# view as the tool writes it
set plain [file join $::env(TMPDIR) ${top}_view_${corner}_plain_[pid].lib]
write_timing_model -scene $corner -library_name ${top}_$corner $plain

# inputs' check arcs on the flat netlist's delays
# write_timing_model sets the SDC's derates aside and times each input from an ideal
# transition, so its setup and hold arcs left out 5% of the data path and of the
# capture clock, and the port driver's transition into the first cell. We annotate
# the block with the delays that a session with the drivers computes, derated as the
# SDC says, and take the inputs' check arcs from a second view written on them. The
# port nets' delays hold the driver's own and stay out, as do the timing checks.
# Clock-to-output and clock tree arcs keep the first view's values, since their own
# differences are not yet mended (Integration notes, Port timing).
set raw [file join $::env(TMPDIR) ${top}_view_${corner}_[pid].sdf]
set ::env(HANDOFF_DELAYS) $raw
exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
  flow/handoff_view_delays.tcl >@ stdout 2>@ stderr

# derates from the constraints as read
set cell_derates {}
foreach line [split $written \n] {
  if {![string match set_timing_derate* $line]} continue
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
    set derate($side) $factor
  } elseif {[regexp {^set_timing_derate -cell_delay -(early|late) ([0-9.]+) \[get_lib_cells \{[^/]+/(\S+)\}\]$} $line -> side factor cell]} {
    dict set cell_derates $cell $side $factor
  } else {
    error "the view knows no derate of this form: $line"
  }
}
if {![info exists derate(early)] || ![info exists derate(late)]} {
  error "the constraints set no global early and late derate"
}

set source [open $raw]
set derated [file join $::env(TMPDIR) ${top}_view_${corner}_derated_[pid].sdf]
set sink [open $derated w]
set in_checks 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell]} {
    set factors [list $derate(early) $derate(late)]
    if {[dict exists $cell_derates $cell]} {
      set factors [list [dict get $cell_derates $cell early] [dict get $cell_derates $cell late]]
    }
  }
  if {[regexp {^\s*\(TIMINGCHECK} $line]} {
    set in_checks 1
    continue
  }
  if {$in_checks} {
    if {[regexp {^\s*\)\s*$} $line]} {
      set in_checks 0
    }
    continue
  }
  if {[regexp {^\s*\(INTERCONNECT (\S+)} $line -> from]} {
    if {[string first / $from] < 0} continue
    lassign [list $derate(early) $derate(late)] early late
  } elseif {[regexp {^\s*\(IOPATH} $line]} {
    lassign $factors early late
  } else {
    puts $sink $line
    continue
  }
  set scaled ""
  while {[regexp -indices {\((-?[0-9.]+)::(-?[0-9.]+)\)} $line triple min max]} {
    append scaled [string range $line 0 [expr {[lindex $triple 0] - 1}]]
    append scaled [format "(%.4f::%.4f)" [expr {[string range $line {*}$min] * $early}] [expr {[string range $line {*}$max] * $late}]]
    set line [string range $line [expr {[lindex $triple 1] + 1}] end]
  }
  puts $sink $scaled$line
}
close $source
close $sink
file delete $raw

# The SDF names the conditional arcs of some cells, which the reader does not match
# and need not: every cell arc is annotated all the same, as the count below shows.
suppress_message STA 191
read_sdf $derated
unsuppress_message STA 191
file delete $derated
tee -variable annotated -quiet {report_annotated_delay}
puts $annotated
foreach kind {{cell arcs} {internal net arcs} {net arcs to primary outputs}} {
  if {![regexp "$kind\\s+\\d+\\s+\\d+\\s+0\\s" $annotated]} {
    error "not every one of the $kind is annotated"
  }
}
set checks [file join $::env(TMPDIR) ${top}_view_${corner}_checks_[pid].lib]
write_timing_model -scene $corner -library_name ${top}_$corner $checks

# view
# Both views come out of one cell in one order, so they must agree line by line but
# for the values.
set views {}
foreach path [list $plain $checks] {
  set source [open $path]
  lappend views [split [read $source] \n]
  close $source
  file delete $path
}
lassign $views first second
if {[llength $first] != [llength $second]} {
  error "the two views differ in length"
}
set merged {}
set check_arc 0
set taken 0
foreach line $first other $second {
  if {[regexp {^\s*timing\(\)} $line]} {
    set check_arc 0
  } elseif {[regexp {^\s*timing_type : (setup|hold|recovery|removal)_} $line]} {
    set check_arc 1
  }
  if {$line ne $other} {
    if {![regexp {^\s*values\(} $line]} {
      error "the two views part at: $line"
    }
    if {$check_arc} {
      set line $other
      incr taken
    }
  }
  lappend merged $line
}
set sink [open $::env(HANDOFF_DIR)/${top}_$corner.lib w]
puts -nonewline $sink [join $merged \n]
close $sink
puts "VIEW $corner: $taken check arc values from the annotated view"
