source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(BUS_DB)
set block [ord::get_db_block]

# Walks back from a net through buffers and inverters to the first other driver, counting inversions
proc driver_through_buffers {net} {
  set inversions 0
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {^INV} [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      incr inversions
    } else {
      return [list $driver $inversions]
    }
  }
  return [list NULL $inversions]
}

# SELF TEST
# BUS_SELF_TEST=1 swaps the D inputs of the first two data flops in memory, which the check must catch.
proc data_flop {block bit} {
  set port [$block findBTerm "fft_out_data\[$bit\]"]
  lassign [driver_through_buffers [$port getNet]] driver inversions
  return [$driver getInst]
}
if {[info exists ::env(BUS_SELF_TEST)] && $::env(BUS_SELF_TEST)} {
  set first [[data_flop $block 0] findITerm D]
  set second [[data_flop $block 1] findITerm D]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "self test: D inputs of fft_out_data\[0\] and \[1\] swapped"
}

# ONE FLOP FROM EACH INPUT BIT TO ITS OUTPUT BIT
set failures {}
set flops 0
set bits {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend bits [list "fft_in_data\[$bit\]" "fft_out_data\[$bit\]"]
}
lappend bits {fft_in_valid fft_out_valid}
foreach pair $bits {
  lassign $pair input output
  set port [$block findBTerm $output]
  if {$port eq "NULL" || [$block findBTerm $input] eq "NULL"} {
    lappend failures "$output or $input missing"
    continue
  }
  lassign [driver_through_buffers [$port getNet]] driver output_inversions
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
    lappend failures "$output is not driven by a flop through buffers"
    continue
  }
  set flop [$driver getInst]
  if {[string match *QN* [[$driver getMTerm] getName]]} {
    incr output_inversions
  }
  set data [$flop findITerm D]

  # The valid flop's input is gated by the reset, so only its flop is checked here.
  if {$output eq "fft_out_valid"} {
    incr flops
    continue
  }
  set data_net [$data getNet]
  set inversions 0
  set source ""
  for {set depth 0} {$depth < 12 && $data_net ne "NULL"} {incr depth} {
    set bterms [$data_net getBTerms]
    if {[llength $bterms]} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set next_driver [$data_net getFirstOutput]
    if {$next_driver eq "NULL"} break
    set name [[[$next_driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $name]} break
    if {[string match INV* $name]} {
      incr inversions
    }
    set data_net [[[$next_driver getInst] findITerm A] getNet]
  }
  if {$source ne $input} {
    lappend failures "$output: flop [$flop getName] takes [expr {$source eq {} ? {logic} : $source}], not $input"
    continue
  }
  if {($inversions + $output_inversions) % 2} {
    lappend failures "$output: odd number of inversions from $input"
    continue
  }
  incr flops
}

# VERDICT
foreach failure [lrange $failures 0 9] {
  puts "  $failure"
}
if {[llength $failures] || $flops != 513} {
  puts "BUS FAIL: [llength $failures] of 513 bus bits without exactly one flop from input to output"
  exit 1
}
puts "BUS PASS: 513 bus bits pass through exactly one flop"
