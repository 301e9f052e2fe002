# Scan flops: every DFFHQN/DFFLQN becomes the SDFH/SDFL of equal drive, and the scan
# enable of every scan flop and clock gate joins scan_en. OpenROAD's scan_replace
# crashes on ASAP7, so the swap is done here in the database.
source flow/common.tcl
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
}

# Clock gates: synthesis tied the fine gates' SE low.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_en} continue
  $enable disconnect
  $enable connect $scan_en
  incr gates
  if {$net ne "NULL"} {
    dict set ties [$net getName] $net
  }
}

# Tie cells left without a load go.
set removed 0
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

puts "SCAN flops swapped: [llength $flops], clock gates joined to scan_en: $gates, tie cells removed: $removed"
write_db $::env(SCAN_DB)
