# Kit views, corners and parasitics for the OpenROAD stages
set lib_dir $::env(LIB_DIR)
set lef_dir $::env(LEF_DIR)
set vt_list $::env(SYNTH_VT)
set macros $::env(MACROS)
set_thread_count $::env(NUM_THREADS)

proc vt_tag {vt} {
  return [string map {VT ""} $vt]
}

proc read_lefs {} {
  global lef_dir vt_list macros
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
}

# Sequential cells without the clock gates' conditional arcs
# The kit's ICG clock-to-output arcs carry a when condition on ENA and SE, with which
# OpenSTA passes no clock edge once scan_en is held at 1, so that every register behind
# a gate went untimed in shift mode (40 ps of hold missed at FF on the fourth route).
# Sign-off times those arcs without the condition; each session reads a copy without it.
proc read_sequential_liberty {corner kit_corner vt} {
  global lib_dir
  set source [open [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]]
  set text [read $source]
  close $source
  set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
  if {$count == 0} {
    error "no clock gate condition in the $vt $kit_corner sequential library"
  }
  set copy [file join $::env(TMPDIR) seq_${vt}_${kit_corner}_[pid].lib]
  set sink [open $copy w]
  puts -nonewline $sink $text
  close $sink
  read_liberty -corner $corner $copy
  file delete $copy
}

# Slow and fast corners. The macros have only a typical view, which serves both.
proc read_libraries {} {
  global lib_dir vt_list macros
  define_corners ss ff
  foreach {corner kit_corner} {ss SS ff FF} {
    foreach vt $vt_list {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_220122.lib.gz]
      }
      read_sequential_liberty $corner $kit_corner $vt
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# One corner alone (ss, tt or ff), for views that must not mix corners
proc read_corner_libraries {corner} {
  global lib_dir vt_list macros
  set kit_corner [string toupper $corner]
  define_corners $corner
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_220122.lib.gz]
    }
    read_sequential_liberty $corner $kit_corner $vt
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# The kit's extraction values; M8 and M9 get the rules' resistance so that the drop
# analysis runs at all.
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  set_wire_rc -clock -layer M5
}

proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
}

proc read_stage_db {db} {
  if {![file exists $db]} {
    error "missing $db"
  }
  read_db $db
  read_libraries
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The clock mux behind a clock port: the one cell on the port's net, an AO22 since the
# kit has no MUX2
proc clock_mux {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set cells [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $cells] != 1} {
    error "$port reaches [llength $cells] cells, not one clock mux"
  }
  set mux [lindex $cells 0]
  if {![string match AO22* [[$mux getMaster] getName]]} {
    error "$port reaches [$mux getName] ([[$mux getMaster] getName]), not a clock mux"
  }
  return $mux
}

# Reads an SDC and stops on any warning while it is read, such as a name that
# matches nothing.
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    error "missing $sdc"
  }
  tee -variable messages -quiet [list read_sdc $sdc]
  puts -nonewline $messages
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $messages]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings while reading"
  }
}

# repair_design with the test nets free. The func SDC holds scan_en and test_mode by
# case analysis, which hides their nets from repair_design; scan_en reaches every scan
# flop and clock gate, so its tree is repaired with the case analysis lifted, and the
# case analysis is set again after.
proc repair_design_with_test_nets {args} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design {*}$args
  set_case_analysis 0 $test_ports
}

# Reads a SPEF and stops on any warning, such as a node that names no pin: the
# parasitics must fit the layout exactly.
proc read_spef_checked {args} {
  tee -variable messages -quiet [list read_spef {*}$args]
  puts -nonewline $messages
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $messages]
  if {[llength $warnings]} {
    error "read_spef $args: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Worst and total slack at both corners, one line each, tagged for the stage's log
proc report_stage {stage label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "%s %s %s %s WNS %.1f ps TNS %.1f ps" $stage $label $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
}

# The SDC on a routed block, after its extraction. Its port budgets count from the
# register nearest the mean clock arrival, which is chosen while the SDC is read, so
# the parasitics must be there first; the SDC's loads then count only once the
# parasitics are read again.
proc read_constraints_on_spef {sdc spef {corners {ss ff}}} {
  foreach corner $corners {
    read_spef_checked -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $sdc
  foreach corner $corners {
    read_spef_checked -corner $corner $spef
  }
}

# Cell name without its threshold flavour: the three flavours share pins and outline
proc footprint {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
  return $base
}

# instance/pin -> net, for every connected pin
proc pin_nets {block} {
  set connections [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set connections [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  return $connections
}

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Hold buffers (named hold* by the resizer) and their share of the cell area
proc report_hold_buffers {stage} {
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "%s hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells" $stage $hold_count $hold_area \
    [expr {100 * $hold_area / $cell_area}] $cell_area]
}

# Mid-point of the early and late arrival of a clock's rising edge at a pin at one
# corner, in ps, or empty where the clock does not reach the pin
proc clock_arrival {pin clock corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Detailed route on the session's guides; stops on unrouted nets and returns the
# number of markers in the router's report
proc route_detailed {report_dir} {
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -drc_report_iter_step 10 \
    -verbose 1
  set markers 0
  if {[file exists $report_dir/route_drc.rpt]} {
    set report [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  if {![design_is_routed]} {
    error "design has unrouted nets"
  }
  return $markers
}
