source $::env(FLOW_DIR)/scripts/setup.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
read_db $::env(FINAL_RESULTS)/6_final.odb

# ONE CORNER
# Only this corner's libraries are loaded. With slow and fast in one session the fast view takes the
# slow corner's clock-to-output, which hides hold at the top. The SIMPLE group has two RVT releases
# at FF; the earlier one, which sign-off reads, is taken.
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT RVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# CONSTRAINTS AND PARASITICS
# The function-mode SDC without driving cells on the clock ports (views.sdc): write_timing_model
# counts a clock port's driver into every arc, and the top brings its own.
set ::clock_tree_built 1
read_constraints $handoff/views.sdc
set_propagated_clock [all_clocks]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $handoff/dojran_qrd.spef] 1]
read_spef $handoff/dojran_qrd.spef
sta::set_path_divider /
report_checks -path_delay max -digits 1 > $handoff/logs/views_${corner}_setup.rpt

# TIMING MODEL
if {[info exists ::env(VIEW_LIBERTY)]} {
  set name dojran_qrd_[string tolower $corner]
  write_timing_model -library_name $name -cell_name dojran_qrd $::env(VIEW_LIBERTY)
  puts "wrote $::env(VIEW_LIBERTY)"
}

# CLOCK INSERTION
# Arrival of the rising edge at every flop and SRAM clock pin, without the SDC's derates, as the
# timing model has it. Every SRAM is on the core clock; OpenSTA lists the SRAMs among the registers
# too, and they are counted apart. The APB flops behind the clock mux are listed under both clocks,
# and count under apb_clk alone, the one that reaches them in function mode.
unset_timing_derate
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
set sram_pins [get_pins -of_objects $srams -filter "name == clk"]
set apb_pins [all_registers -clock apb_clk -clock_pins]
set report [open $handoff/insertion_${corner}.txt w]
proc spread {values} {
  return [format "%d min %.1f mean %.1f max %.1f" [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
foreach clock {core_clk apb_clk} {
  set sinks(srams) [expr {$clock eq "core_clk" ? $sram_pins : {}}]
  set sinks(flops) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$pin ni $sram_pins && ($clock ne "core_clk" || $pin ni $apb_pins)} {
      lappend sinks(flops) $pin
    }
  }
  foreach kind {flops srams} {
    set arrivals {}
    foreach pin $sinks($kind) {
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $late] || abs($late) > 1e6} {
        flow_fail "$clock: no arrival at [get_full_name $pin]"
      }
      lappend arrivals $late
    }
    if {[llength $arrivals]} {
      puts $report "$corner $clock $kind [spread $arrivals]"
    } elseif {$kind eq "flops"} {
      flow_fail "$clock reaches no flop"
    }
  }
}
close $report
