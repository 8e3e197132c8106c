# TECHNOLOGY AND CELLS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# SLOW, TYPICAL AND FAST CORNERS
# TT is loaded beside SS and FF so that one extraction serves all three. The SDC takes its port budgets from
# the register nearest the mean clock arrival over every loaded corner, so the TT figures can differ by a
# few ps from a session with TT alone.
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
set reports $::env(REPORTS)
file mkdir $reports
set summary $reports/eco.txt
file delete $summary
set start [clock seconds]
if {![design_is_routed]} { error "$::env(INPUT) is not fully routed" }

proc note {name value} {
  global summary
  puts "eco $name $value"
  set channel [open $summary a]
  puts $channel "$name $value"
  close $channel
}

# Fill cells would hide the free sites from the legalizer. The fill stage runs again after this one.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
if {$fillers > 0} { remove_fillers }

# WIRES AND PINS OF EVERY NET
# A net's wire print is its encoded route. Its pin print names each pin with the footprint and position of
# its cell, so a Vt swap leaves it as it was and a resize or a move changes it.
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set data {}
  for {set i 0} {$i < [$wire count]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

proc pin_print {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
    lappend pins [list [$inst getName] $footprint [[$iterm getMTerm] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set wires_before [dict create]
set pins_before [dict create]
set nets_total 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets_total
  dict set wires_before [$net getName] [wire_print $net]
  dict set pins_before [$net getName] [pin_print $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
}

# PARASITICS OF THE ROUTED INPUT
# Extraction, and the resizer when it re-times a net, rewrite the net's wire in their own order and drop the
# router's patches, after which the detailed router finds unconnected pins on nets the ECO never touched.
# Around both, each wire is kept as its net's global wire and put back after. The parasitics of the input
# are kept only in the SPEF.
proc keep_wires {block} {
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    if {[$net getGlobalWire] ne "NULL"} { odb::dbWire_destroy [$net getGlobalWire] }
    [odb::dbWire_create $net 1] append [$net getWire]
  }
}

proc restore_wires {block} {
  foreach net [$block getNets] {
    set copy [$net getGlobalWire]
    if {$copy eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    [odb::dbWire_create $net 0] append $copy
    odb::dbWire_destroy $copy
    $net setWireOrdered 0
  }
}

foreach net [$block getNets] {
  if {[$net getGlobalWire] ne "NULL"} { error "[$net getName] already has a global wire" }
}
keep_wires $block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco_input.spef
restore_wires $block
$block destroyParasitics [$block getNets]

foreach corner {slow typical fast} {
  read_spef -corner $corner $reports/eco_input.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLACK AT EVERY CORNER
proc report_slack {stage} {
  foreach {corner process} {slow ss typical tt fast ff} {
    note ${stage}_setup_wns_${process}_ps [format %.1f [sta::worst_slack -max -corner $corner]]
    note ${stage}_setup_tns_${process}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]
    note ${stage}_hold_wns_${process}_ps [format %.1f [sta::worst_slack -min -corner $corner]]
    note ${stage}_hold_tns_${process}_ps [format %.1f [sta::total_negative_slack -min -corner $corner]]
  }
}
report_slack before

# REPAIR SETTINGS
# As in the earlier repairs, scan_en stays free so that the shift paths are repaired too.
set setup_margin 10
set hold_margin 6
set slvt_limit 30.0
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental

# VT SWAP
# A cell's L, R and SL flavours share footprint and pins, so a swap changes no wire and the same parasitics
# still hold. Each batch takes the data cells on the 50 worst paths below the setup margin that still have a
# cell to swap one step faster (R to L, L to SL), and the path's launch flop from L to SL where every path
# it launches keeps flop_hold_reserve ps above the hold margin at FF. In run 22 the worst path's data cells
# were all SLVT already. A batch is undone unless it lowers the summed shortfall of the endpoints below the
# margin without lowering the worst setup slack, or if it takes the worst hold slack at FF below the margin.
# The SLVT share stays two points below the 32% limit of the final netlist.
proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {$flavour eq "SL"} { incr slvt }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc worst_hold_from {inst} {
  set worst 1e9
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach path_end [find_timing_paths -path_delay min -corner fast -through $outputs -group_path_count 1 \
                      -endpoint_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$path_end slack])}]
  }
  return $worst
}

proc setup_shortfall {margin} {
  set sum 0.0
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
    set sum [expr {$sum + $margin - 1e12 * [$path_end slack]}]
  }
  return $sum
}

set db [ord::get_db]
set vt_swaps 0
set flop_hold_reserve 10
for {set batch 1} {$batch <= 40} {incr batch} {
  set wns [sta::worst_slack -max -corner slow]
  set hold_floor [expr {min([sta::worst_slack -min -corner fast], $hold_margin)}]
  if {$wns >= $setup_margin} break
  set shortfall [setup_shortfall $setup_margin]
  set share [slvt_share $block]
  set swapped {}
  set flops {}
  set paths 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
    set before [dict size $swapped]
    foreach pin [[$path_end path] pins] {
      if {[sta::is_clock $pin]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $swapped $inst]} continue
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isSequential]} {
        # Launch flops are checked for hold after the loop, since a new path search ends this one's paths.
        if {[get_property $pin direction] eq "output" && [regexp {^SDFH.*_ASAP7_75t_L$} $name]
            && ![string match spare_* [$inst getName]]} {
          dict set flops $inst $master
        }
        continue
      } elseif {[string match *_ASAP7_75t_R $name]} {
        set faster [$db findMaster [regsub {_R$} $name _L]]
      } elseif {[string match *_ASAP7_75t_L $name] && $share < $slvt_limit} {
        set faster [$db findMaster [regsub {_L$} $name _SL]]
      } else {
        continue
      }
      if {$faster eq "NULL"} continue
      dict set swapped $inst $master
      $inst swapMaster $faster
    }
    if {[dict size $swapped] > $before && [incr paths] == 50} break
  }
  dict for {inst master} $flops {
    if {$share >= $slvt_limit || [dict exists $swapped $inst]
        || [worst_hold_from $inst] < $hold_margin + $flop_hold_reserve} continue
    dict set swapped $inst $master
    $inst swapMaster [$db findMaster [regsub {_L$} [$master getName] _SL]]
  }
  if {[dict size $swapped] == 0} break
  set new_wns [sta::worst_slack -max -corner slow]
  set new_shortfall [setup_shortfall $setup_margin]
  puts [format "eco vt batch %d: %d cells on %d paths, slow wns %.1f -> %.1f ps, shortfall %.1f -> %.1f ps" \
    $batch [dict size $swapped] $paths $wns $new_wns $shortfall $new_shortfall]
  if {$new_wns < $wns || $new_shortfall > $shortfall - 0.05
      || [sta::worst_slack -min -corner fast] < $hold_floor - 0.01} {
    dict for {inst master} $swapped { $inst swapMaster $master }
    puts "eco vt batch $batch undone"
    break
  }
  incr vt_swaps [dict size $swapped]
}
note vt_swaps $vt_swaps
note slvt_share_pct [format %.2f [slvt_share $block]]

# HOLD BY VT SWAP
# A cell swapped one step slower (SL to L, L to R) keeps its footprint and pins, so hold is first repaired
# without a new cell or wire. The launch flop and the data cells of each hold path below the margin at FF are
# tried in turn, and a swap is kept only if its own path gains, no setup path through the cell falls below
# the setup margin at SS and the worst hold slack of the block does not fall.
proc worst_setup_through {inst} {
  set worst 1e9
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach path_end [find_timing_paths -path_delay max -corner slow -through $outputs -group_path_count 1 \
                      -endpoint_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$path_end slack])}]
  }
  return $worst
}

proc hold_slack_at {endpoint} {
  set path_end [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $endpoint] -group_path_count 1] 0]
  return [expr {1e12 * [$path_end slack]}]
}

set hold_swaps 0
set tried {}
for {set round 1} {$round <= 5} {incr round} {
  # Names only, since a swap invalidates the timer's path objects.
  set work {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 10000 \
                      -endpoint_path_count 1] {
    set endpoint [$path_end pin]
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {$pin eq $endpoint || [sta::is_clock $pin]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      lappend cells [$inst getName]
    }
    lappend work [list [get_full_name $endpoint] [lsort -unique $cells]]
  }

  set changed 0
  foreach item $work {
    lassign $item endpoint cells
    foreach name $cells {
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set inst [$block findInst $name]
      set master [$inst getMaster]
      set slower NULL
      if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} {
        set slower [$db findMaster $stem[expr {$flavour eq "SL" ? "L" : "R"}]]
      }
      if {$slower eq "NULL"} continue
      set worst [sta::worst_slack -min -corner fast]
      set own [hold_slack_at $endpoint]
      if {$own >= $hold_margin} break
      $inst swapMaster $slower
      set new_own [hold_slack_at $endpoint]
      if {$new_own <= $own || [worst_setup_through $inst] < $setup_margin
          || [sta::worst_slack -min -corner fast] < $worst - 0.01} {
        $inst swapMaster $master
        continue
      }
      puts [format "eco hold swap %s %s to %s, path %.1f to %.1f ps" $name [$master getName] [$slower getName] $own $new_own]
      incr hold_swaps
      incr changed
    }
  }
  if {$changed == 0} break
}
note hold_vt_swaps $hold_swaps

# POWER BY VT SWAP
# The power goal in signoff/tmu.toml is 102 mW at TT on the workload. A flop swapped from L to R keeps its
# footprint and pins, and its clock pin's internal power at TT falls about 3%. A flop's change moves only the
# paths that it launches (clock to output) and captures (setup time), so every flop with slack to spare on both
# sides is swapped in one batch: at least power_q_slack ps at its output and power_d_slack ps at its inputs,
# at SS. Data cells are left alone: a trial on run 18's database that swapped every data cell and flop with
# 150 ps of slack or more one step slower at once took the worst setup slack from +21.0 to -299.5 ps, since
# many such cells lie on one path, and data cells with 250 ps or more were only 403. The batch is undone
# if the worst setup slack at SS falls below power_margin or the worst hold slack at FF falls.
# The margin is 4 ps above the setup margin: run 20's batch of 5,797 flops took the worst setup slack from
# +17.0 to +15.2 ps and was undone at a margin of 6.
set power_margin [expr {$setup_margin + 4}]
set power_q_slack 80
set power_d_slack 30
proc worst_slack_of {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}
# Pins over their slew limit, as odb pins, from the timer's check.
proc slew_violators {} {
  set found {}
  with_output_to_variable report { report_check_types -max_slew -violators }
  foreach line [split $report "\n"] {
    set name [lindex [split [string trim $line]] 0]
    if {$name eq "" || [string first / $name] < 0} continue
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] != 1} continue
    set iterm [sta::sta_to_db_pin $pins]
    if {$iterm ne "NULL" && $iterm ne ""} { lappend found $iterm }
  }
  return $found
}
set slew_before [llength [slew_violators]]
set wns [sta::worst_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
set swapped {}
if {$wns >= $power_margin} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDFH.*_ASAP7_75t_)L$} [$master getName] -> stem] || [string match spare_* [$inst getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set slower [$db findMaster ${stem}R]
    if {$slower eq "NULL"} continue
    set cell [get_cells [$inst getName]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set data {}
    foreach pin $inputs {
      if {![sta::is_clock $pin]} { lappend data $pin }
    }
    if {[worst_slack_of $outputs] < $power_q_slack || [worst_slack_of $data] < $power_d_slack} continue
    dict set swapped $inst $master
  }
  dict for {inst master} $swapped { $inst swapMaster [$db findMaster [regsub {_L$} [$master getName] _R]] }
  # An R flop drives its output more weakly: in run 20 three pins behind swapped flops broke the slew limit at
  # SS (0.372 ns against 0.32). Every swapped flop that drives a net with a slew violation goes back to L.
  for {set round 1} {$round <= 3} {incr round} {
    set reverted 0
    foreach pin [slew_violators] {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![dict exists $swapped $driver]} continue
        $driver swapMaster [dict get $swapped $driver]
        dict unset swapped $driver
        incr reverted
      }
    }
    puts "eco power: slew round $round, $reverted flops back to L"
    if {$reverted == 0} break
  }
  set new_wns [sta::worst_slack -max -corner slow]
  set new_hold_wns [sta::worst_slack -min -corner fast]
  puts [format "eco power: %d flops L to R, slow wns %.1f -> %.1f ps, fast hold wns %.1f -> %.1f ps" \
    [dict size $swapped] $wns $new_wns $hold_wns $new_hold_wns]
  set slew_after [llength [slew_violators]]
  puts "eco power: slew violations $slew_before before, $slew_after after"
  if {$new_wns < $power_margin || $new_hold_wns < $hold_wns - 0.01 || $slew_after > $slew_before} {
    dict for {inst master} $swapped { $inst swapMaster $master }
    puts "eco power batch undone"
    set swapped {}
  }
}
note power_vt_swaps [dict size $swapped]

# SETUP CELLS AND HOLD BUFFERS
# On a routed database the setup repair stops with RSZ-0074, or crashes, as soon as it estimates a net with
# a buffer added or removed, so what remains of setup is left to sizing. Vt swaps are left out here, where
# they could pass the SLVT limit.
keep_wires $block
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap -verbose
set count_setup [llength [$block getInsts]]
# The kit's delay cells (HB1 to HB4) are freed for hold repair alone: an HB4 gives about three BUFx2 of
# delay at FF. They stay barred for every other repair, which would take them for weak buffers.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
note hold_buffers [expr {[llength [$block getInsts]] - $count_setup}]

# SLEW
# The driver of a net over its slew limit is sized up one step of its buffer or inverter ladder, up to three
# times, and the load pins still over the limit are then moved behind a new buffer at their centre. In run
# 22 a placement repair buffer (BUFx10) drove 104 gates over 28 um, 0.329 ns at SS against 0.32, and at the
# far end the wire set the slew whatever the driver.
set ladders {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set dbu [$block getDbUnitsPerMicron]
set slew_start [llength [slew_violators]]
set slew_sized 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach pin [slew_violators] {
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
    }
  }
  set sized 0
  dict for {name inst} $drivers {
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> base flavour]} continue
    foreach ladder $ladders {
      set step [lsearch -exact $ladder $base]
      if {$step < 0 || $step == [llength $ladder] - 1} continue
      set bigger [$db findMaster [lindex $ladder [expr {$step + 1}]]$flavour]
      if {$bigger eq "NULL"} continue
      puts "eco slew: $name $base to [lindex $ladder [expr {$step + 1}]]"
      $inst swapMaster $bigger
      incr sized
    }
  }
  incr slew_sized $sized
  if {$sized == 0} break
}
note slew_sized $slew_sized

set groups [dict create]
foreach pin [slew_violators] {
  if {[$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
  dict lappend groups [[$pin getNet] getName] $pin
}
set slew_buffers 0
dict for {net_name pins} $groups {
  set x 0.0
  set y 0.0
  set loads {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    lappend loads [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  }
  set x [expr {$x / [llength $pins] / $dbu}]
  set y [expr {$y / [llength $pins] / $dbu}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets $net_name] -load_pins $loads -location [list $x $y] \
    -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_net_$slew_buffers
  puts [format "eco slew: %d loads of %s behind a buffer at (%.1f, %.1f)" [llength $pins] $net_name $x $y]
  incr slew_buffers
}
note slew_buffers $slew_buffers
puts "eco slew: violations $slew_start before, [llength [slew_violators]] after"
restore_wires $block

# CLOCK LEAVES OVER TRUNK TAPS
# A trunk tap draws the largest current on its stretch of rail, and a leaf buffer in the row above or below,
# over the same sites, draws from the same rail. In run 22 a BUFx24 leaf over clktrunk_tap_2_0, at the end
# of a 7 um row between two tile banks whose rail is fed from its west end, took the drop there to 14.1 mV
# on VDD (limit 14.0). Such a leaf moves one row farther from the tap, at the same x, onto rails of its
# own, and the cells it then overlaps are freed for the legalizer. This is done after the timing repairs,
# which read the parasitics of the routed wires. Trials on run 22 that moved the leaf along its row instead
# lost 7 ps of setup on the paths it launches, and with two gates near taps moved too, which routes a trunk
# net again, 11.5 ps.
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
  }
  return NULL
}
set moved {}
set leaves_moved 0
foreach tap [$block getInsts] {
  if {![string match clktrunk_tap_* [$tap getName]]} continue
  set tap_box [$tap getBBox]
  foreach inst [$block getInsts] {
    if {![string match *_leaf_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$tap_box xMax] || [$box xMax] <= [$tap_box xMin]} continue
    set height [expr {[$box yMax] - [$box yMin]}]
    set step [expr {[$box yMin] - [$tap_box yMin]}]
    if {abs($step) != $height} continue
    set row [row_at $block [$box xMin] [expr {[$box yMin] + $step}]]
    if {$row eq "NULL" || [$box xMax] > [[$row getBBox] xMax]} continue
    set x [$box xMin]
    set y [[$row getBBox] yMin]
    set old_y [$box yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] ne "PLACED"} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] != $y || [$other_box xMax] <= $x || [$other_box xMin] >= [$box xMax]} continue
      lappend moved [$other getName]
    }
    puts "eco moved [$inst getName] from y [expr {$old_y / 1000.0}] to [expr {$y / 1000.0}] um, off [$tap getName]"
    lappend moved [$inst getName]
    incr leaves_moved
  }
}
note tap_leaves_moved $leaves_moved

# LEGALIZE THE NEW AND RESIZED CELLS
set edited {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $footprint
      || $name in $moved} {
    lappend edited $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
note setup_cells [expr {[llength $edited] - ([llength [$block getInsts]] - $count_setup)}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_print $net]} {
    dict set touched $name $net
  }
}
note nets_touched [dict size $touched]
set reroute_limit [expr {0.02 * $nets_total}]
if {[dict size $touched] > $reroute_limit} {
  error "the ECO would route [dict size $touched] of $nets_total nets again, above 2%"
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# DETAILED ROUTE OF THE TOUCHED NETS
# Skipped when the swaps alone met the margins. The router keeps the wire of every net that has both a wire
# and a guide, and routes the nets without one.
# Each of its passes still visits the whole block, so a pass costs about as much time and memory as one of
# a full route. The router can stop with DRT-1231 (a pin without access point) on an untouched net it rips
# up to clear a marker, so the wire of that net is removed too and the route is run again.
set_thread_count $::env(THREADS)
for {set attempt 1} {[dict size $touched] > 0} {incr attempt} {
  set route [list detailed_route -output_drc $reports/eco_drc.rpt -verbose 1]
  if {![catch {tee -file $reports/eco_route.log $route} message]} break
  set channel [open $reports/eco_route.log]
  set lines [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} [read $channel]]
  close $channel
  if {$lines eq "" || $attempt == 3} { error "detailed route failed: $message" }
  foreach line $lines {
    foreach word [regexp -all -inline {[^\s(),]+} $line] {
      set word [string trimright $word .:]
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} { set net [$iterm getNet] }
      }
      if {$net eq "NULL" || $net eq "" || [dict exists $touched [$net getName]]} continue
      puts "eco no access point on [$net getName], removing its wire"
      dict set touched [$net getName] $net
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
}

# ROUTING CHECKS
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict exists $touched $name]} continue
  if {[dict get $wires_before $name] ne [wire_print $net]} { lappend changed $name }
}
set channel [open $reports/eco_changed_nets.txt w]
puts $channel [join $changed "\n"]
close $channel
set rerouted [expr {[dict size $touched] + [llength $changed]}]
note nets_total $nets_total
note nets_rerouted $rerouted
note nets_untouched_changed [llength $changed]
note drc_markers $markers
note slvt_share_after_pct [format %.2f [slvt_share $block]]
if {$markers > 0} { error "$markers routing markers remain, see $reports/eco_drc.rpt" }
if {![design_is_routed]} { error "unrouted nets remain" }
# The router also reroutes a few untouched nets to clear markers it finds on its own output, so those
# count toward the 2% and are listed, without stopping the stage on their own.
if {$rerouted > $reroute_limit} { error "$rerouted of $nets_total nets were routed again, above 2%" }

# The database is written before extraction, which drops the router's patches.
write_db $::env(OUTPUT)

# TIMING ON EXTRACTED WIRES
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $reports/eco.spef
}
report_slack after
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
note runtime_seconds [expr {[clock seconds] - $start}]
