# TECHNOLOGY AND CELLS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# SLOW AND FAST CORNERS
# Setup is repaired at SS and hold at both SS and FF. The banks have a typical view only, which both corners
# read, and the SDC derates it.
suppress_message STA 1212
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $process] $group]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# TIMING SUMMARY
# Setup at the slow corner and hold at the fast one, as "name value" lines in the log and in the stage's
# summary file when one is given.
proc report_corners {stage {file ""}} {
  set lines [list \
    "$stage setup_wns_ps [format %.1f [sta::worst_slack -max -corner slow]]" \
    "$stage setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner slow]]" \
    "$stage hold_wns_ps [format %.1f [sta::worst_slack -min -corner fast]]" \
    "$stage hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner fast]]" \
    "$stage hold_slow_wns_ps [format %.1f [sta::worst_slack -min -corner slow]]" \
    "$stage setup_failing [sta::endpoint_violation_count max]" \
    "$stage hold_failing [sta::endpoint_violation_count min]"]
  foreach line $lines { puts $line }
  if {$file ne ""} {
    set channel [open $file a]
    puts $channel [join $lines "\n"]
    close $channel
  }
}
