source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $results/5_1_grt.odb

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/5_route_drc.rpt -save_guide_updates -verbose 1
write_stage 5_route
