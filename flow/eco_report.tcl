# TECHNOLOGY AND CELLS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# SLOW, TYPICAL AND FAST CORNERS
suppress_message STA 1212
define_corners slow typical fast
foreach {corner process} {slow SS typical TT fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $process] $group]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

read_db $::env(INPUT)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]

# PARASITICS
# Extraction rewrites the wires, so this session never writes the database.
set spef $::env(SCRATCH)/report.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLACK AT EVERY CORNER
foreach {corner process} {slow ss typical tt fast ff} {
  puts $report [format "setup_wns_%s_ps %.1f" $process [sta::worst_slack -max -corner $corner]]
  puts $report [format "setup_tns_%s_ps %.1f" $process [sta::total_negative_slack -max -corner $corner]]
  puts $report [format "hold_wns_%s_ps %.1f" $process [sta::worst_slack -min -corner $corner]]
  puts $report [format "hold_tns_%s_ps %.1f" $process [sta::total_negative_slack -min -corner $corner]]
}

# CLOCK GROUPS
# A register's group is the clock gate or clock port that its clock net leads back to through the tree. The
# spread is the range of the registers' clock arrivals at SS.
proc group_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return port:[$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return gate:[string map {\\ {}} [$inst getName]] }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set wanted [split $::env(CLOCK_GROUPS) ,]
set arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set group [group_of [$iterm getNet]]
    if {$group in $wanted} {
      dict lappend arrivals $group [expr {1e12 * [dict get $corners slow]}]
    }
  }
}
foreach group $wanted {
  if {![dict exists $arrivals $group]} { error "no register in the clock group $group" }
  set times [dict get $arrivals $group]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "group %s registers %d arrival_min_ss_ps %.1f arrival_max_ss_ps %.1f spread_ss_ps %.1f" \
    $group [llength $times] $low $high [expr {$high - $low}]]
}

# CLOCK TREE LEVELS
# Each level is the set of tree cells that many stages from the clock pin, with the mean arrival at their
# outputs at SS. The registers close the tree.
foreach clock {clk cfg_clk} {
  set level 0
  set nets [list [[$block findBTerm $clock] getNet]]
  set previous 0.0
  while {[llength $nets] > 0} {
    incr level
    set outputs {}
    set sinks {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]] || [$master isBlock]} {
          lappend sinks $iterm
          continue
        }
        set output ""
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} { set output $other }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        lappend outputs $output
        lappend next [$output getNet]
      }
    }
    foreach {kind members} [list cells $outputs registers $sinks] {
      if {[llength $members] == 0} continue
      set sum 0.0
      set count 0
      foreach iterm $members {
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times $clock slow]} continue
        set sum [expr {$sum + 1e12 * [dict get $times $clock slow]}]
        incr count
      }
      if {$count == 0} continue
      set mean [expr {$sum / $count}]
      puts $report [format "tree %s level %d %s %d mean_arrival_ss_ps %.1f step_ps %.1f" $clock $level $kind \
        [llength $members] $mean [expr {$mean - $previous}]]
      if {$kind eq "cells"} { set previous $mean }
    }
    set nets [lsort -unique $next]
  }
}
close $report
