# Extraction of the routed block. The technology LEF gives the cuts no resistance; each
# cut layer gets the kit's resistance from setRC.tcl (kohm there, ohm in the database),
# as sign-off's extraction sets it. On the third route this changed no timing figure by
# 0.1 ps, so the extraction rules seem to carry the vias themselves.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  set source [open $::env(PLATFORM_DIR)/setRC.tcl]
  set count 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      set cut [$tech findLayer $layer]
      if {$cut eq "NULL"} {
        error "setRC.tcl names no layer $layer of the technology"
      }
      $cut setResistance [expr {$kohm * 1000.0}]
      incr count
    }
  }
  close $source
  if {$count == 0} {
    error "setRC.tcl gives no via resistance"
  }
  puts "cut resistance set on $count layers"
}

proc extract_block {spef} {
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
