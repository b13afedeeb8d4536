source $::env(FLOW_DIR)/scripts/setup.tcl
set failures 0
proc verdict {ok what} {
  puts [format "%-5s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# CHAIN LENGTHS
# A dict from chain index to its count of scan flops, traced from the database or read from a list.
proc compare_chains {lengths} {
  set planned [setting SCAN_CHAINS 0]
  verdict [expr {[dict size $lengths] == $planned}] "[dict size $lengths] complete chains ($planned planned)"
  if {![dict size $lengths]} {
    verdict 0 "no chain lengths to compare"
    return
  }
  set shortest ""
  set longest ""
  dict for {chain length} $lengths {
    if {$shortest eq "" || $length < [dict get $lengths $shortest]} {
      set shortest $chain
    }
    if {$longest eq "" || $length > [dict get $lengths $longest]} {
      set longest $chain
    }
  }
  set low [dict get $lengths $shortest]
  set high [dict get $lengths $longest]
  verdict [expr {$high - $low <= 1}] "chains balanced to one flop: shortest $low flops (chain $shortest), longest $high (chain $longest)"
  puts "      chain lengths [lmap {chain length} $lengths {string cat $chain : $length}]"
}

# CHAIN LIST
# SCAN_CHAIN_LENGTHS names a file with one chain length a line, chain 0 first. Those lengths are
# compared instead of the traced ones, and no database is read.
if {[info exists ::env(SCAN_CHAIN_LENGTHS)]} {
  set list $::env(SCAN_CHAIN_LENGTHS)
  set lengths [dict create]
  if {[catch {open $list} channel]} {
    verdict 0 "chain list $list cannot be read"
  } else {
    set line_number 0
    foreach line [split [read $channel] \n] {
      incr line_number
      set line [string trim $line]
      if {$line eq ""} continue
      if {![string is digit $line]} {
        verdict 0 "line $line_number of $list is not a chain length: $line"
        continue
      }
      dict set lengths [dict size $lengths] [scan $line %d]
    }
    close $channel
  }
  compare_chains $lengths
  puts "[expr {$failures ? "CHAIN LIST CHECK FAILED: $failures" : "chain list check passed"}] ($list, no database read)"
  exit [expr {$failures ? 1 : 0}]
}

# UTILIZATION AT FLOORPLAN
# The floorplan database holds exactly the synthesized netlist, so it gives the starting utilization.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [setting FLOORPLAN_DB $results/2_1_floorplan.odb]
set floorplan [[$floorplan_db getChip] getBlock]
set core [$floorplan getCoreArea]
set area 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "      utilization at floorplan %.2f %%" [expr {100 * $area / (double([$core dx]) * [$core dy])}]]

# OUTLINE
# The placed die and core must be exactly the flow's fixed outline.
read_db [setting PLACED_DB $results/3_4_scan.odb]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc same_box {box figures} {
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[llength $figures] != 4} {
    return 0
  }
  foreach corner $corners figure $figures {
    if {$corner != [dbu $figure]} {
      return 0
    }
  }
  return 1
}
verdict [same_box $die $::env(DIE_AREA)] [format "die %s um, %.1f um^2 (fixed: %s)" [box_um $die] [expr {[microns [$die dx]] * [microns [$die dy]]}] $::env(DIE_AREA)]
verdict [same_box $core $::env(CORE_AREA)] "core [box_um $core] um (fixed: $::env(CORE_AREA))"
set same [expr {[$core xMin] == [[$floorplan getCoreArea] xMin] && [$core yMax] == [[$floorplan getCoreArea] yMax] && [$core dx] == [[$floorplan getCoreArea] dx] && [$core dy] == [[$floorplan getCoreArea] dy]}]
verdict $same "placed core equals the floorplan's core"
puts [format "      aspect %.3f:1" [expr {double([$core dx]) / [$core dy]}]]

# MACROS
# North: input and working buffers flush with the north core edge; south: output buffer flush with the south edge.
# Each SRAM's pin face (west for R0, east for MY) looks into a channel wide enough for tapped rows.
set halo [dbu $::env(MACRO_HALO)]
set flush [dbu 0.1]
set channel_min [dbu [expr {14 + 2 * $::env(MACRO_HALO)}]]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
verdict [expr {[llength $srams] == 8}] "[llength $srams] SRAMs (8 planned)"
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MY}}] "$name orientation $orient"
  if {[string match "*out_buffer*" $name]} {
    verdict [expr {abs([$box yMin] - [$core yMin]) <= $flush}] "$name flush with the south core edge"
  } else {
    verdict [expr {abs([$box yMax] - [$core yMax]) <= $flush}] "$name flush with the north core edge"
  }
  set inst_halo [$inst getHalo]
  set halo_ok [expr {$inst_halo ne "NULL" && min([$inst_halo xMin], [$inst_halo yMin], [$inst_halo xMax], [$inst_halo yMax]) >= $halo}]
  set row_clear 1
  foreach row $rows {
    if {[$row xMin] < [$box xMax] + $halo && [$row xMax] > [$box xMin] - $halo && [$row yMin] < [$box yMax] + $halo && [$row yMax] > [$box yMin] - $halo} {
      set row_clear 0
    }
  }
  verdict [expr {$halo_ok && $row_clear}] "$name has a halo of $::env(MACRO_HALO) um and no row inside it"
  if {$orient eq "R0"} {
    set face_low [expr {[$box xMin] - $channel_min}]
    set face_high [$box xMin]
  } else {
    set face_low [$box xMax]
    set face_high [expr {[$box xMax] + $channel_min}]
  }
  set open [expr {$face_low >= [$core xMin] && $face_high <= [$core xMax]}]
  set partner ""
  foreach other $srams {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
    if {[$obox xMin] < $face_high && [$obox xMax] > $face_low} {
      set open 0
    }
    set facing [expr {$orient eq "MY" ? "R0" : "MY"}]
    set toward [expr {$orient eq "MY" ? [$obox xMin] >= [$box xMax] : [$obox xMax] <= [$box xMin]}]
    if {[$other getOrient] eq $facing && $toward && [$obox yMin] == [$box yMin]} {
      set gap [expr {$orient eq "MY" ? [$obox xMin] - [$box xMax] : [$box xMin] - [$obox xMax]}]
      if {$gap <= 2 * $channel_min + [dbu 20] && ($partner eq "" || $gap < [lindex $partner 1])} {
        set partner [list [$other getName] $gap]
      }
    }
  }
  verdict $open "$name pin face looks into a channel of at least [microns $channel_min] um"
  if {$partner ne ""} {
    puts [format "      faces %s across %.2f um" [lindex $partner 0] [microns [lindex $partner 1]]]
  }
}
set pairs 0
foreach inst $srams {
  if {[$inst getOrient] ne "R0"} continue
  foreach other $srams {
    if {[$other getOrient] ne "MY"} continue
    set gap [expr {[[$inst getBBox] xMin] - [[$other getBBox] xMax]}]
    if {[[$other getBBox] yMin] == [[$inst getBBox] yMin] && $gap >= $channel_min && $gap <= 2 * $channel_min + [dbu 20]} {
      set blocked 0
      foreach third $srams {
        set tbox [$third getBBox]
        if {[$tbox yMin] == [[$inst getBBox] yMin] && [$tbox xMin] < [[$inst getBBox] xMin] && [$tbox xMax] > [[$other getBBox] xMax]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        incr pairs
      }
    }
  }
}
verdict [expr {$pairs == 3}] "$pairs facing pairs MY|channel|R0 (3 planned: input, working and output buffer)"

# PINS
# Sides by interface; the bus in the mid-height band; signal pins on M4 to the top routing layer.
set top_layer [setting MAX_ROUTING_LAYER M7]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set sides {
  top {s_axis_* apb_* clk rst_n pclk presetn scan_mode scan_en scan_in*}
  bottom {m_axis_* scan_out*}
  left {fft_in_*}
  right {fft_out_*}
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band [dbu [expr {$::env(BUS_BAND_HEIGHT) / 2.0 + 0.1}]]
set wrong_side {}
set wrong_layer {}
set outside_band {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set box [$bterm getBBox]
  set edge ""
  if {[$box yMax] == [$die yMax]} { set edge top }
  if {[$box yMin] == [$die yMin]} { set edge bottom }
  if {[$box xMin] == [$die xMin]} { set edge left }
  if {[$box xMax] == [$die xMax]} { set edge right }
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq ""} {
        set expected $side
      }
    }
  }
  if {$edge ne $expected} {
    lappend wrong_side "$name ($edge, not $expected)"
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $top_level || [$layer getRoutingLevel] < 4} {
    lappend wrong_layer "$name ([$layer getName])"
  }
  if {[string match fft_* $name] && abs(([$box yMin] + [$box yMax]) / 2 - $middle) > $band} {
    lappend outside_band $name
  }
}
verdict [expr {![llength $wrong_side]}] "pin sides: s_axis, APB, clocks, resets and test inputs north; m_axis, scan_out south; fft_in west; fft_out east [lrange $wrong_side 0 5]"
verdict [expr {![llength $outside_band]}] "bus pins within the $::env(BUS_BAND_HEIGHT) um band at mid-height [lrange $outside_band 0 5]"
verdict [expr {![llength $wrong_layer]}] "signal pins on M4 to $top_layer [lrange $wrong_layer 0 5]"
verdict [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq "M9"}] "supply pins on M9 only ([lsort -unique $supply_pins])"

# LAYERS
# Signals on M1 to M7, power on M1, M2, M5, M6, M7 and the M8/M9 mesh. Shapes under 1 um are the
# landing pads of stacked vias, not straps.
verdict [expr {$top_layer eq "M7"}] "flow's top signal routing layer $top_layer"
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) >= [dbu 1.0]} {
        lappend grid_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
verdict [expr {$grid_layers eq {M1 M2 M5 M6 M7 M8 M9}}] "power grid layers: $grid_layers"

# SCAN
set chains [setting SCAN_CHAINS 0]
verdict [expr {$chains == 16}] "scan chains planned: $chains"
verdict [expr {[llength [get_ports scan_in*]] == $chains && [llength [get_ports scan_out*]] == $chains}] "scan_in and scan_out ports: [llength [get_ports scan_in*]] and [llength [get_ports scan_out*]]"
set scan_flops {}
set plain {}
set enable_open 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      incr enable_open
    }
  } elseif {[regexp {^DFF[HL]QN} $master]} {
    lappend plain [$inst getName]
  }
}
set scan [llength $scan_flops]
verdict [expr {$scan > 0 && ![llength $plain]}] "flops on scan: $scan scan flops, [llength $plain] plain flops without reset [lrange $plain 0 3]"
verdict [expr {!$enable_open}] "every scan flop has its scan enable connected ($enable_open open)"

# CHAIN TRACE
# Each chain is followed from scan_in[i] through the SI pins of its flops to scan_out[i]. Cells with
# one input and one output are passed through, because repair, hold fixing and the port buffers put
# buffers and inverters on the scan path. Other loads of a flop's QN belong to its function.
set trace_start [clock milliseconds]
set repeaters [dict create]
proc scan_loads {net} {
  set loads {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
        lappend loads [list flop $inst]
        continue
      }
      if {![dict exists $::repeaters $master]} {
        set inputs 0
        set outputs {}
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} continue
          if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
          } elseif {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
          }
        }
        dict set ::repeaters $master [expr {$inputs == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
      }
      set output [dict get $::repeaters $master]
      if {$output ne ""} {
        lappend queue [[$inst findITerm $output] getNet]
      }
    }
  }
  return $loads
}

proc load_name {load} {
  lassign $load kind object
  return [expr {$kind eq "port" ? $object : "[$object getName]/SI"}]
}

set on_chain [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    verdict 0 "chain $chain has no scan_in port"
    continue
  }
  set net [$port getNet]
  set here [$port getName]
  set length 0
  set problem ""
  while {$problem eq ""} {
    set loads [scan_loads $net]
    if {![llength $loads]} {
      set problem "breaks after $here, which reaches no SI pin and no scan_out"
      break
    }
    if {[llength $loads] > 1} {
      set problem "forks after $here to [llength $loads] loads: [join [lmap load [lrange $loads 0 3] {load_name $load}] {, }]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object eq "scan_out\[$chain\]"} {
        dict set lengths $chain $length
        break
      }
      set problem "ends at $object after $length flops"
    } elseif {[dict exists $on_chain $object]} {
      set other [dict get $on_chain $object]
      set problem [expr {$other == $chain ? "loops back to [$object getName] after $length flops" : "runs into chain $other at [$object getName], which would be on both"}]
    } else {
      dict set on_chain $object $chain
      incr length
      set here [$object getName]
      set net [[$object findITerm QN] getNet]
    }
  }
  if {$problem ne ""} {
    verdict 0 "chain $chain $problem"
  }
}

set off_chain [lmap flop $scan_flops {expr {[dict exists $on_chain $flop] ? [continue] : $flop}}]
verdict [expr {![llength $off_chain]}] "scan flops on a chain: [dict size $on_chain] of $scan, [llength $off_chain] on none [lmap flop [lrange $off_chain 0 3] {$flop getName}]"
set own_output 0
foreach flop $off_chain {
  set si [[$flop findITerm SI] getNet]
  if {$si ne "NULL" && $si eq [[$flop findITerm QN] getNet]} {
    incr own_output
  }
}
if {$own_output} {
  puts "      $own_output scan flops take SI from their own QN, as the scan swap leaves them before stitching"
}
puts [format "      chain trace %.1f s" [expr {([clock milliseconds] - $trace_start) / 1000.0}]]
compare_chains $lengths

puts "[expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "floorplan check passed"}]"
exit [expr {$failures ? 1 : 0}]
