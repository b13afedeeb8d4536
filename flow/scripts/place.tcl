source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $results/2_3_pdn.odb
read_libraries
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
check_constraints {rst_n presetn}
set_flow_dont_use
set_parasitics
set density $::env(PLACE_DENSITY)

# TIE CELLS AND PORT BUFFERS
# Each constant load gets a tie cell of its own: on run route1 one tie fed 108 buffers and broke the
# slew limit by 0.8 ns. Every port that switches gets a buffer. buffer_ports leaves out the clocks and
# the inputs under case analysis (scan_mode, scan_en), which get one by insert_buffer; the scan ports
# are buffered after stitching. The synthesis buffers stay: removed in run route2, they were replaced
# by three times as many hold buffers, and setup after the tree lost 50 ps.
set block [ord::get_db_block]
set cells_synthesis [llength [$block getInsts]]
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
set cells_tied [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach name {scan_mode scan_en} {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    flow_fail "$name drives nothing"
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name ${name}_port_buffer
}
puts "place: [expr {$cells_tied - $cells_synthesis}] tie cells added,\
  [expr {[llength [$block getInsts]] - $cells_tied}] port buffers"

# BUS STAGE REGION
# The bus stage's flops stand at mid-width in the mid-height band, so that the 512-bit bus runs
# half the width into its flops and half out, as the floorplan plan gives it. Left to the timing
# driven placer, they gathered at the east edge (run route4) and fft_in crossed the whole width.
set core [$block getCoreArea]
set bus_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set bus_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set bus_half_width [dbu [expr {$::env(BUS_REGION_WIDTH) / 2.0}]]
set bus_half_height [dbu [expr {$::env(BUS_BAND_HEIGHT) / 2.0}]]
set bus_region [odb::dbRegion_create $block bus_stage]
$bus_region setRegionType INCLUSIVE
odb::dbBox_create $bus_region [expr {$bus_middle_x - $bus_half_width}] [expr {$bus_middle_y - $bus_half_height}] \
  [expr {$bus_middle_x + $bus_half_width}] [expr {$bus_middle_y + $bus_half_height}]
set bus_group [odb::dbGroup_create $bus_region bus_stage]
set bus_cells 0
foreach inst [$block getInsts] {
  if {[string match u_bus_stage/* [$inst getName]]} {
    $bus_group addInst $inst
    incr bus_cells
  }
}
if {$bus_cells < 513} {
  flow_fail "$bus_cells cells of the bus stage found, at least 513 flops expected"
}
puts "place: $bus_cells bus stage cells in a [expr {2 * [microns $bus_half_width]}] um region at mid-width"

# GLOBAL PLACEMENT
# A first pass without pins finds where each interface's logic wants to be; pins are then placed
# within their regions, and the second pass is timing and routability driven.
global_placement -skip_io -density $density
source $::env(FLOW_DIR)/scripts/pins.tcl
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks -corner_avoidance 2
global_placement -density $density -timing_driven -routability_driven
write_stage 3_1_global_place

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
write_stage 3_2_repair

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# TIMING REPAIR
# SLVT is released here, so that only the cells on failing paths move off the LVT base flavour.
# Repair covers the worst half of the failing endpoints and keeps utilization under 70 %, which
# leaves the room that the clock tree and hold buffers need later. At about 1 ps an iteration on
# this design, 1,500 iterations bound the stage to some ten minutes; what remains is for the RTL.
estimate_parasitics -placement
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -repair_tns 50 -max_utilization 70 -max_iterations 1500 -verbose
detailed_placement
check_placement -verbose
write_stage 3_3_timing

# REPORTS
estimate_parasitics -placement
set report [open $reports/place.txt w]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set slvt_cells 0
set tap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts $report [format "placed_cells %d" $cells]
puts $report [format "scan_flops %d" $scan_flops]
puts $report [format "slvt_cells %d" $slvt_cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Worst failing endpoint of each top-level unit
set units [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_full_name [get_property $end endpoint]]
  set unit [expr {[string first / $pin] < 0 ? "(top level)" : [lindex [split $pin /] 0]}]
  set slack [get_property $end slack]
  dict update units $unit entry {
    dict incr entry count
    if {![dict exists $entry worst] || $slack < [lindex [dict get $entry worst] 0]} {
      dict set entry worst [list $slack $pin]
    }
  }
}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit worst] slack pin
  puts $report [format "unit_setup %-20s wns_ps %8.1f endpoints %6d worst %s" $unit $slack [dict get $units $unit count] $pin]
}
close $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/place_setup.rpt
report_tns
report_wns
report_design_area

write_stage 3_place
