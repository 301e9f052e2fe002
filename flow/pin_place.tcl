# Pins by port prefix, in bus order along each edge. Layers alternate within a group,
# so that neighbours on one layer stand two slots apart.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set pin_length 0.2

# edge, start and end as fractions of the edge, port patterns
set pin_groups {
  {south 0.02 0.40 {phy_rx_*}}
  {south 0.43 0.47 {link_clk link_rst_n}}
  {south 0.50 0.98 {phy_tx_*}}
  {north 0.02 0.40 {tl_rx_*}}
  {north 0.50 0.98 {tl_tx_*}}
  {west  0.72 0.96 {hclk hresetn ahb_*}}
  {east  0.04 0.20 {scan_clk scan_en test_mode scan_in* scan_out*}}
}

proc track_of {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set first [to_um [lindex $origins 0]]
  set pitch [to_um [expr {[lindex $origins 1] - [lindex $origins 0]}]]
  return [list $first $pitch [to_um [$layer getWidth]]]
}

proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [format "%s %06d" $base $index]
  }
  return [format "%s %06d" $name 0]
}

set placed {}
foreach group $pin_groups {
  lassign $group edge start end patterns
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $placed $name] >= 0} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  set names [lsort -command {apply {{a b} {string compare [port_key $a] [port_key $b]}}} $names]
  if {$edge in {south north}} {
    set layers $::env(PIN_LAYERS_NS)
    set length $die_width
  } else {
    set layers $::env(PIN_LAYERS_WE)
    set length $die_height
  }
  set from [expr {$start * $length}]
  set step [expr {($end - $start) * $length / [llength $names]}]
  if {$step < 0.1} {
    error "pins of $patterns stand $step um apart on the $edge edge"
  }
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [track_of $layer] first pitch width
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$first + $pitch * round(($along - $first) / $pitch)}]
    switch $edge {
      south { set location [list $along [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
      north { set location [list $along [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length] }
      west  { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $width] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] $along]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $name
    incr index
  }
  puts [format "PINS %-5s %4d ports %s on %s, %.3f um apart" $edge [llength $names] $patterns $layers $step]
}

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] matches no pin group"
  }
}
