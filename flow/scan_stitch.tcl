# Scan chains by location after global placement. The hclk registers form one chain of
# their own and the link_clk registers the rest, cut into chains of equal length from one
# serpentine walk over the core. SDFH has only QN, so every chain inverts at each flop.
source flow/common.tcl
read_db $::env(GPL_DB)
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set hclk_chain $::env(SCAN_HCLK_CHAIN)

# Clock root of a net: back through buffers, inverters and clock gates to a clock mux.
proc clock_root {net} {
  global roots
  set start $net
  while {![dict exists $roots [$net getName]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$start getName] has no driver"
    }
    set inst [$driver getInst]
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [$start getName] passes $name ($master)"
    }
  }
  return [dict get $roots [$net getName]]
}

# roots at the clock muxes' outputs
set roots {}
foreach clock {link_clk hclk} {
  dict set roots [[[[clock_mux $clock] findITerm Y] getNet] getName] $clock
}

# scan flops by clock
set flops {link_clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend flops $clock $inst
}

# Serpentine walk: bands about as tall as the mean distance between flops, alternate
# bands run in opposite directions.
proc serpentine {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set band [expr {max(1, int(sqrt(2.0 * [$core dx] * [$core dy] / max(1, [llength $insts]))))}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc first_stage {inst} {
  return [string match *stage1_q [$inst getName]]
}

# A synchronizer's second stage follows its first, so that no chain ends on a first stage
# and the first stage feeds only its own second stage. The second stage is the flop that
# the first one's QN reaches through at most three inverters or buffers: synthesis puts one
# there, and the repair in global placement may add buffers behind it.
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  foreach level {0 1 2 3} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [[$load getMaster] getName]] && $pin eq "D"} {
          return $load
        }
        if {[regexp {^(INV|BUF|HB)} [[$load getMaster] getName]] && [$iterm isInputSignal]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  error "no second stage after [$inst getName]"
}

proc keep_synchronizers {order} {
  set followers {}
  set moved {}
  foreach inst $order {
    if {[first_stage $inst]} {
      set second [second_stage $inst]
      dict set followers [$inst getName] $second
      dict set moved [$second getName] 1
    }
  }
  set result {}
  foreach inst $order {
    if {[dict exists $moved [$inst getName]]} continue
    lappend result $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend result [dict get $followers [$inst getName]]
    }
  }
  return $result
}

# link_clk chains of equal length; a cut after a first stage moves back by one.
set link_order [keep_synchronizers [serpentine [dict get $flops link_clk]]]
set link_chains [expr {$chain_count - 1}]
set chains {}
set start 0
set total [llength $link_order]
for {set index 0} {$index < $link_chains} {incr index} {
  set end [expr {($index + 1) * $total / $link_chains}]
  if {$end < $total && [first_stage [lindex $link_order [expr {$end - 1}]]]} {
    incr end -1
  }
  lappend chains [lrange $link_order $start [expr {$end - 1}]]
  set start $end
}
set chains [linsert $chains $hclk_chain [keep_synchronizers [serpentine [dict get $flops hclk]]]]

# Wiring: scan_in[i] into the head, QN into the next SI, and the tail into the gate that
# drives scan_out[i] in place of scan_in[i].
proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  return [$bterm getNet]
}

set listing [open $::env(CHAINS) w]
puts $listing "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out; each flop inverts"
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  if {![llength $chain]} {
    error "scan chain $index is empty"
  }
  set in_net [port_net "scan_in\[$index\]"]
  set out_net [port_net "scan_out\[$index\]"]
  set previous $in_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [qn_net $inst]
  }

  set gate ""
  set net $out_net
  while {$gate eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_out\[$index\] has no driver"
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $in_net} {
        set input $iterm
      }
    }
    if {$input ne ""} {
      set gate $input
    } elseif {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan_out\[$index\] is not driven from scan_in\[$index\]"
    }
  }
  $gate disconnect
  $gate connect $previous

  set clock [expr {$index == $hclk_chain ? "hclk" : "link_clk"}]
  puts $listing "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $chain {
    puts $listing "  [$inst getName]"
  }
  puts "SCAN chain $index: $clock, [llength $chain] flops"
}
close $listing

set lengths [lmap chain [lreplace $chains $hclk_chain $hclk_chain] {llength $chain}]
puts [format "SCAN link chains %d to %d flops, hclk chain %d flops" \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [llength [lindex $chains $hclk_chain]]]
write_db $::env(STITCH_DB)
