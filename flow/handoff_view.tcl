# Hand-off timing view of the routed block at one corner (HANDOFF_CORNER), in a session
# of its own: with several corners loaded, a view takes the slow corner's clock to
# output. The ports' driving cells are taken off after the SDC is read, since
# write_timing_model would count the clock port's driver into every arc; the
# integrator's drivers belong to the top.
source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
read_db $::env(FINAL_ODB)
read_corner_libraries $corner
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_drive 0 [all_inputs]
read_spef_checked $::env(FINAL_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -scene $corner -library_name $::env(TOP)_$corner $::env(HANDOFF_DIR)/$::env(TOP)_$corner.lib
