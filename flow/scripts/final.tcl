source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $results/5_route.odb
set block [ord::get_db_block]

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_stage 6_final
write_def $results/6_final.def
set physical {}
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $results/6_final.v
