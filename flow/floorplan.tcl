# Floorplan: outline, macros, pins, taps and supply grid
source flow/common.tcl
read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

# Outline from the synthesized area. The scan flops come after this stage, so their
# extra area is counted here from the twin of each flop.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [to_um [$twin getWidth]] * [to_um [$twin getHeight]] - $area}]
  }
}

# Width and height meet the row and M4 track grids every 2.16 um.
set grid 2.16
set core_area [expr {($cell_area + $scan_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_width [expr {$grid * round(sqrt($core_area * $::env(CORE_ASPECT)) / $grid)}]
set core_height [expr {$grid * round($core_area / $core_width / $grid)}]
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "FLOORPLAN cells %.1f um2, scan %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "FLOORPLAN die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

source flow/macro_place.tcl
source flow/pin_place.tcl

# Taps. Rows cut beside a macro that are too short for a tap are removed, so that
# no cell can land out of a tap's reach.
tapcell \
  -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_UM) \
  -halo_width_y $::env(MACRO_HALO_UM)

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {!$has_tap} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "FLOORPLAN rows without a tap removed: $removed"

source flow/pdn.tcl

write_db $::env(FLOORPLAN_DB)
