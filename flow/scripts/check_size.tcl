source $::env(FLOW_DIR)/scripts/setup.tcl

# CEILING
# The cells limit is read from the locked limits file, where it is a top-level key ahead of the
# first table. A file, key or value that cannot be read stops the check.
set limits [expr {[info exists ::env(SIZE_LIMITS)] ? $::env(SIZE_LIMITS) : "$::env(FLOW_DIR)/../signoff/dojran_qrd.limits.toml"}]
if {[catch {open $limits} channel]} {
  puts "SIZE FAIL: cannot read $limits ($channel)"
  exit 1
}
set lines [split [read $channel] "\n"]
close $channel
set ceiling ""
foreach line $lines {
  if {[regexp {^\s*\[} $line]} {
    break
  }
  if {![regexp {^\s*cells\s*=} $line]} {
    continue
  }
  if {$ceiling ne ""} {
    puts "SIZE FAIL: cells given twice in $limits"
    exit 1
  }
  if {![regexp {^\s*cells\s*=\s*([1-9][0-9_]*)\s*(#.*)?$} $line -> value]} {
    puts "SIZE FAIL: cannot read the cells limit in $limits: $line"
    exit 1
  }
  set ceiling [string map {_ ""} $value]
}
if {$ceiling eq ""} {
  puts "SIZE FAIL: no top-level cells limit in $limits"
  exit 1
}
puts "cell_ceiling $ceiling"

read_db $::env(SIZE_DB)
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
  puts "SIZE FAIL: $cells placed cells against a ceiling of $ceiling (cells in [file tail $limits])"
  exit 1
}
puts "SIZE PASS: $cells placed cells within $ceiling (cells in [file tail $limits])"
