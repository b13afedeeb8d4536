source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(SIZE_DB)
set ceiling [expr {[info exists ::env(CELL_CEILING)] ? $::env(CELL_CEILING) : 102000}]
set block [ord::get_db_block]

# CELLS AND AREAS
# Taps, fill and decap cells are physical only and are not counted; macros are counted apart.
set cells 0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    if {[string match TAPCELL* [$master getName]]} {
      set physical_area [expr {$physical_area + $area}]
    }
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
puts [format "die_um %.1f x %.1f" [microns [$die dx]] [microns [$die dy]]]
puts [format "core_um %.1f x %.1f" [microns [$core dx]] [microns [$core dy]]]
puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "utilization_pct %.2f" $utilization]
puts "placed_cells $cells"

# VERDICT
if {$cells == 0} {
  puts "SIZE FAIL: no standard cells in $::env(SIZE_DB)"
  exit 1
}
if {$cells > $ceiling} {
  puts "SIZE FAIL: $cells placed cells against a ceiling of $ceiling"
  exit 1
}
puts "SIZE PASS: $cells placed cells within $ceiling"
