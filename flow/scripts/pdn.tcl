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
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1/M2 rails, sparse M5/M6 straps, M7 straps under the M9 straps, and an M8/M9 mesh with the
# block's supply pins on M9. Each via layer gets a cut pitch of its own. V6 cuts need 45 nm of space,
# and at 0.288 um the M7 straps take the kit's bar vias, which span the strap as its V6 rules ask.
# V7 cuts need 45 nm and V8 cuts 57 nm. On run route1 one M6-to-M9 stack at a single pitch broke
# V8.S.1-2, and its M7 landing pads, as wide as the M9 strap, broke M7.W.2.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.912 -pitch 21.6 -offset 4.656
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 straps across each SRAM's M4 supply pins, tied to the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_supplies

write_stage 2_3_pdn
