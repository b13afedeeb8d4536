source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/extract.tcl

# ROUTED PARASITICS
# ASAP7 has one set of extraction rules, so this one SPEF serves SS, TT and FF, as at sign-off.
set handoff $::env(HANDOFF_DIR)
extract_routed $::env(FINAL_RESULTS)/6_final.odb $handoff/dojran_qrd.spef $handoff/extract.tcl \
  $handoff/logs/extract.log $::env(NUM_THREADS)
puts "wrote $handoff/dojran_qrd.spef"
