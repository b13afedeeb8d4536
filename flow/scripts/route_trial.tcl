source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $results/5_1_grt.odb

# FIRST PASS OF THE DETAILED ROUTER, FOR A MEMORY AND VIOLATION TRIAL
# The same settings as the detailed-route stage, stopped after the first pass (pass 0). Its
# violations report goes to the trial's own folder and no database is written.
set trial $::env(TRIAL_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $trial/drc_pass0.rpt -droute_end_iter 0 -verbose 1
