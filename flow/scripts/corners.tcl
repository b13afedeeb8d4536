# Slow and fast corners, for the stages after the clock tree, where hold is repaired at FF. The SRAM
# has a typical view only, which both corners read.
proc read_corner_libraries {} {
  set platform $::env(PLATFORM_DIR)
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach vt {LVT SLVT} {
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*]
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
  }
}

# Worst setup and hold slack at both corners, and the setup TNS, one line each, under a stage label.
proc report_slack {report label} {
  foreach corner {slow fast} {
    foreach check {max min} {
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      puts $report [format "%s_%s_%s_ps %.1f" $name $corner $label [worst_slack -$check -corner $corner]]
    }
  }
  puts $report [format "setup_tns_%s_ps %.1f" $label [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
