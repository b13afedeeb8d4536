# Die and pins of a database, in database units, for check_lef.py
read_db $::env(PINS_DB)
set block [ord::get_db_block]
set out [open $::env(PINS_OUT) w]
set die [$block getDieArea]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "pin %s %s %s %s %d %d %d %d" [$bterm getName] [$bterm getSigType] [$bterm getIoType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $out
