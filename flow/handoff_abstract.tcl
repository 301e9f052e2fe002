# Hand-off abstract of the routed block: LEF with its pins and the obstructions of every
# layer that it uses
source flow/common.tcl
read_stage_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set lef $::env(HANDOFF_DIR)/$::env(TOP).lef
write_abstract_lef -bloat_occupied_layers $lef

# pin access
# The whole-layer obstruction covers the pins on that layer too, and a router at the
# top then finds no access to them (DRT-0073). Each such layer's obstruction is
# written again as the block less its pins widened by the layer's minimum spacing. A
# pitch would uncover other nets' wires on the track beside a pin, which the router
# runs at minimum spacing there.
set die [$block getDieArea]
set openings {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      dict lappend openings [$layer getName] [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
}

set source [open $lef]
set lines [split [read $source] \n]
close $source
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
if {$start < 0} {
  error "$lef has no obstruction"
}
set end [lsearch -start $start -regexp $lines {^\s*END\s*$}]
set whole [list [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
set obstructions {}
set layer ""
set opened {}
foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
    lappend obstructions $line
    if {![dict exists $openings $layer]} continue
    set open [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach opening [dict get $openings $layer] {
      set open [odb::subtractSet $open $opening]
    }
    set rects [odb::getRectangles $open]
    foreach rect $rects {
      lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" [to_um [$rect xMin]] [to_um [$rect yMin]] [to_um [$rect xMax]] [to_um [$rect yMax]]]
    }
    lappend opened $layer
    puts "ABSTRACT $layer: [llength [dict get $openings $layer]] pin shapes opened, [llength $rects] obstruction rectangles"
    continue
  }
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1] || $layer eq ""} {
    error "$lef: unexpected obstruction line: $line"
  }
  if {$layer ni $opened} {
    lappend obstructions $line
    continue
  }
  foreach value [list $x0 $y0 $x1 $y1] edge $whole {
    if {abs($value - $edge) > 1e-6} {
      error "$lef: the obstruction on $layer is not the whole block: $line"
    }
  }
}

set sink [open $lef w]
puts -nonewline $sink [join [concat [lrange $lines 0 $start] $obstructions [lrange $lines $end end]] \n]
close $sink
puts "ABSTRACT: $lef, pins opened on [lsort $opened]"
