# POWER GRID DEFINITIONS
# The standard-cell grid and the SRAM grid, for the floorplan stage and for the final stage, which
# lays the grid again after routing.
# M1/M2 rails, sparse M5/M6 straps, M7 straps under the M9 straps, and an M8/M9 mesh with the
# block's supply pins on M9. Each via layer gets a cut pitch of its own. V6 cuts need 45 nm of space,
# and at 0.288 um the M7 straps take the kit's bar vias, which span the strap as its V6 rules ask.
# V7 cuts need 45 nm and V8 cuts 57 nm. On run route1 one M6-to-M9 stack at a single pitch broke
# V8.S.1-2, and its M7 landing pads, as wide as the M9 strap, broke M7.W.2.
# m8 = between: the M8 straps lie between M6 straps (runs route2 and route3 were placed and routed on
# this mesh). Current from an M6 crossing then runs up to 10.8 um along the 0.288 um M7 strap to
# reach M8, and route2's static drop read 4.35 % on VSS.
# m8 = over: each M8 strap lies over an M6 strap of its own net, so V6 and V7 stack where M7 crosses
# it. Laid over route2's routed database, this mesh read 2.32 % on VDD and 2.73 % on VSS.
proc define_grids {halo m8} {
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.912 -pitch 21.6 -offset 4.656
  switch $m8 {
    between {
      add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
    }
    over {
      add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 10.657 -nets VDD
      add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 21.841 -nets VSS
    }
    default {
      flow_fail "define_grids: m8 is $m8, not between or over"
    }
  }
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # M5 straps across each SRAM's M4 supply pins, tied to the M6 straps above.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
