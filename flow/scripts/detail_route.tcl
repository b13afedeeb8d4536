source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $results/5_1_grt.odb

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_route_drc.rpt -save_guide_updates -verbose 1
write_stage 5_route
