# Threshold swaps from ECO_SWAPS on the routed database, with no router or timer loaded
source flow/common.tcl
read_db $::env(DRT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set routed_before [routed_nets $block]
set connections_before [pin_nets $block]
set swaps 0
set table [open $::env(ECO_SWAPS)]
while {[gets $table line] >= 0} {
  if {$line eq ""} continue
  if {[llength $line] != 2} {
    error "$::env(ECO_SWAPS): unreadable line '$line'"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$::env(ECO_SWAPS): no instance $name"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "$::env(ECO_SWAPS): no cell $master_name"
  }
  if {[footprint [[$inst getMaster] getName]] ne [footprint $master_name]} {
    error "$::env(ECO_SWAPS): $name is [[$inst getMaster] getName], which $master_name does not fit"
  }
  $inst swapMaster $master
  incr swaps
}
close $table

set routed_after [routed_nets $block]
if {$routed_after != $routed_before} {
  error "ECO left [expr {$routed_before - $routed_after}] nets without wires"
}
if {[pin_nets $block] ne $connections_before} {
  error "ECO changed the nets on some pins"
}
puts "ECO applied $swaps threshold swaps; $routed_after routed nets, as before"
write_db $::env(ECO_DB)
