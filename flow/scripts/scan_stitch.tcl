source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $results/3_place.odb
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "port $name is missing"
  }
  return $bterm
}

# SCAN FLOPS
# SDFH and SDFL are the swapped flops. The synchronizers (u_*_sync) keep their DFFASRHQN cells and
# stay out of every chain; a scan cell among them means the swap went wrong, and stops the stage.
set flops {}
set falling 0
set non_scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF([HL])x} $master -> edge]} {
    if {[string match "*_sync/*" [$inst getName]]} {
      flow_fail "synchronizer flop [$inst getName] is a scan cell ($master)"
    }
    if {![$inst isPlaced]} {
      flow_fail "scan flop [$inst getName] is not placed"
    }
    lassign [centre [$inst getBBox]] x y
    lappend flops [list $inst $x $y [expr {$edge eq "L"}]]
    incr falling [expr {$edge eq "L"}]
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend non_scan "[$inst getName] ($master)"
  }
}
set count [llength $flops]
if {$count < $chains} {
  flow_fail "$count scan flops for $chains chains"
}
# Every chain shifts on the rising edge; a falling-edge flop would need its own place in the chain.
if {$falling} {
  flow_fail "$falling falling-edge scan flops; the chains are planned for rising-edge flops only"
}
puts "scan: $count scan flops ($falling falling edge), [llength $non_scan] flops left out"

# CHAIN ORDER BY PORT POSITION
# Chain i always runs from scan_in[i] to scan_out[i]. The chains are ranked by the mean x of their
# two pins, and the k-th ranked chain takes the k-th strip from the west.
set ranking {}
set pins [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set entry [centre [[port "scan_in\[$chain\]"] getBBox]]
  set exit [centre [[port "scan_out\[$chain\]"] getBBox]]
  dict set pins $chain [list $entry $exit]
  lappend ranking [list $chain [expr {([lindex $entry 0] + [lindex $exit 0]) / 2.0}]]
}
set ranking [lmap entry [lsort -real -index 1 $ranking] {lindex $entry 0}]

# STRIPS
# Flops are split by x into strips of equal count (lengths differ by one at most). Inside a strip
# they are walked north to south in bands, alternating east and west, with the band height that
# minimizes the expected walk for the strip's density.
proc serpentine {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set top [tcl::mathfunc::max {*}$ys]
  set height [expr {max(1, $top - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max([dbu 0.27], sqrt(3.0 * $width * $height / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(($top - $y) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Windowed 2-opt between fixed end points: a stretch of up to 24 flops is reversed wherever that
# shortens the walk. The serpentine leaves crossings at band ends that this removes.
proc untangle {flops first last} {
  set xs [concat [lindex $first 0] [lmap flop $flops {lindex $flop 1}] [lindex $last 0]]
  set ys [concat [lindex $first 1] [lmap flop $flops {lindex $flop 2}] [lindex $last 1]]
  set order [concat -1 [lsearch -all $flops *] -1]
  set n [llength $xs]
  for {set pass 0} {$pass < 6} {incr pass} {
    set changed 0
    for {set i 0} {$i < $n - 3} {incr i} {
      for {set j [expr {$i + 2}]} {$j < min($n - 1, $i + 24)} {incr j} {
        set b [expr {$i + 1}]
        set d [expr {$j + 1}]
        set before [expr {abs([lindex $xs $i] - [lindex $xs $b]) + abs([lindex $ys $i] - [lindex $ys $b])
                          + abs([lindex $xs $j] - [lindex $xs $d]) + abs([lindex $ys $j] - [lindex $ys $d])}]
        set after [expr {abs([lindex $xs $i] - [lindex $xs $j]) + abs([lindex $ys $i] - [lindex $ys $j])
                         + abs([lindex $xs $b] - [lindex $xs $d]) + abs([lindex $ys $b] - [lindex $ys $d])}]
        if {$after < $before} {
          set xs [lreplace $xs $b $j {*}[lreverse [lrange $xs $b $j]]]
          set ys [lreplace $ys $b $j {*}[lreverse [lrange $ys $b $j]]]
          set order [lreplace $order $b $j {*}[lreverse [lrange $order $b $j]]]
          incr changed
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return [lmap index [lrange $order 1 end-1] {lindex $flops $index}]
}

# CLOCK GROUPS
# A shift path between flops on different gated clocks carries the skew between their trees, and
# each such link then needs hold buffers. Inside a strip the flops of one gated clock are therefore
# kept together: the groups are walked in serpentine order of their centres, each group in its own.
proc clock_net {flop} {
  set net [[[lindex $flop 0] findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
proc by_clock {flops first last} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_net $flop] $flop
  }
  set centres {}
  dict for {name members} $groups {
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    lappend centres [list $name [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}]]}] \
      [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]]}] 0]
  }
  set centres [serpentine $centres]
  set order {}
  set entry $first
  for {set index 0} {$index < [llength $centres]} {incr index} {
    set exit [expr {$index + 1 < [llength $centres] ? [lrange [lindex $centres [expr {$index + 1}]] 1 2] : $last}]
    set walk [untangle [serpentine [dict get $groups [lindex $centres $index 0]]] $entry $exit]
    lappend order {*}$walk
    set entry [lrange [lindex $walk end] 1 2]
  }
  return $order
}

# CHAIN ENDS
# In function mode the scan ports are timed against core_clk, so the first and last flop of every
# chain are port registers and must be clocked within the specification's port skew of the core
# mean. Flops on the core clock itself, behind no gate, are the ones the tree stage balances to
# that mean; each chain starts at the nearest such flop to its scan_in and ends at the nearest to
# its scan_out. The APB flops and every gated flop stay inside the chains, and so do the bus
# stage's flops, whose outputs drive the bus's output ports.
set core_clock_net [[port clk] getNet]
set free {}
set gated {}
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm CLK] getNet]
  if {$net eq $core_clock_net && ![string match u_bus_stage/* [[lindex $flop 0] getName]]} {
    lappend free $flop
  } else {
    lappend gated $flop
  }
}
if {[llength $free] < 2 * $chains} {
  flow_fail "[llength $free] flops on the core clock without a gate, [expr {2 * $chains}] needed for the chain ends"
}
proc take_nearest {point} {
  lassign $point x y
  set best -1
  set best_distance 0
  set index 0
  foreach flop $::free {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $::free $best]
  set ::free [lreplace $::free $best $best]
  return $flop
}
set heads [dict create]
set tails [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [dict get $pins $chain] entry exit
  dict set heads $chain [take_nearest $entry]
  dict set tails $chain [take_nearest $exit]
}
set inner [concat $gated $free]

set sorted [lsort -integer -index 1 $inner]
set base [expr {[llength $inner] / $chains}]
set longer [expr {[llength $inner] % $chains}]
set start 0
set plan [dict create]
for {set strip 0} {$strip < $chains} {incr strip} {
  set length [expr {$base + ($strip < $longer)}]
  set members [lrange $sorted $start [expr {$start + $length - 1}]]
  incr start $length
  set chain [lindex $ranking $strip]
  set head [dict get $heads $chain]
  set tail [dict get $tails $chain]
  set entry [lrange $head 1 2]
  set exit [lrange $tail 1 2]
  dict set plan $chain [concat [list $head] [by_clock $members $entry $exit] [list $tail]]
}

# PLACEHOLDER DRIVERS
# Removes a net that drives nothing, and with it any tie, buffer or inverter whose output it was,
# walking back through their inputs. Flops and other cells are never removed.
set removed {}
proc prune {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIEHI|TIELO|BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend ::removed "[$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    prune $input
  }
}

proc unique_net {name} {
  set block [ord::get_db_block]
  set candidate $name
  for {set suffix 0} {[$block findNet $candidate] ne "NULL"} {incr suffix} {
    set candidate ${name}_$suffix
  }
  return [odb::dbNet_create $block $candidate]
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [unique_net "[$inst getName]_scan_out"]
  }
  return [$qn getNet]
}

# STITCHING
# scan_out is tied low in the RTL, so each port's old net (and its tie cell, once unused) goes.
set scan_en [[port scan_en] getNet]
set dropped {}
dict for {chain members} $plan {
  set scan_in [port "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [unique_net "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $members {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    lappend dropped [$si getNet]
    $si disconnect
    $si connect $net
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_en} {
      $se disconnect
      $se connect $scan_en
    }
    set net [output_net $inst]
  }
  set scan_out [port "scan_out\[$chain\]"]
  lappend dropped [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
}
# Nets go by name here, because pruning one net can remove another on the list.
foreach name [lsort -unique [lmap net $dropped {expr {$net eq "NULL" ? [continue] : [$net getName]}}]] {
  prune [$block findNet $name]
}
puts "scan: [llength $removed] placeholder cells removed"

# CHAIN TRACE
# Each chain is followed from its scan_in through the SI pins to scan_out, and must match the plan.
set seen [dict create]
dict for {chain members} $plan {
  set net [[port "scan_in\[$chain\]"] getNet]
  set position 0
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      flow_fail "chain $chain forks after position $position on [$net getName]"
    }
    set inst [lindex $next 0]
    if {$inst ne [lindex $members $position 0] || [dict exists $seen $inst]} {
      flow_fail "chain $chain reaches [$inst getName] at position $position against its plan"
    }
    dict set seen $inst $chain
    set net [[$inst findITerm QN] getNet]
    incr position
  }
  if {$position != [llength $members]} {
    flow_fail "chain $chain ends after $position of [llength $members] flops"
  }
  set ends [lmap bterm [$net getBTerms] {$bterm getName}]
  if {"scan_out\[$chain\]" ni $ends} {
    flow_fail "chain $chain does not reach scan_out\[$chain\]"
  }
}
if {[dict size $seen] != $count} {
  flow_fail "[dict size $seen] of $count scan flops are in a chain"
}

# REPORTS
set report [open $reports/scan_chains.txt w]
set listing [open $results/scan_chains.txt w]
puts $listing "# chain position instance edge si_parity"
puts $report [format "%5s %6s %7s %8s  %s" chain length falling wire_um ends]
set total_wire 0.0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [dict get $plan $chain]
  lassign [centre [[port "scan_in\[$chain\]"] getBBox]] x0 y0
  set wire 0
  set trailing 0
  set position 0
  foreach flop $members {
    lassign $flop inst x y edge
    set wire [expr {$wire + abs($x - $x0) + abs($y - $y0)}]
    lassign [list $x $y] x0 y0
    incr trailing $edge
    puts $listing [format "%d %d %s %s %d" $chain $position [$inst getName] [expr {$edge ? "fall" : "rise"}] [expr {$position % 2}]]
    incr position
  }
  lassign [centre [[port "scan_out\[$chain\]"] getBBox]] x y
  set wire [microns [expr {$wire + abs($x - $x0) + abs($y - $y0)}]]
  set total_wire [expr {$total_wire + $wire}]
  lappend lengths [llength $members]
  puts $report [format "%5d %6d %7d %8.1f  first %s" $chain [llength $members] $trailing $wire [[lindex $members 0 0] getName]]
  puts $report [format "%31s%s" "" "last  [[lindex $members end 0] getName]"]
}
puts $report ""
puts $report "scan_chains $chains"
puts $report "scan_flops $count"
puts $report "falling_edge_flops $falling"
puts $report "chain_length_min [tcl::mathfunc::min {*}$lengths]"
puts $report "chain_length_max [tcl::mathfunc::max {*}$lengths]"
puts $report [format "scan_wire_um %.1f" $total_wire]
set changes 0
dict for {chain members} $plan {
  for {set position 1} {$position < [llength $members]} {incr position} {
    incr changes [expr {[clock_net [lindex $members $position]] ne [clock_net [lindex $members [expr {$position - 1}]]]}]
  }
}
puts $report "clock_changes_along_chains $changes"
puts $report "placeholder_cells_removed [llength $removed]"
foreach name $removed {
  puts $report "  $name"
}
puts $report "non_scan_flops [llength $non_scan]"
foreach name $non_scan {
  puts $report "  $name"
}
close $report
close $listing
puts [format "scan: %d chains of %d to %d flops, %.1f um of scan wire" $chains \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $total_wire]

# SCAN PORT BUFFERS
# Placement buffered every other port that switches; the scan ports are buffered once the chains
# exist. Each buffer stands at its port, and the clock tree stage legalizes it.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc port_buffer {bterm input_net output_net} {
  set block [ord::get_db_block]
  set name "[string map {\[ _ \] {}} [$bterm getName]]_port_buffer"
  set inst [odb::dbInst_create $block $::buffer_master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lassign [centre [$bterm getBBox]] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$::buffer_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set scan_port_buffers 0
for {set chain 0} {$chain < $chains} {incr chain} {
  # scan_in: the port drives the buffer, the buffer the first SI.
  set bterm [port "scan_in\[$chain\]"]
  set port_net [$bterm getNet]
  set inner [unique_net "scan_in_${chain}_buffered"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  port_buffer $bterm $port_net $inner
  # scan_out: the last flop's output drives its own loads and the buffer, the buffer the port.
  set bterm [port "scan_out\[$chain\]"]
  set chain_net [$bterm getNet]
  set outer [unique_net "scan_out_${chain}_port"]
  $bterm disconnect
  $bterm connect $outer
  port_buffer $bterm $chain_net $outer
  incr scan_port_buffers 2
}
puts "scan: $scan_port_buffers scan port buffers"

write_stage 3_4_scan
write_verilog $results/3_4_scan.v
