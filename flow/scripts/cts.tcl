source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $results/3_4_scan.odb
read_corner_libraries
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
set_flow_dont_use
set_parasitics
set block [ord::get_db_block]

# CLOCK WIRES
# Clock wires are estimated as M5 (19 ohm/um) rather than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, about 300 ps ahead of the flops.
# Their clock pins are taken off the net here and hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      flow_fail "[$inst getName]/clk is not on the clock port's net"
    }
    $pin disconnect
    lappend srams $inst
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# CORE AND APB TREES
# Dummy loads land next to the north SRAMs, where legalization found no room for them (DPL-0036).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# SPREAD LEAF NETS
# On run route1 one leaf buffer of a gated clock drove seven flops 80 um apart; routed round the
# congestion its net had 39 fF of wire, and the clock-pin slew reached 276 ps at TT against 60 ps.
# A net from a buffer to clock pins only whose pins spread over more than 60 um (half perimeter) is
# split along its longer side, and the far half gets a copy of the buffer, fed from the same net, so
# its latency stays level.
set leaf_limit [dbu 60]
set leaf_splits 0
set leaf_moves 0
set pending_leaves {}
proc clock_leaf {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr sinks
  }
  return [expr {$sinks > 0}]
}
foreach net [$block getNets] {
  if {[clock_leaf $net]} {
    lappend pending_leaves $net
  }
}
while {[llength $pending_leaves]} {
  set net [lindex $pending_leaves 0]
  set pending_leaves [lrange $pending_leaves 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $leaf_limit} {
    # Sinks close together with their driver far off: the driver moves to their centre. On run route2
    # one such leaf of the output packer's skid gate spanned 95.6 um and its clock pins saw 260 ps.
    lassign [$driver getAvgXY] - drive_x drive_y
    set wide_x [expr {max([tcl::mathfunc::max {*}$xs], $drive_x) - min([tcl::mathfunc::min {*}$xs], $drive_x)}]
    set wide_y [expr {max([tcl::mathfunc::max {*}$ys], $drive_y) - min([tcl::mathfunc::min {*}$ys], $drive_y)}]
    if {$wide_x + $wide_y > $leaf_limit} {
      set count [llength $sinks]
      [$driver getInst] setLocation [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]
      [$driver getInst] setPlacementStatus PLACED
      incr leaf_moves
    }
    continue
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  lassign [[$driver getInst] getLocation] bx by
  set driver_coord [expr {$axis == 1 ? $bx : $by}]
  set low_mid [lindex $low [expr {[llength $low] / 2}] $axis]
  set high_mid [lindex $high [expr {[llength $high] / 2}] $axis]
  set far [expr {abs($high_mid - $driver_coord) > abs($low_mid - $driver_coord) ? $high : $low}]
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  incr leaf_splits
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$leaf_splits"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split$leaf_splits"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  lappend pending_leaves $net $copy_net
}
puts "cts: $leaf_splits leaf nets split, $leaf_moves leaf drivers moved to their sinks"

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM takes the nearest net of the ungated trunk that feeds clock gates. Its clock then arrives
# at about the clock gates' time, a gate and a local tree ahead of the flops, which gives its inputs
# hold margin and its outputs setup margin. Nets that feed ungated flops only are left out: with the
# port registers on the ungated clock (commit 0ee8d1d) they are many and arrive at the flops' time,
# and the tree stage of run route6 met 2,823 hold misses down to -131 ps at the SRAM inputs
# (route4: 1,816 down to -93.6 ps).
set trunk_leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf 0
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] && [$sink getSigType] ne "CLOCK"} continue
    if {[$sink isOutputSignal]} continue
    set master [[$sink getInst] getMaster]
    set name [$master getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      foreach output [[$sink getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[regexp {^ICG} $name]} {
      set leaf 1
    }
  }
  if {$leaf} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend trunk_leaves [list $net {*}[$driver getAvgXY]]
    }
  }
}
if {![llength $trunk_leaves]} {
  flow_fail "no ungated clock net drives a clock gate"
}
set report [open $reports/cts.txt w]
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach leaf $trunk_leaves {
    lassign $leaf net found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts $report [format "sram_clock %s net %s distance_um %.1f" [$sram getName] [$best getName] [microns $best_distance]]
}
puts $report "leaf_nets_split $leaf_splits"
puts $report "leaf_drivers_moved $leaf_moves"

# APB CLOCK MUX OUTPUT
# The mux's output gate is an AO21x2, and the tree builder hangs the APB trees' root buffers on its
# output net. On run route4 it lay by the APB bridge, 139 um from the mux's other gates and the
# pclk port once routed, and it drove the register tree's root 75 um away: at FF its delay read
# 74 ps on the placement estimate, by which the test-clock tap below is chosen, and 155 ps on the
# global route's parasitics. The APB flops were then clocked later in shift than the tap allowed
# for, and sign-off read -48.9 ps of shift-mode hold at FF from u_regs/ack to the APB acknowledge
# synchronizer. The select's inverter drove the gate over the same distance, and sign-off read
# 0.542 ns of slew on it. The gate now moves beside the mux's other gates, and a BUFx12f beside it
# drives the output net, so the gate sees short wires only.
set mux_output ""
foreach inst [$block getInsts] {
  if {![string match u_apb_clock_mux/* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set inside 1
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && ![string match u_apb_clock_mux/* [[$sink getInst] getName]]} {
        set inside 0
      }
    }
    if {!$inside} {
      if {$mux_output ne ""} {
        flow_fail "the APB clock mux has more than one output gate"
      }
      set mux_output $iterm
    }
  }
}
if {$mux_output eq ""} {
  flow_fail "the APB clock mux's output gate was not found"
}
set mux_net [$mux_output getNet]
set mux_drive [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] apb_clock_mux_drive]
set mux_gate_net [odb::dbNet_create $block apb_clock_mux_gate]
$mux_gate_net setSigType CLOCK
$mux_output disconnect
$mux_output connect $mux_gate_net
[$mux_drive findITerm A] connect $mux_gate_net
[$mux_drive findITerm Y] connect $mux_net
set mux_gate [$mux_output getInst]
set drivers {}
foreach iterm [$mux_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match u_apb_clock_mux/* [[$driver getInst] getName]]} {
    lappend drivers [[$driver getInst] getLocation]
  }
}
if {![llength $drivers]} {
  flow_fail "the APB clock mux's output gate has no input from the mux's other gates"
}
set mux_x [expr {[tcl::mathop::+ {*}[lmap xy $drivers {lindex $xy 0}]] / [llength $drivers]}]
set mux_y [expr {[tcl::mathop::+ {*}[lmap xy $drivers {lindex $xy 1}]] / [llength $drivers]}]
lassign [$mux_gate getLocation] gate_x gate_y
$mux_gate setLocation $mux_x $mux_y
$mux_gate setPlacementStatus PLACED
$mux_drive setLocation $mux_x $mux_y
$mux_drive setPlacementStatus PLACED
puts $report [format "apb_clock_mux_gate %s from_um %.1f %.1f to_um %.1f %.1f drive_loads %d" [$mux_gate getName] \
  [microns $gate_x] [microns $gate_y] [microns $mux_x] [microns $mux_y] [expr {[llength [$mux_net getITerms]] - 1}]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# APB TEST CLOCK
# The tree builder takes the clock mux's core-clock input for a sink and delays it to the flops'
# latency; the APB tree below the mux then came on top, and on run route1 the APB bridge's flops were
# clocked 655 ps after the core's mean in shift, which no hold buffer could mend. The input is moved
# to the net on its path from the clk port whose arrival plus the APB tree's own delay (measured on
# pclk in function) comes nearest the core flops' mean, at the slow corner. Delay buffers left
# without a load go.
proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc arrival {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    flow_fail "no $clock arrival at the $corner corner on [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}
# The nets from a pin back through buffers to a port, nearest first; empty if no port is reached.
proc path_to_port {iterm port} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return $nets
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}
set test_pin ""
set func_pin ""
foreach inst [$block getInsts] {
  if {![string match u_apb_clock_mux/* [$inst getName]] || [string match BUF* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [path_to_port $iterm clk]]} {
      set test_pin $iterm
      set test_path [path_to_port $iterm clk]
    } elseif {[llength [path_to_port $iterm pclk]]} {
      set func_pin $iterm
    }
  }
}
if {$test_pin eq "" || $func_pin eq ""} {
  flow_fail "the APB clock mux's core-clock and pclk inputs were not found"
}
# Arrivals after the tree builder's edits are stale until the search starts over.
sta::arrivals_invalid
lassign [::clock_arrival::measure core_clk] - - core_means
lassign [::clock_arrival::measure apb_clk] - - apb_means
set core_mean [sta::time_sta_ui [dict get $core_means slow]]
set apb_tree [expr {[sta::time_sta_ui [dict get $apb_means slow]] - [arrival [iterm_pin $func_pin] apb_clk slow]}]
set test_before [arrival [iterm_pin $test_pin] core_clk slow]
set best ""
foreach net $test_path {
  set driver [$net getFirstOutput]
  set at [expr {$driver eq "NULL" ? 0.0 : [arrival [iterm_pin $driver] core_clk slow]}]
  if {$best eq "" || abs($at + $apb_tree - $core_mean) < abs($best_at + $apb_tree - $core_mean)} {
    set best $net
    set best_at $at
  }
}
set old_net [$test_pin getNet]
set old_name [$old_net getName]
set removed_delay 0
if {$best ne $old_net} {
  $test_pin disconnect
  $test_pin connect $best
  set net $old_net
  while {$net ne $best && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [$net getFirstOutput]
    if {[llength $loads] || $driver eq "NULL"} break
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_delay
    set net $next
  }
}
estimate_parasitics -placement
sta::arrivals_invalid
sta::worst_slack_cmd max
set test_after [arrival [iterm_pin $test_pin] core_clk slow]
puts $report [format "apb_test_clock_net_before %s arrival_ps %.1f" $old_name $test_before]
puts $report [format "apb_test_clock_net_after %s arrival_ps %.1f" [$best getName] $test_after]
puts $report [format "apb_tree_ps %.1f core_mean_ps %.1f shift_offset_estimate_ps %.1f" $apb_tree $core_mean \
  [expr {$test_after + $apb_tree - $core_mean}]]
puts $report "apb_test_clock_delay_buffers_removed $removed_delay"

# UNGATED REGISTERS OFF THE MEAN
# Flops hung straight on the ungated tree take whatever net the tree builder gave them. On run route2
# the core reset synchronizer sat behind a long-wire buffer that the tree's net repair had put in and
# the leaf split had copied, and was clocked 137.8 ps after the core flops' mean at SS: its port skew
# read 116 ps and its path to m_axis_tvalid missed setup by 52 ps. The ungated flops of each net whose
# arrival at SS lies more than 30 ps from the core mean get a buffer of their own beside them, fed
# from the ungated net whose estimated arrival there comes nearest the mean (the net's driver output,
# 20 ps for the buffer and 0.2 ps a micron of wire to it). The estimate is then measured, and up to
# three more nets are tried with its error taken off. The latest result that is not late stays (or,
# if all are late, the least late), and an early one gets delay buffers. On run route3's tree, without the delay buffers, the reset synchronizer
# came out 48.6 ps early.
proc ungated_nets {block} {
  set found {}
  set pending [list [[$block findBTerm clk] getNet]]
  set visited [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    set flops {}
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set name [[[$sink getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $name]} {
        set output [[$sink getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $name] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend flops $sink
      }
    }
    lappend found [list $net $flops]
  }
  return $found
}
sta::arrivals_invalid
sta::worst_slack_cmd max
lassign [::clock_arrival::measure core_clk] - - core_means
set core_mean [sta::time_sta_ui [dict get $core_means slow]]
set far_limit 30.0
set sources {}
set groups {}
foreach entry [ungated_nets $block] {
  lassign $entry net flops
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] - x y
    lappend sources [list $net [arrival [iterm_pin $driver] core_clk slow] $x $y]
  }
  set far {}
  foreach iterm $flops {
    set at [arrival [iterm_pin $iterm] core_clk slow]
    if {abs($at - $core_mean) > $far_limit} {
      lappend far [list $iterm $at]
    }
  }
  # A net's far flops are split by position into groups of at most 16, each with a buffer of its
  # own: on run route6's first tree whole leaf nets of the bus stage hung on one BUFx4 each and came
  # out up to 58 ps late.
  set far [lsort -integer -index 0 [lmap mover $far {
    lassign [[lindex $mover 0] getAvgXY] - x y
    list [expr {$x / [dbu 8.0] * 1000000000 + $y}] {*}$mover
  }]]
  for {set first 0} {$first < [llength $far]} {incr first 16} {
    lappend groups [list $net [lmap entry [lrange $far $first [expr {$first + 15}]] {lrange $entry 1 end}]]
  }
}
set ungated_buffers 0
set ungated_delays 0
set movers {}
set group_nets [lmap group $groups {lindex $group 0}]
set group_names [lmap net $group_nets {$net getName}]

# Every group is worked on at once, a round of tries at a time with one timing update a round. With
# the port registers on the ungated clock (commit 0ee8d1d), a group at a time took more than an hour.
proc measure_group {far} {
  set times [lmap mover $far {arrival [iterm_pin [lindex $mover 0]] core_clk slow}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc update_arrivals {} {
  estimate_parasitics -placement
  sta::arrivals_invalid
  sta::worst_slack_cmd max
}
set work {}
foreach group $groups {
  lassign $group net far
  set sum_x 0
  set sum_y 0
  foreach mover $far {
    lassign [[lindex $mover 0] getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / [llength $far]}]
  set cy [expr {$sum_y / [llength $far]}]
  set buffer_master [expr {[llength $far] > 4 ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "clkbuf_ungated_[incr ungated_buffers]"]
  set buffer_net [odb::dbNet_create $block "clknet_ungated_$ungated_buffers"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  foreach mover $far {
    set iterm [lindex $mover 0]
    $iterm disconnect
    $iterm connect $buffer_net
  }
  # state: net far buffer buffer_net cx cy bias tried kept done estimate input measured
  lappend work [dict create net $net far $far buffer $buffer buffer_net $buffer_net cx $cx cy $cy \
    bias 0.0 tried {} kept {} done 0 estimate 0.0 input [$buffer findITerm A] measured 0.0]
}

# Up to four sources are tried for each group; the estimate's error on one corrects the choice of
# the next.
for {set try 0} {$try < 4} {incr try} {
  set open 0
  set next_work {}
  foreach entry $work {
    if {![dict get $entry done]} {
      set best {}
      # A source further than 80 um gives the buffer's input a slow edge (268 ps on route6's first
      # tree); such sources are taken only when no nearer one is left.
      set near {}
      set far_sources {}
      foreach source $sources {
        lassign $source candidate at x y
        if {[lsearch -exact $group_nets $candidate] >= 0 || [lsearch -exact [dict get $entry tried] $candidate] >= 0} continue
        set distance [microns [expr {abs($x - [dict get $entry cx]) + abs($y - [dict get $entry cy])}]]
        if {$distance > 80.0} {
          lappend far_sources [list $candidate $at $distance]
        } else {
          lappend near [list $candidate $at $distance]
        }
      }
      foreach source [expr {[llength $near] ? $near : $far_sources}] {
        lassign $source candidate at distance
        set estimate [expr {$at + 20.0 + 0.2 * $distance}]
        set bias [dict get $entry bias]
        if {![llength $best] || abs($estimate + $bias - $core_mean) < abs([lindex $best 1] + $bias - $core_mean)} {
          set best [list $candidate $estimate]
        }
      }
      if {[llength $best]} {
        lassign $best source estimate
        dict lappend entry tried $source
        dict set entry estimate $estimate
        set input [dict get $entry input]
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $source
        incr open
      } else {
        dict set entry done 1
      }
    }
    lappend next_work $entry
  }
  set work $next_work
  if {!$open} break
  update_arrivals
  set next_work {}
  foreach entry $work {
    if {![dict get $entry done]} {
      set measured [measure_group [dict get $entry far]]
      set source [lindex [dict get $entry tried] end]
      puts $report [format "ungated_try %s source %s estimate_ps %.1f measured_ps %.1f" [[dict get $entry buffer] getName] \
        [$source getName] [dict get $entry estimate] $measured]
      # Early results win over late ones, since delay buffers mend them below.
      set kept [dict get $entry kept]
      set early [expr {$measured <= $core_mean + 10.0}]
      if {![llength $kept] || ($early && ($measured > [lindex $kept 1] || [lindex $kept 1] > $core_mean + 10.0)) \
          || (!$early && [lindex $kept 1] > $core_mean + 10.0 && $measured < [lindex $kept 1])} {
        dict set entry kept [list $source $measured]
      }
      if {abs($measured - $core_mean) <= 15.0} {
        dict set entry done 1
      }
      dict set entry bias [expr {$measured - [dict get $entry estimate]}]
    }
    lappend next_work $entry
  }
  set work $next_work
}
set next_work {}
foreach entry $work {
  if {![llength [dict get $entry kept]]} {
    flow_fail "no ungated clock net to feed the flops of [[dict get $entry net] getName]"
  }
  lassign [dict get $entry kept] source measured
  set input [dict get $entry input]
  $input disconnect
  $input connect $source
  dict set entry measured $measured
  dict set entry chain 0
  lappend next_work $entry
}
set work $next_work

# An early result is brought up to the mean by delay buffers between the source and the group's
# buffer, one a round for each group that is still early, up to eight.
for {set round 0} {$round < 8} {incr round} {
  set added 0
  set next_work {}
  foreach entry $work {
    if {$core_mean - [dict get $entry measured] > 10.0} {
      set chain [expr {[dict get $entry chain] + 1}]
      dict set entry chain $chain
      incr ungated_delays
      incr added
      set buffer [dict get $entry buffer]
      set input [dict get $entry input]
      set upstream [$input getNet]
      set delay [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_delay$chain"]
      set delay_net [odb::dbNet_create $block "[[dict get $entry buffer_net] getName]_delay$chain"]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect $upstream
      [$delay findITerm Y] connect $delay_net
      $input disconnect
      $input connect $delay_net
      dict set entry input [$delay findITerm A]
      $delay setLocation [dict get $entry cx] [dict get $entry cy]
      $delay setPlacementStatus PLACED
      dict set entry delayed 1
    }
    lappend next_work $entry
  }
  set work $next_work
  if {!$added} break
  update_arrivals
  set next_work {}
  foreach entry $work {
    if {[dict exists $entry delayed]} {
      dict unset entry delayed
      dict set entry measured [measure_group [dict get $entry far]]
      puts $report [format "ungated_delay %s buffers %d measured_ps %.1f" [[dict get $entry buffer] getName] \
        [dict get $entry chain] [dict get $entry measured]]
    }
    lappend next_work $entry
  }
  set work $next_work
}
foreach entry $work {
  lassign [dict get $entry kept] source
  foreach mover [dict get $entry far] {
    lassign $mover iterm at
    lappend movers [list $iterm $at [[dict get $entry net] getName] [$source getName] [dict get $entry measured]]
  }
}
# A buffer left without a load goes, with its net.
foreach name $group_names {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]] \
      && ![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}
estimate_parasitics -placement
sta::arrivals_invalid
sta::worst_slack_cmd max
foreach mover $movers {
  lassign $mover iterm before old source estimate
  puts $report [format "ungated_flop %s before_ps %.1f after_ps %.1f tried_ps %.1f from %s source %s" \
    [[$iterm getInst] getName] $before [arrival [iterm_pin $iterm] core_clk slow] $estimate $old $source]
}
puts $report [format "ungated_core_mean_ps %.1f" $core_mean]
puts $report "ungated_flops_moved [llength $movers] buffers_added $ungated_buffers delay_buffers_added $ungated_delays"

# Root buffers sit by the clock pins on the north edge, between SRAMs, and may move far.
detailed_placement -max_displacement {2000 400}
write_stage 4_1_cts

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack $report before_repair
set cells_before [llength [$block getInsts]]

# SETUP REPAIR
repair_timing -setup -repair_tns 100 -max_utilization 72 -max_iterations 1500 -verbose
detailed_placement
estimate_parasitics -placement
report_slack $report after_setup

# HOLD REPAIR, FUNCTION
# Hold is repaired at both corners with 5 ps beyond the SDC's 8 ps of uncertainty, for the routed
# wires. Setup may not be given up for it.
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_buffer_percent 15 -max_utilization 75 -verbose
set function_hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# FINAL FIGURES, FUNCTION
report_slack $report final
puts $report "hold_buffers_function $function_hold_buffers"
puts $report "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
close $report
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency >> $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/cts_hold.rpt
write_stage 4_2_repair
