source $::env(FLOW_DIR)/scripts/setup.tcl
read_lefs
read_libraries
read_verilog $results/1_synth.v
link_design dojran_qrd
set block [ord::get_db_block]

# OUTLINE
# The die and core are the flow's fixed figures; the netlist's utilization, (standard cells +
# macros) / core, is only reported.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# The height must be a whole number of 2.16 um (8 rows, 45 M4 tracks), so SRAMs flush with the
# north edge still have their pins on M4 tracks and need no snapping.
set height_step [expr {8 * $row_height}]
if {abs($core_height / $height_step - round($core_height / $height_step)) > 1e-6} {
  flow_fail "core height $core_height um is not a whole number of $height_step um"
}
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  flow_fail "core width $core_width um is not a whole number of $site_width um sites"
}
initialize_floorplan -site asap7sc7p5t -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $platform/openRoad/make_tracks.tcl

set report [open $reports/floorplan.txt w]
puts $report [format "standard_cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_width_um %.3f" [expr {$die_right - $die_left}]]
puts $report [format "die_height_um %.3f" [expr {$die_top - $die_bottom}]]
puts $report [format "die_area_um2 %.1f" [expr {($die_right - $die_left) * ($die_top - $die_bottom)}]]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# SRAMs are found by master and sorted by the buffer that owns them. Their pins lie on the west face,
# so they stand in facing pairs: MY (pins east), a logic channel, R0 (pins west). An odd one out is MY
# with its channel to the east. The north strip holds the input and working buffers, the south strip
# the output buffer; every channel gets an equal share of the north strip's spare width.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
proc owned_by {srams unit} {
  return [lsearch -all -inline -glob $srams "*${unit}*"]
}
proc pair_up {names} {
  set groups {}
  for {set i 0} {$i < [llength $names]} {incr i 2} {
    lappend groups [lrange $names $i [expr {$i + 1}]]
  }
  return $groups
}
set input_buffer [owned_by $srams in_buffer]
set work_buffer [owned_by $srams work_buffer]
set output_buffer [owned_by $srams out_buffer]
if {[llength $input_buffer] != 3 || [llength $work_buffer] != 2 || [llength $output_buffer] != 3} {
  flow_fail "expected 3 + 2 + 3 SRAMs under in_buffer, work_buffer and out_buffer, found: $srams"
}
set north [concat [pair_up $input_buffer] [pair_up $work_buffer]]
set south [pair_up $output_buffer]

set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set north_count [llength [concat {*}$north]]
set channel [expr {floor(($core_width - $north_count * $sram_width) / [llength $north] / $site_width) * $site_width}]
set halo $::env(MACRO_HALO)
# Channel rows narrower than 14 um get no tap cell.
if {$channel < 14 + 2 * $halo} {
  flow_fail "SRAM channels would be [format %.1f $channel] um, under [expr {14 + 2 * $halo}] um"
}
puts $report [format "sram_channel_um %.3f" $channel]

proc place_strip {groups x y channel} {
  set width [microns [[[ord::get_db] findMaster fakeram7_64x256] getWidth]]
  foreach group $groups {
    lassign $group facing_east facing_west
    place_macro -macro_name $facing_east -location [list $x $y] -orientation MY
    set x [expr {$x + $width + $channel}]
    if {$facing_west ne ""} {
      place_macro -macro_name $facing_west -location [list $x $y] -orientation R0
      set x [expr {$x + $width}]
    }
  }
}
place_strip $north $core_left [expr {$core_top - $sram_height}] $channel
place_strip $south $core_left $core_bottom $channel

foreach name $srams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  # The instance halo holds the keep-out widths on each side.
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  set box [$inst getBBox]
  puts $report [format "macro %s %s %.3f %.3f" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
check_macros

# PINS
source $::env(FLOW_DIR)/scripts/pins.tcl
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks -corner_avoidance 2

close $report
write_stage 2_1_floorplan
