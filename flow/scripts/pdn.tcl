source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $results/2_2_scan.odb
read_libraries

# TAPS
# Taps every 25 um keep every cell within 30 um of one; rows stop a halo short of each SRAM.
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# STANDARD CELL AND SRAM GRIDS (grid.tcl)
# The M8 straps lie over the M6 straps of their own net, as the final stage lays them. Runs route2
# and route3 were placed and routed on the earlier mesh (M8 between the M6 straps) and got this one
# only in the final stage. No signal runs above M7, so the M8 mesh does not reach placement or
# routing.
source $::env(FLOW_DIR)/scripts/grid.tcl
define_grids $halo over

pdngen
check_supplies

write_stage 2_3_pdn
