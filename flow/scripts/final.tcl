source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $results/5_route.odb
set block [ord::get_db_block]

# FILL
# Each threshold flavour has its own implant, so both flavours of filler and decap are offered.
filler_placement [concat {*}[lmap flavour {L SL} {list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour DECAPx1_ASAP7_75t_$flavour DECAPx2_ASAP7_75t_$flavour DECAPx4_ASAP7_75t_$flavour DECAPx6_ASAP7_75t_$flavour DECAPx10_ASAP7_75t_$flavour}]]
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
