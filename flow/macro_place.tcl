# Macro placement: the input buffer in the west middle band, the retry buffer in the east.
# Each pair of lane columns is mirrored (MY, R0) so that both face one channel, since
# their pins are all on one edge. Pairs stand back to back, which leaves no sliver rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set site_width 0.054
set macro_grid 2.16
set channel $::env(MACRO_CHANNEL_UM)

proc snap_up {value pitch origin} {
  return [expr {$origin + $pitch * ceil(($value - $origin) / $pitch - 1e-6)}]
}

proc snap_down {value pitch origin} {
  return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

# macros by master and bank
set regfiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeregfile_64x64" && [regexp {gen_bank\[(\d)\]\.u_(low|high)\.} $name -> bank half]} {
    dict set regfiles $bank $half $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {gen_bank\[(\d)\]\.u_bank\.} $name -> bank]} {
    dict set rams $bank $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the plan"
  }
}
foreach bank {0 1 2 3} {
  foreach half {low high} {
    if {![dict exists $regfiles $bank $half]} {
      error "input buffer bank $bank $half macro not found"
    }
  }
  if {![dict exists $rams $bank]} {
    error "retry buffer bank $bank macro not found"
  }
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "MACRO %-45s %-4s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Input buffer, flush with the west edge: banks 0 and 1 face one channel, 2 and 3 the next.
set inst [dict get $regfiles 0 low]
set width [to_um [[$inst getMaster] getWidth]]
set height [to_um [[$inst getMaster] getHeight]]
set low_y [snap_down [expr {($core_y0 + $core_y1) / 2 - $height}] $macro_grid 0]
set high_y [snap_up [expr {$low_y + $height}] $macro_grid 0]
set x $core_x0
foreach {bank orientation} {0 MY 1 R0 2 MY 3 R0} {
  put_macro [dict get $regfiles $bank low] $x $low_y $orientation
  put_macro [dict get $regfiles $bank high] $x $high_y $orientation
  set gap [expr {$orientation eq "MY" ? $channel : 0}]
  set x [snap_up [expr {$x + $width + $gap}] $site_width $core_x0]
}
set rx_east $x

# Retry buffer, flush with the east edge: banks 3 and 2 face one channel, 1 and 0 the next.
set inst [dict get $rams 0]
set width [to_um [[$inst getMaster] getWidth]]
set height [to_um [[$inst getMaster] getHeight]]
set ram_y [snap_down [expr {($core_y0 + $core_y1 - $height) / 2}] $macro_grid 0]
set x [snap_down [expr {$core_x1 - $width}] $site_width $core_x0]
foreach {bank orientation} {3 R0 2 MY 1 R0 0 MY} {
  put_macro [dict get $rams $bank] $x $ram_y $orientation
  set gap [expr {$orientation eq "R0" ? $channel : 0}]
  set x [snap_down [expr {$x - $width - $gap}] $site_width $core_x0]
}

# The west block must stay in the receive region.
set rx_limit [expr {$core_x0 + $::env(RX_WIDTH_FRACTION) * ($core_x1 - $core_x0)}]
if {$rx_east > $rx_limit} {
  error "input buffer reaches x = $rx_east, beyond the receive region ($rx_limit)"
}

# Soft blockages over each channel and its mouths keep the global placer from
# crowding the pins' way out.
set mouth [expr {$channel / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set right [expr {[$box xMax] + [um $channel]}]
  set blockage [odb::dbBlockage_create $block [$box xMax] [expr {[$box yMin] - [um $mouth]}] \
    $right [expr {[$box yMax] + [um $mouth]}]]
  $blockage setSoft
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
