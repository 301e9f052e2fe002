# Hand-off abstract of the routed block: LEF with its pins and the obstructions of every
# layer that it uses
source flow/common.tcl
read_stage_db $::env(FINAL_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(TOP).lef
