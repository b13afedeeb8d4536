source $::env(FLOW_DIR)/scripts/setup.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set failures {}
proc fail {reason} {
  lappend ::failures $reason
}

proc finish {} {
  foreach reason $::failures {
    puts "CLOCKS FAIL $reason"
  }
  if {[llength $::failures]} {
    exit 1
  }
  puts "CLOCKS PASS"
  exit 0
}

# LIMITS
# Sign-off holds clock-pin slew to 60 ps at the typical corner. Only SS is loaded here, where slews
# are larger, so the same number is applied at SS and is the stricter test.
set slew_limit [setting CLOCKS_MAX_SLEW_PS 60]
# Port registers may sit max(5 % of the period, 30 ps) from the mean arrival, as sign-off has it for ASAP7.
set port_share [setting CLOCKS_PORT_SKEW_PCT 5]
set port_least [setting CLOCKS_PORT_SKEW_PS 30]
# With 5 % derates early and late, a launch and a capture branch that part at the root cost 10 % of
# the latency in setup. The 600 ps ceiling keeps that at 60 ps, about twice the 27 ps setup uncertainty.
set latency_limit [setting CLOCKS_MAX_LATENCY_PS 600]
set clock_names [setting CLOCKS_NAMES {core_clk apb_clk}]
set parasitics [setting CLOCKS_PARASITICS placement]

# DATABASE AND CONSTRAINTS
set database [setting CLOCKS_DB $results/4_cts.odb]
if {![file readable $database]} {
  fail "cannot read the database $database"
  finish
}
read_db $database
read_libraries
# The final stage's hold ECO uses RVT cells; their SS view is read too.
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*]] 0]
}
read_constraints [setting CLOCKS_SDC $::env(FLOW_DIR)/constraints/func.sdc]
set_parasitics
# The latency walk is sign-off's own, so the mean and the port registers match its figures.
# The SDC normally sources it already.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# PARASITICS
switch $parasitics {
  placement {
    # Clock wires are estimated as M5, as in cts.tcl.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    if {![grt::have_routes]} {
      fail "CLOCKS_PARASITICS=global_route, but $database holds no global routes"
      finish
    }
    estimate_parasitics -global_routing
  }
  default {
    fail "CLOCKS_PARASITICS is $parasitics, not placement or global_route"
    finish
  }
}

# FIGURES
set figures {}
proc figure {name value {format %.1f}} {
  if {![string is double -strict $value] || [string match -nocase *nan* $value] || abs($value) > 1e6} {
    fail "$name cannot be computed ($value)"
    return
  }
  dict set ::figures $name [format $format $value]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc summary {prefix values} {
  if {![llength $values]} {
    fail "$prefix has no values"
    return
  }
  figure ${prefix}_min_ps [tcl::mathfunc::min {*}$values]
  figure ${prefix}_mean_ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  figure ${prefix}_max_ps [tcl::mathfunc::max {*}$values]
}

proc pin_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [ps [$vertex slew $edge max]])}]
    }
  }
  return $worst
}

proc carries {pin clock} {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {[lindex $key 0] eq $clock} {
      return 1
    }
  }
  return 0
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# LATENCIES
# Each register's latency is taken midway between its early and late arrival of the active edge.
# SRAMs are measured apart and, as in sign-off, are left out of the mean and of the port registers.
set arrivals [::clock_arrival::latencies]

# PORT REGISTERS
# Capture registers of the inputs come from timed paths, so case analysis and exceptions apply.
# Ends of set_max_delay (the resets) are not port paths. Launch registers of the outputs are the
# register clock pins in the outputs' fan-in.
set port_pins {}
set ends [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10000000]
foreach end $ends {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  dict set port_pins [get_full_name $pin] 1
}

# CLOCKS
set pins_over {}
foreach name $clock_names {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    fail "no clock $name in the constraints"
    continue
  }
  if {![dict exists $arrivals $name]} {
    fail "$name reaches no register"
    continue
  }
  set period [ps [$clock period]]
  figure ${name}_period_ps $period

  set flop_latency {}
  set sram_latency {}
  set flop_slew {}
  set sram_slew {}
  set flop_pins {}
  set worst_slew -1.0
  dict for {pin corners} [dict get $arrivals $name] {
    set latency [ps [lindex $corners 1]]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend sram_latency $latency
      lappend sram_slew [pin_slew $pin]
    } else {
      lappend flop_latency $latency
      set slew [pin_slew $pin]
      lappend flop_slew $slew
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set slew_pin [get_full_name $pin]
      }
      dict set flop_pins [get_full_name $pin] $latency
      if {$slew > $slew_limit} {
        set iterm [sta::sta_to_db_pin $pin]
        lappend pins_over [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.1f $slew]]
      }
    }
  }
  figure ${name}_flops [llength $flop_latency] %d
  summary ${name}_flop_latency $flop_latency
  if {[llength $flop_latency]} {
    figure ${name}_flop_skew_ps [expr {[tcl::mathfunc::max {*}$flop_latency] - [tcl::mathfunc::min {*}$flop_latency]}]
    figure ${name}_flop_clock_slew_max_ps $worst_slew
  }
  figure ${name}_srams [llength $sram_latency] %d
  if {[llength $sram_latency]} {
    summary ${name}_sram_latency $sram_latency
    figure ${name}_sram_clock_slew_max_ps [tcl::mathfunc::max {*}$sram_slew]
  }

  # Port registers
  set port_latency {}
  set ranked {}
  dict for {pin latency} $flop_pins {
    if {[dict exists $port_pins $pin]} {
      lappend port_latency $latency
      lappend ranked [list $latency $pin]
    }
  }
  figure ${name}_port_registers [llength $port_latency] %d
  if {![llength $port_latency]} {
    fail "$name has no port registers"
  } elseif {[llength $flop_latency]} {
    set mean [expr {[tcl::mathop::+ {*}$flop_latency] / [llength $flop_latency]}]
    set ranked [lsort -real -decreasing -index 0 [lmap entry $ranked {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]]
    lassign [lindex $ranked 0] offset offset_pin
    set port_limit [expr {max($port_share / 100.0 * $period, $port_least)}]
    figure ${name}_port_latency_spread_ps [expr {[tcl::mathfunc::max {*}$port_latency] - [tcl::mathfunc::min {*}$port_latency]}]
    figure ${name}_port_offset_max_ps $offset
    figure ${name}_port_offset_limit_ps $port_limit
    if {$offset > $port_limit} {
      set over [llength [lmap entry $ranked {expr {[lindex $entry 0] > $port_limit ? 1 : [continue]}}]]
      fail [format "%s port register %s %.1f ps from the mean arrival of %.1f ps, limit %.1f ps, %d of %d over" \
        $name $offset_pin $offset $mean $port_limit $over [llength $ranked]]
    }
  }

  # Tree cells
  # The walk follows a cell only where the clock reaches its output in the timer, so a clock mux
  # that case analysis closes ends that clock's tree.
  set counts {buffers 0 inverters 0 gates 0 other_cells 0}
  set net_slew 0.0
  set net_slew_pin ""
  set seen {}
  set nets {}
  foreach source [$clock sources] {
    lappend nets [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    set slew [pin_slew $source]
    if {$slew > $net_slew} {
      set net_slew $slew
      set net_slew_pin [get_full_name $source]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set pin [iterm_pin $iterm]
      set slew [pin_slew $pin]
      if {$slew > $net_slew} {
        set net_slew $slew
        set net_slew_pin [get_full_name $pin]
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || [$master isBlock]} continue
      dict set seen [$inst getName] 1
      set gate [string match ICG* [$master getName]]
      if {[$master isSequential] && !$gate} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL" || ![carries [iterm_pin $output] $name]} continue
        set cell [[sta::find_instance [$inst getName]] liberty_cell]
        if {$gate} {
          dict incr counts gates
        } elseif {[$cell is_buffer]} {
          dict incr counts buffers
        } elseif {[$cell is_inverter]} {
          dict incr counts inverters
        } else {
          dict incr counts other_cells
        }
        lappend nets [$output getNet]
      }
    }
  }
  dict for {kind count} $counts {
    figure ${name}_$kind $count %d
  }
  figure ${name}_net_slew_max_ps $net_slew
  puts [format "%s worst clock net slew %.1f ps at %s" $name $net_slew $net_slew_pin]

  # Bounds
  if {[dict get $counts buffers] + [dict get $counts inverters] == 0} {
    fail "$name has no clock tree, no buffer or inverter between the port and the registers"
  }
  if {$worst_slew > $slew_limit} {
    set over [llength [lmap slew $flop_slew {expr {$slew > $slew_limit ? 1 : [continue]}}]]
    fail [format "%s clock pin slew %.1f ps at %s, limit %s ps, %d of %d pins over" \
      $name $worst_slew $slew_pin $slew_limit $over [llength $flop_slew]]
  }
  set latency [tcl::mathfunc::max 0 {*}$flop_latency {*}$sram_latency]
  if {$latency > $latency_limit} {
    fail [format "%s insertion delay %.1f ps, limit %s ps" $name $latency $latency_limit]
  }
}

# UNCLOCKED REGISTERS
# A flop or SRAM that no named clock reaches has no latency to judge, so it fails the check.
# Clock gates and tied clock pins are not counted.
set clocked {}
foreach name $clock_names {
  if {[dict exists $arrivals $name]} {
    dict for {pin corners} [dict get $arrivals $name] {
      dict set clocked [get_full_name $pin] 1
    }
  }
}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1} || [::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
figure unclocked_registers [llength $unclocked] %d
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins get no arrival from $clock_names, for example [lindex $unclocked 0]"
}

# REPORT
figure clock_slew_limit_ps $slew_limit
figure latency_limit_ps $latency_limit
set report [open $reports/clocks.txt w]
puts $report "parasitics $parasitics"
dict for {name value} $figures {
  puts $report "$name $value"
}
close $report
puts "wrote $reports/clocks.txt"
# The final stage's clock ECO reads every flop clock pin over the limit from this list.
if {[info exists ::env(CLOCKS_PINS_OVER)]} {
  set list [open $::env(CLOCKS_PINS_OVER) w]
  foreach entry $pins_over {
    puts $list $entry
  }
  close $list
}
dict for {name value} $figures {
  puts [format "%-36s %s" $name $value]
}
finish
