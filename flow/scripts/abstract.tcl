source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(FINAL_RESULTS)/6_final.odb

# ABSTRACT
# Every layer that holds a shape is obstructed over the whole block, so the top routes nothing
# through it; signal pins stay on their edges and the supply pins on the M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/abstract.lef
