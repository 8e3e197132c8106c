source flow/corners.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
set summary $reports/cts.txt
file delete $summary

# The platform estimates clock wires at 51 ohm/um, close to M2. The trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# BANK CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from the registers, which clocks the banks
# well before their address and data flops. Their clock pins are taken off here and joined to the register tree
# once it is built.
set bank_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} continue
    set iterm [$inst findITerm [get_property $pin name]]
    lappend bank_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "[llength $bank_pins] macro clock pins taken off the tree"

# CLK BY REGION
# The trunk, gates, heads and leaves of clk are built from the floorplan, and the tree builder builds only
# cfg_clk, whose 69 registers sit beside its pin.
source flow/clock_trunk.tcl
repair_clock_inverters
clock_trunk::build [[$block findBTerm clk] getNet]
set config_net [[$block findBTerm cfg_clk] getNet]
set tree_nets [list $config_net]
foreach iterm [$config_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend tree_nets [[$inst findITerm GCLK] getNet] }
}
set line [format "trunk gates_cloned %d clones %d heads %d leaves %d" $clock_trunk::gates_cloned \
  $clock_trunk::clones $clock_trunk::heads $clock_trunk::leaves]
puts $line
set channel [open $summary a]
puts $channel $line
close $channel

# CLOCK TREE
set names {}
foreach net $tree_nets { lappend names [$net getName] }
clock_tree_synthesis -clk_nets [join $names " "] -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable

# Leaf buffers below a net, those that drive registers first and those that drive only clock gates after them.
# Dummy loads of the tree have no output net and are passed over.
proc tree_leaves {net} {
  set register_leaves {}
  set gate_leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set inner 0
      set registers 0
      set gates 0
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set master [[[$sink getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          incr inner
        } elseif {[string match ICG* $master]} {
          incr gates
        } else {
          incr registers
        }
      }
      if {$registers} { lappend register_leaves $inst } elseif {$gates} { lappend gate_leaves $inst }
      if {$inner} { lappend nets [$output getNet] }
    }
  }
  return [expr {[llength $register_leaves] ? $register_leaves : $gate_leaves}]
}

# Each bank clock pin gets a buffer of its own, a twin of the nearest register leaf: it stands beside that
# leaf on the same input net, so the bank sits at leaf level. The 25 fF pin then loads no leaf, and the net
# above the leaves keeps its length.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $bank_pins {
  lassign $entry iterm net
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance 0
  foreach leaf [tree_leaves $net] {
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  set feed [expr {$nearest eq "" ? $net : [[$nearest findITerm A] getNet]}]
  set buffer [odb::dbInst_create $block $master clkbuf_bank_$index]
  set output [odb::dbNet_create $block clknet_bank_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  if {$nearest eq ""} {
    $buffer setLocation $pin_x $pin_y
  } else {
    $buffer setLocation {*}[$nearest getLocation]
  }
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, fed from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$feed getName]]
  incr index
}
repair_clock_nets
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, so the SDC is read again now that the
# clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_corners tree $summary

# TREE FIGURES
# Insertion delay is given as the earliest, latest and mean arrival at the sinks of clk, macros included, and
# skew as their spread on the rising edge. report_clock_skew would fold in the uncertainty and the clock gates.
proc report_tree {stage summary} {
  foreach corner {slow fast} {
    set file [file rootname $summary]_latency_$corner.txt
    report_clock_latency -clocks clk -scenes $corner -digits 1 > $file
    set channel [open $file]
    set latency [read $channel]
    close $channel
    if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency\s+([-0-9.]+)\s+skew} $latency -> early late skew]} {
      error "no latency report for clk at $corner:\n$latency"
    }
    set line [format "%s %s insertion_min_ps %s insertion_max_ps %s insertion_mean_ps %.1f skew_ps %s" \
      $stage $corner $early $late [mean_clock_arrival clk $corner] $skew]
    puts $line
    set channel [open $summary a]
    puts $channel $line
    close $channel
  }
}
report_tree tree $summary

# GROUP BALANCE
# The groups behind the clock gates and the head buffers are brought to within 13 ps of the mean arrival of
# clk, a little under the balance buffer's own step, and the buffers that this adds are legalized. A late
# group stays as it is: pulling a gate up past its tap moved it 40 to 70 ps and the rounds did not settle
# (run 16, trial t8). The SDC is read again, since the mean moves.
source flow/clock_balance.tcl
set channel [open $summary a]
puts $channel [join [clock_balance::run clk 13 4 0] "\n"]
close $channel
clock_balance::report_groups clk
detailed_placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree balance $summary
report_clock_latency -clocks clk -digits 1

# SCAN CHAINS BY CLOCK LEAF
# The leaves are final here, so each chain is restitched leaf by leaf before hold repair. The shift check
# and the views read the chain list written beside the database.
source flow/scan_reorder.tcl
set channel [open $summary a]
puts $channel [join [scan_reorder::run [file dirname $::env(OUTPUT)]/scan_chains_cts.txt] "\n"]
close $channel
estimate_parasitics -placement

# The functional SDC holds scan_en low. It is freed for repair, so that the shift paths between neighbouring
# scan flops also get their hold repaired. Their setup at the core period is never close.
unset_case_analysis [get_ports scan_en]

# TIMING REPAIR
# Setup repair is bounded to the worst tenth of the failing endpoints, since the routed wires move the slack
# again. Hold is repaired at both corners with 10 ps over the SDC's uncertainty, which covers the difference
# between placement estimates and extracted wires.
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 10 -max_iterations 200 -verbose
set before [llength [$block getInsts]]
# The kit's delay cells (HB1 to HB4) are freed for hold repair alone: an HB4 gives about three BUFx2 of
# delay at FF. They stay barred for every other repair, which would take them for weak buffers.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
set channel [open $summary a]
puts $channel "repair hold_buffers $hold_buffers"
close $channel

# LEGALIZATION
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# FIGURES IN FUNCTIONAL MODE
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_corners repair $summary
report_tree repair $summary
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1

write_db $::env(OUTPUT)
