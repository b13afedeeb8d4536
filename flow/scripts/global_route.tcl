source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $results/4_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
set_flow_dont_use
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $reports/global_route.txt w]
estimate_parasitics -placement
report_slack $report placement

# HOLD BUFFERS FROM THE CLOCK TREE STAGE
# Repair names them hold<N>, inside the hierarchy of the net that it split. One counts for an SRAM
# when its output reaches an SRAM pin through hold buffers only.
proc hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}
set hold_buffers 0
set sram_hold_buffers 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  incr hold_buffers
  set net [[$inst getFirstOutput] getNet]
  set visited [dict create]
  set found 0
  while {$net ne "NULL" && !$found && ![dict exists $visited $net]} {
    dict set visited $net 1
    set next "NULL"
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set sink_inst [$sink getInst]
      if {[[$sink_inst getMaster] getName] eq "fakeram7_64x256"} {
        set found 1
      } elseif {[hold_buffer $sink_inst] && $next eq "NULL"} {
        set next [[$sink_inst getFirstOutput] getNet]
      }
    }
    set net $next
  }
  incr sram_hold_buffers $found
}
puts $report "hold_buffers_after_cts $hold_buffers"
puts $report "hold_buffers_on_sram_inputs $sram_hold_buffers"

# SCAN ENABLE TREE AND TEST SELECT
# Function mode holds scan_en and scan_mode at 0 by case analysis, so no repair so far has buffered
# scan_en's 16,000 loads or the APB clock mux's select. Both are freed for one electrical repair,
# which builds their buffer trees. On run route4 the select's inverter (INVx1) sat by the scan_mode
# port and drove the mux's AO21 151 um away, and sign-off read 0.542 ns of slew at SS there.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement -max_displacement {2000 400}
check_placement -verbose
set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts $report "scan_en_port_fanout $fanout"
if {$fanout > 64} {
  flow_fail "scan_en still drives $fanout pins from its port"
}
estimate_parasitics -placement

# GLOBAL ROUTE
# Signals take M2 to M7 at the platform's 25 % capacity reduction; clocks start at M4.
# The router's layer assignment is resistance aware for the 10 % of nets with the worst slack. Without
# it, on run route6's tree database, the layer assignment put long nets on M2 and M3 (46 and 36 ohm/um
# against 12 on M6 and M7): a 5-pin net of the budget unit's multiplier ran as a staircase of M2 and M3
# pieces over some 250 um, read 47 fF against 8.7 fF on the placement estimate, and its path went from
# -30.5 ps to -301.4 ps; WNS went from -50.5 ps to -315.2 ps and M7 carried 4.4 % of its capacity. With
# it, the same database read -49.0 ps after global routing, with no overflow and 1,610,570 um of wire.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
pin_access
global_route -congestion_iterations 50 -critical_nets_percentage 10 -resistance_aware \
  -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack $report global_route

# INCREMENTAL REPAIR
# Electrical repair keeps 20 % of slew in hand: on run route2, loads that this estimate put under the
# 320 ps limit read up to 426 ps once extracted from the routed wires.
# Bounded like the earlier stages, setup first and then hold at both corners. Setup repair may not
# take out the hold buffers of the tree stage: the shift-mode ones are not seen in this function-mode
# session. On run route1, 3 ps of hold margin here left the output buffer SRAMs' write data 6.9 ps
# short at FF after extraction, so the margin is 10 ps.
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before $inst [$inst getMaster]
}
global_route -start_incremental
# The scan enable tree is freed here too: route8's tree, repaired only on the placement estimate,
# read up to 329 ps at SS at its config gates' SE pins once routed.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set hold_cells [lmap inst [$block getInsts] {expr {[hold_buffer $inst] ? $inst : [continue]}}]
foreach inst $hold_cells {
  $inst setDoNotTouch 1
}
repair_timing -setup -repair_tns 100 -max_utilization 78 -max_iterations 800 -verbose
foreach inst $hold_cells {
  $inst setDoNotTouch 0
}
puts $report "hold_buffers_kept_through_setup_repair [llength $hold_cells]"
# Hold repair runs twice. The first call repairs real misses (margin 0). The second adds the 10 ps
# margin with a buffer budget of 1 % of the instances: on run route6 a single call with the margin
# reached -2.9 ps against it (+7.1 ps of real slack) on one scan input after about 680 passes and
# then added one buffer a pass without moving that endpoint; on the rerun with the resistance-aware
# route it reached real TNS 0 after some 795 buffers and then stayed at +3.9 ps against the margin on
# u_out_pack/entry_data[72]'s scan input past 1,036 buffers, and -max_passes did not stop it. Both
# runs ended with no database written. The budget ends such a loop with RSZ-0060, an error that is
# caught and written to the report; what the margin leaves is judged after extraction by the hold
# ECO stage.
repair_timing -hold -hold_margin 0 -max_buffer_percent 5 -max_utilization 80 -verbose
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 1 -max_utilization 80 -verbose} message]} {
  puts "hold margin repair stopped: $message"
  puts $report "hold_margin_repair_stopped {$message}"
}
# Repair may drop a long-wire buffer over an SRAM, further than the default 500 sites and 100 rows
# from a free site (run route3 stopped here on u_in_buffer/u_ib2/wire21448). Cells that repair
# neither added nor resized are locked while the rest are legalized: on run route4 this legalization
# moved them too and took function-mode hold at FF from +10.0 ps to -8.1 ps on the same estimate.
# The repaired design is saved before legalization, so that a failure from here on can be studied
# without the stage's 80 minutes of routing and repair.
write_stage 5_1_grt_repair
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $masters_before $inst] && [dict get $masters_before $inst] eq [$inst getMaster]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts $report "cells_locked_in_legalization [llength $locked]"
# Among locked cells the legalizer can find no site for a few new buffers: on run route7, after
# 1,711 hold buffers, it left five of them illegal (six overlaps and one cell off its site, by the
# scan_in port buffers and in the unpacker and sequencer) and the stage stopped at the placement check
# (DPL-0033). The design is then legalized again with every cell free to move, and the report says
# so; hold after that legalization is judged by the hold ECO stage after detailed routing. This
# fallback has not run yet.
if {[catch {check_placement} message]} {
  puts "legalization with locked cells left illegal cells: $message"
  puts $report "legalization_unlocked 1"
  detailed_placement -max_displacement {2000 400}
}
# The incremental route may end with overflow where the repairs crowd a region: the stage run on
# commit 050b107 stopped there (GRT-0116) after hold repair had added 934 buffers. The whole design
# is then routed again from scratch with the congestion iterations of the first route, which began
# at an overflow and converged; an overflow left after that stops the stage.
if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt} message]} {
  puts "incremental global route failed: $message"
  puts $report "incremental_route_failed 1"
  global_route -congestion_iterations 50 -critical_nets_percentage 10 -resistance_aware -congestion_report_file $reports/congestion_repair.rpt -verbose
}
check_placement -verbose
estimate_parasitics -global_routing
report_slack $report repaired
puts $report "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
close $report
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end > $reports/grt_hold.rpt
write_stage 5_1_grt
