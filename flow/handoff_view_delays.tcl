# Arc delays of the routed block at one corner (HANDOFF_CORNER) with the ports'
# drivers, as the flat netlist has them at sign-off. flow/handoff_view.tcl starts
# it in a session of its own and annotates its view on them.
source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
read_db $::env(FINAL_ODB)
read_corner_libraries $corner
read_constraints_on_spef $::env(SDC_FUNC) $::env(FINAL_SPEF) $corner
write_sdf -no_timestamp -no_version -digits 4 $::env(HANDOFF_DELAYS)
puts "DELAYS $corner: $::env(HANDOFF_DELAYS)"
