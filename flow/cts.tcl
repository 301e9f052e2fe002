# Clock trees and scheduled offsets
source flow/common.tcl
read_stage_db $::env(PLACED_DB)
read_constraints $::env(SDC_FUNC)
set_parasitics
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]

# Macro clock pins come off here and get a feed of their own below, since the builder clocks them far too early.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "link_root_clk"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on link_root_clk"
      }
      dict lappend macro_pins [$inst getName] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
}
puts "CTS macro clock pins off the tree: [llength [concat {*}[dict values $macro_pins]]]"

# link_clk sinks by coarse and fine gate, "-" where there is none
proc sink_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  set master [[$iterm getInst] getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc gate_output {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] drives nothing"
  }
  return $net
}

set root_net [$block findNet link_root_clk]
set mux [clock_mux link_clk]

# coarse gates on the root net, by domain
set coarse_gates {}
foreach domain {rx read tx} {
  set found {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" && [string match u_${domain}_gate.* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] $domain coarse gates on link_root_clk: $found"
  }
  dict set coarse_gates $domain [lindex $found 0]
}

set leaf_groups {}
proc collect {net domain fine} {
  global leaf_groups coarse_gates mux
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] eq [$mux getName]} continue
    if {[is_gate $inst]} {
      if {$fine ne "-"} {
        error "[$inst getName] is a third gate level"
      }
      set coarse [lsearch -exact [dict values $coarse_gates] [$inst getName]]
      if {$domain eq "free" && $coarse >= 0} {
        collect [gate_output $inst] [lindex [dict keys $coarse_gates] $coarse] -
      } else {
        collect [gate_output $inst] $domain [$inst getName]
      }
      continue
    }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      error "unexpected clock sink [$inst getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend leaf_groups [list $domain $fine] $iterm
  }
}
collect $root_net free -
dict for {key iterms} $leaf_groups {
  puts "CTS leaf group $key: [llength $iterms] registers"
}

# Balanced partition by halving along the longer side of the box, so that each part is
# compact and holds its share of the weight. Items are {id x y weight}.
proc partition {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -real -index $axis $items]
  set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 3}]]
  set left_parts [expr {$parts / 2}]
  set goal [expr {$total * $left_parts / double($parts)}]
  set sum 0
  set split 0
  foreach item $items {
    if {$split > 0 && $sum + [lindex $item 3] / 2.0 > $goal} break
    set sum [expr {$sum + [lindex $item 3]}]
    incr split
  }
  set split [expr {min($split, [llength $items] - 1)}]
  return [concat [partition [lrange $items 0 [expr {$split - 1}]] $left_parts] \
    [partition [lrange $items $split end] [expr {$parts - $left_parts}]]]
}

# Halves a set until every part holds at most size items and spans at most span um
# (half the perimeter of its box), so that sparse registers get more, smaller parts.
proc split_parts {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && $extent <= [um $span])} {
    return [list $items]
  }
  set parts {}
  foreach half [partition $items 2] {
    lappend parts {*}[split_parts $half $size $span]
  }
  return $parts
}

proc centroid {items} {
  set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 3}]]
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1] * [lindex $item 3]}]
    set y [expr {$y + [lindex $item 2] * [lindex $item 3]}]
  }
  return [list [expr {round($x / $total)}] [expr {round($y / $total)}]]
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc place_cell {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc new_buffer {name master location} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] clkbuf_$name]
  [$inst findITerm Y] connect [new_net clknet_$name]
  place_cell $inst $location
  return $inst
}

# A gate clone takes the original's enable and test enable; the first clone is the
# original itself, resized and moved.
proc clone_gate {original index master location} {
  global block db
  if {$index == 0} {
    set inst $original
    replace_cell [get_cells [$inst getName]] $master
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] [$original getName]_clone$index]
    foreach pin {ENA SE} {
      [$inst findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    [$inst findITerm GCLK] connect [new_net [[gate_output $original] getName]_clone$index]
  }
  place_cell $inst $location
  return $inst
}

proc output_net {inst} {
  return [expr {[is_gate $inst] ? [gate_output $inst] : [[$inst findITerm Y] getNet]}]
}

proc input_iterm {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Grid tiles keep every branch compact however sparse its registers are.
lassign $::env(CTS_TILE_GRID) columns rows
set core [$block getCoreArea]
set tile_parts {}
dict for {key iterms} $leaf_groups {
  foreach iterm $iterms {
    lassign [sink_location $iterm] x y
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) * $columns / [$core dx]))}]
    set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) * $rows / [$core dy]))}]
    dict lappend tile_parts [list $column $row] [list [list $iterm $key] $x $y 1]
  }
}
set tile_parts [lsort -index 0 -stride 2 $tile_parts]

# A few registers of a group in a tile join the group's nearest large part, which saves a tap.
set tile_groups {}
dict for {tile_index part} $tile_parts {
  set groups {}
  foreach item $part {
    dict lappend groups [lindex $item 0 1] [list [lindex $item 0 0] {*}[lrange $item 1 end]]
  }
  dict set tile_groups $tile_index $groups
}
set small {}
dict for {tile groups} $tile_groups {
  dict for {key members} $groups {
    if {[llength $members] < $::env(CTS_TAP_MIN)} {
      lappend small [list $tile $key]
    }
  }
}
foreach entry $small {
  lassign $entry tile key
  set members [dict get $tile_groups $tile $key]
  lassign [centroid $members] x y
  set best ""
  dict for {other groups} $tile_groups {
    if {$other eq $tile || ![dict exists $groups $key] || [llength [dict get $groups $key]] < $::env(CTS_TAP_MIN)} continue
    lassign [centroid [dict get $groups $key]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $other $distance]
    }
  }
  if {$best eq ""} continue
  dict set tile_groups [lindex $best 0] $key [concat [dict get $tile_groups [lindex $best 0] $key] $members]
  dict unset tile_groups $tile $key
}

set clones {}
set counts {leaf 0 tap 0 branch 0}

# Own leaf buffers, since the tree builder adds a root buffer, and so a level, below every net.
proc build_leaves {tap members} {
  global counts
  foreach cluster [split_parts $members $::env(CTS_CLUSTER_SIZE) $::env(CTS_LEAF_SPAN_UM)] {
    set leaf [new_buffer leaf_[dict get $counts leaf] $::env(CTS_LEAF_BUFFER) [centroid $cluster]]
    dict incr counts leaf
    attach [$leaf findITerm A] [output_net $tap]
    foreach item $cluster {
      attach [lindex $item 0] [output_net $leaf]
    }
  }
}

proc clone_index {gate} {
  global clones
  dict incr clones $gate
  return [expr {[dict get $clones $gate] - 1}]
}

# Branches and taps in each tile
# Coarse gates are cloned into the tiles at branch level, two cells above their registers, so their enables see a late clock.
# Fine gates are cloned at tap level, so gated and free registers pass the same number of cells.
set quarter_tiles {}
dict for {tile groups} $tile_groups {
  set domains {}
  dict for {key members} $groups {
    dict lappend domains [lindex $key 0] $key
  }
  set tile_branches {}
  dict for {domain keys} $domains {
    set domain_members {}
    foreach key $keys {
      foreach member [dict get $groups $key] {
        lappend domain_members [list {*}$member $key]
      }
    }
    foreach branch_part [split_parts $domain_members $::env(CTS_BRANCH_SIZE) $::env(CTS_TAP_SPAN_UM)] {
      if {$domain eq "free"} {
        set branch [new_buffer branch_free_[dict get $counts branch] $::env(CTS_BRANCH_BUFFER) [centroid $branch_part]]
      } else {
        set gate [$block findInst [dict get $coarse_gates $domain]]
        set branch [clone_gate $gate [clone_index $gate] $::env(CTS_GATE_CELL) [centroid $branch_part]]
      }
      dict incr counts branch
      set by_key {}
      foreach item $branch_part {
        dict lappend by_key [lindex $item 4] [lrange $item 0 3]
      }
      dict for {key members} $by_key {
        set fine [lindex $key 1]
        foreach part [split_parts $members $::env(CTS_TAP_SIZE) $::env(CTS_TAP_SPAN_UM)] {
          if {$fine eq "-"} {
            set tap [new_buffer tap_[dict get $counts tap] $::env(CTS_TAP_BUFFER) [centroid $part]]
          } else {
            set gate [$block findInst $fine]
            set tap [clone_gate $gate [clone_index $gate] $::env(CTS_FINE_GATE_CELL) [centroid $part]]
          }
          dict incr counts tap
          attach [input_iterm $tap] [output_net $branch]
          build_leaves $tap $part
        }
      }
      lappend tile_branches [list $branch {*}[centroid $branch_part] [llength $branch_part]]
    }
  }
  if {[llength $tile_branches]} {
    dict lappend quarter_tiles [list [expr {[lindex $tile 0] * 2 / $columns}] [expr {[lindex $tile 1] * 2 / $rows}]] $tile_branches
  }
}

proc connect_level {name master parts {weighted 1}} {
  set cells {}
  set index 0
  foreach part $parts {
    set location [centroid [expr {$weighted ? $part : [lmap item $part {lreplace $item 3 3 1}]}]]
    set cell [new_buffer ${name}_$index $master $location]
    foreach item $part {
      attach [input_iterm [lindex $item 0]] [output_net $cell]
    }
    lappend cells [list $cell {*}[centroid $part] [tcl::mathop::+ {*}[lmap item $part {lindex $item 3}]]]
    incr index
  }
  return $cells
}

# Upper tree
# Each quarter of the grid drives its branches directly, since a buffer per tile cost more than its wires.
set quarter_parts [lmap parts [dict values $quarter_tiles] {concat {*}$parts}]

# Quarters and centre sit at the middle of their loads, not at their centre of weight, to even out the wires.
set quarters [connect_level quarter $::env(CTS_ROOT_BUFFER) $quarter_parts 0]
set centre [connect_level centre $::env(CTS_ROOT_BUFFER) [list $quarters] 0]
# A trunk buffer beside the mux leaves the mux a single short net.
set trunk [new_buffer trunk $::env(CTS_ROOT_BUFFER) [sink_location [$mux findITerm Y]]]
foreach cell $centre {
  attach [input_iterm [lindex $cell 0]] [output_net $trunk]
}
[$trunk findITerm A] connect $root_net
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $trunk} {
    error "[[$iterm getInst] getName] is still on link_root_clk"
  }
}

# The macros hang on a root of their own beside the centre, so that their trunks load no register branch.
set macro_root [new_buffer macro_root $::env(CTS_ROOT_BUFFER) [centroid [lmap cell $centre {lreplace $cell 3 3 1}]]]
attach [$macro_root findITerm A] [output_net $trunk]
puts "CTS tree: [dict size $leaf_groups] leaf groups, [dict get $counts leaf] leaves, [dict get $counts tap] taps, [dict get $counts branch] branches"

# hclk keeps the builder's own tree: its root and every gate below it
set hclk_nets {}
set pending [list [$block findNet ahb_root_clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend hclk_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_gate [$iterm getInst]]} {
      lappend pending [gate_output [$iterm getInst]]
    }
  }
}

global_connect
detailed_placement
estimate_parasitics -placement

# The builder finds no layout for its dummy loads with both corners loaded (CTS-0118),
# so it runs without them.
clock_tree_synthesis \
  -clk_nets $hclk_nets \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf [lindex $::env(CTS_BUFFERS) 0] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc register_arrivals {corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set time [clock_arrival [get_full_name $pin] link_clk $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc report_arrivals {label} {
  foreach corner {ss ff} {
    set times [register_arrivals $corner]
    puts [format "CTS %s %s: %d link_clk registers, arrival %.1f to %.1f ps, mean %.1f ps" $label $corner \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}

report_worst_slack -max -digits 1
report_arrivals "tree"

# arrival by leaf group
sta::worst_slack_cmd max
proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
foreach corner {ss ff} {
  dict for {key iterms} $leaf_groups {
    set times [lmap iterm $iterms {clock_arrival [pin_name $iterm] link_clk $corner}]
    puts [format "CTS group %s %s: %.1f to %.1f ps, mean %.1f ps" $corner $key [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}

# offset table
set table [open $::env(CLOCK_OFFSETS)]
set header ""
set groups {}
while {[gets $table line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line ,]
  if {$header eq ""} {
    set header $fields
    if {$header ne {group sinks offset_ss_ps offset_ff_ps path}} {
      error "$::env(CLOCK_OFFSETS): unexpected header $line"
    }
    continue
  }
  if {[llength $fields] != 5} {
    error "$::env(CLOCK_OFFSETS): $line"
  }
  lappend groups $fields
}
close $table

# Every group in the first plan is a set of macro clock pins clocked early. Each group
# gets a trunk buffer at the centre of its pins and each macro a buffer of its own, fed
# from the macro root through a feed buffer beside it. The feed's size sets the group's
# arrival in steps of a few ps, from the fastest of CTS_MACRO_FEEDS to the slowest.
# Offset patterns take * as their only wildcard, since flat names carry brackets.
proc pattern_match {pattern name} {
  set parts {}
  foreach part [split $pattern *] {
    lappend parts [regsub -all {[][\\.^$+?(){}|]} $part {\\&}]
  }
  return [regexp "^[join $parts .*]\$" $name]
}

set unscheduled_mean [expr {[tcl::mathop::+ {*}[register_arrivals ss]] / [llength [register_arrivals ss]]}]
set trunks {}
set scheduled {}
foreach group $groups {
  lassign $group name pattern offset_ss offset_ff
  set members {}
  set sum_x 0
  set sum_y 0
  dict for {inst_name pins} $macro_pins {
    foreach pin $pins {
      if {![pattern_match $pattern "[string map {\\ {}} $inst_name]/$pin"]} continue
      if {[dict exists $scheduled $inst_name/$pin]} {
        error "$inst_name/$pin is in two offset groups"
      }
      dict set scheduled $inst_name/$pin $name
      dict lappend members $inst_name $pin
      lassign [[[$block findInst $inst_name] findITerm $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![dict size $members]} {
    error "offset group $name matches no macro clock pin"
  }
  set count [llength [concat {*}[dict values $members]]]
  set macro_trunk [new_buffer trunk_$name $::env(CTS_TRUNK_BUFFER) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  set trunk_net [output_net $macro_trunk]
  set index 0
  dict for {inst_name pins} $members {
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
    set buffer [new_buffer ${name}_$index $::env(CTS_MACRO_BUFFER) [list $x $y]]
    [$buffer findITerm A] connect $trunk_net
    foreach pin $pins {
      [$inst findITerm $pin] connect [output_net $buffer]
    }
    incr index
  }
  set feed [new_buffer feed_$name [lindex $::env(CTS_MACRO_FEEDS) 0] [lrange [$macro_root getLocation] 0 1]]
  attach [$feed findITerm A] [output_net $macro_root]
  attach [$macro_trunk findITerm A] [output_net $feed]
  dict set trunks $name [list $feed $members [expr {$unscheduled_mean + $offset_ss}] [expr {[llength $::env(CTS_MACRO_FEEDS)] / 2}] {}]
}
dict for {inst_name pins} $macro_pins {
  foreach pin $pins {
    if {![dict exists $scheduled $inst_name/$pin]} {
      error "$inst_name/$pin is in no offset group"
    }
  }
}

# Each round moves a group's feed one size slower or faster, and keeps the best size
# once the arrival has crossed its target.
for {set round 1} {$round <= $::env(CTS_MACRO_ROUNDS)} {incr round} {
  dict for {name entry} $trunks {
    lassign $entry feed members target index tried
    replace_cell [get_cells [$feed getName]] [lindex $::env(CTS_MACRO_FEEDS) $index]
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set settled 1
  dict for {name entry} $trunks {
    lassign $entry feed members target index tried
    set times {}
    dict for {inst_name pins} $members {
      foreach pin $pins {
        lappend times [clock_arrival "[string map {\\ {}} $inst_name]/$pin" link_clk ss]
      }
    }
    set error [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
    puts [format "CTS round %d %s: feed %s, pins %.1f to %.1f ps for %.1f" $round $name \
      [[$feed getMaster] getName] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]
    dict set tried $index $error
    set next [expr {$error > 0 ? $index - 1 : $index + 1}]
    if {abs($error) <= $::env(CTS_MACRO_TOLERANCE_PS) || $next < 0 || $next >= [llength $::env(CTS_MACRO_FEEDS)] || [dict exists $tried $next]} {
      set next [lindex [lsort -real -index 1 [lmap {size value} $tried {list $size [expr {abs($value)}]}]] 0 0]
    }
    if {$next != $index} {
      set settled 0
    }
    dict set trunks $name [list $feed $members $target $next $tried]
  }
  if {$settled} break
}
dict for {name entry} $trunks {
  lassign $entry feed members target index tried
  replace_cell [get_cells [$feed getName]] [lindex $::env(CTS_MACRO_FEEDS) $index]
}

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_arrivals "offsets"
foreach corner {ss ff} {
  set mean [expr {[tcl::mathop::+ {*}[register_arrivals $corner]] / [llength [register_arrivals $corner]]}]
  dict for {inst_name pins} $macro_pins {
    foreach pin $pins {
      set name "[string map {\\ {}} $inst_name]/$pin"
      puts [format "CTS offset %s %s: %+.1f ps" $corner $name [expr {[clock_arrival $name link_clk $corner] - $mean}]]
    }
  }
}

# spaced trunks
# The trunk, centre and quarter nets cross much of the die, and their wires set much of
# the insertion (1.8 to 6.7 kohm, 45 ps edges at the quarter outputs on the fourth route).
# Every clock net that drives only tree cells gets double spacing on M4 to M7, which
# takes off part of its coupling. A wider wire is no remedy here. The kit's width tables
# on M4 and M5 allow 0.024 um and then 0.12 um and up in steps of 0.096 um, and at twice
# the width the router was left with 300 rect-only markers on those layers.
create_ndr -name CLOCK_TRUNK -width {M1:M9 *1} -spacing {M1:M3 *1 M4:M7 *2 M8:M9 *1}
set trunk_nets 0
set pending [list $root_net [$block findNet ahb_root_clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set upper 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      lappend pending [output_net $inst]
    } else {
      set upper 0
    }
  }
  if {$upper} {
    assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
    incr trunk_nets
  }
}
puts "CTS nets with double spacing: $trunk_nets"

set clock_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    incr clock_cells
  }
}
puts "CTS clock buffers: $clock_cells"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(CTS_TREE_DB)
