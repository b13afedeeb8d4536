# Timing of the whole layout at one corner, for a sample of ports, in the terms of the timing model
# (check_liberty.py). The conditions are the model's: views.sdc, the routed SPEF, one corner loaded,
# no derates (write_timing_model sets them aside), and each sampled input at 0 ps from its clock.
# Clock uncertainty is set to zero, since the model's margins leave it to the top.
set platform $::env(PLATFORM_DIR)
set corner $::env(FIGURES_CORNER)
read_db $::env(FIGURES_DB)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT RVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
# The view's SDC has no output load; the function SDC's load is set here, ahead of the SPEF, as
# OpenSTA reduces each net with the loads it has when the SPEF is read.
set_load $::env(FIGURES_LOAD) [all_outputs]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(FIGURES_SPEF)] 1]
read_spef $::env(FIGURES_SPEF)
sta::set_path_divider /
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set out [open $::env(FIGURES_OUT) w]
proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# INPUTS
# Setup and hold slack of the worst path from the port to registers of its own clock, each input edge
# apart, and the clock's period, from which the model's margins follow.
foreach {port clock} $::env(FIGURES_INPUTS) {
  set pin [get_ports $port]
  set_input_delay 0 -clock $clock $pin
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -${edge}_from $pin -to [get_clocks $clock] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        puts $out "input $port $clock $edge $check none"
        continue
      }
      set end [lindex $ends 0]
      puts $out "input $port $clock $edge $check [ps [$end slack]] [get_full_name [$end pin]]"
      if {$check eq "setup"} {
        puts $out "drive $port $edge [get_property [lindex [get_property $end points] 1] arrival]"
      }
    }
  }
}
foreach clock {core_clk apb_clk} {
  set object [get_clocks $clock]
  puts $out "clock $clock [get_full_name [get_property $object sources]] [get_property $object period]"
}

# OUTPUTS
# Latest and earliest arrival at the port after the launching clock edge, each port edge apart, with
# the SDC's load on the port.
foreach port $::env(FIGURES_OUTPUTS) {
  set pin [get_ports $port]
  foreach edge {rise fall} {
    foreach delay {max min} {
      set ends [find_timing_paths -${edge}_to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        puts $out "output $port $edge $delay none"
        continue
      }
      set end [lindex $ends 0]
      puts $out "output $port $edge $delay [ps [$end data_arrival_time]]"
    }
  }
}

# CLOCK INSERTION
# Earliest and latest arrival of each clock's rising edge over every register clock pin, the SRAMs'
# among them (their Liberty models them as flops). The APB flops behind the clock mux are listed
# under both clocks; in function mode only apb_clk reaches them, so they count there alone.
set apb_pins [all_registers -clock apb_clk -clock_pins]
foreach clock {core_clk apb_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {$clock eq "core_clk"} {
    set pins [lmap pin $pins {expr {$pin in $apb_pins ? [continue] : $pin}}]
  }
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  puts $out [format "latency %s %d %.3f %.3f" $clock [llength $pins] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
close $out
puts "FIGURES WRITTEN $::env(FIGURES_OUT)"
