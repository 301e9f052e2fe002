# Worst setup and hold slack at each listed port, at one corner, in a plain OpenSTA
# session: the flat netlist with its SPEF, or the block's Liberty view under a top
# that holds one instance of it. scripts/check_views.py runs it and compares the two.
# Run with: sta -no_init -no_splash -exit scripts/port_slacks.tcl
foreach name {SLACK_CORNER SLACK_NETLIST SLACK_TOP SLACK_SDC SLACK_PORTS SLACK_OUT LIB_DIR SYNTH_VT MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner [string toupper $::env(SLACK_CORNER)]
set view [expr {[info exists ::env(SLACK_VIEW)] ? $::env(SLACK_VIEW) : ""}]
set spef [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : ""}]
foreach file [concat $::env(SLACK_NETLIST) $::env(SLACK_SDC) $::env(SLACK_PORTS) $view $spef] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# kit views, which the top's drivers need too
# The sequential libraries keep the clock gates' when condition, which the flow's
# sessions take off. This script runs in func mode only, where scan_en is held at 0 and
# the condition reduces to ENA.
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_220122.lib.gz]
  }
  read_liberty [glob $::env(LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
foreach macro $::env(MACROS) {
  read_liberty $::env(LIB_DIR)/$macro.lib
}
if {$view ne ""} {
  read_liberty $view
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)
if {$spef ne ""} {
  read_spef $spef
}

sta::redirect_string_begin
set failed [catch {read_sdc $::env(SLACK_SDC)} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "$::env(SLACK_SDC): $error"
}
if {[regexp -line {^.*(?:Warning|Error).*$} $messages found]} {
  error "$::env(SLACK_SDC): $found"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slack at a port is the worst of the paths through it, which for these ports are the
# paths between the port and its registers.
set source [open $::env(SLACK_PORTS)]
set ports [split [string trim [read $source]] \n]
close $source
set out [open $::env(SLACK_OUT) w]
puts $out "port,setup_ps,hold_ps"
foreach name $ports {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "no port $name"
  }
  set values {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : ""}]
  }
  puts $out [join [concat [list $name] $values] ,]
}
close $out
puts "PORT SLACKS $corner: [llength $ports] ports in $::env(SLACK_OUT)"
