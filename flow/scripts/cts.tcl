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

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM takes the nearest net of the ungated trunk that feeds clock gates or flops. Its clock then
# arrives at about the clock gates' time, a gate and a local tree ahead of the flops, which gives its
# inputs hold margin and its outputs setup margin.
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
    } elseif {[regexp {^(ICG|SDF|DFF)} $name]} {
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
  flow_fail "no ungated clock net drives a clock gate or a flop"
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
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Root buffers sit by the clock pins on the north edge, between SRAMs, and may move far.
detailed_placement -max_displacement {2000 400}
write_stage 4_1_cts

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc report_slack {report label} {
  foreach corner {slow fast} {
    foreach check {max min} {
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      puts $report [format "%s_%s_%s_ps %.1f" $name $corner $label [worst_slack -$check -corner $corner]]
    }
  }
  puts $report [format "setup_tns_%s_ps %.1f" $label [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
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
