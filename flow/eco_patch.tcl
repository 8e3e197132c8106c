# Rules of the stage:
# - The patch from scripts/eco_patch.py is copied into the released database: its gates under new names, new
#   registers as scan flops under their synthesized names, and each changed register's D pin moved to its new
#   cone. A cone bound at an input port joins the net after the port's input buffer chain.
# - Released gates that are left without a load are swept, back to the first gate that still has one.
# - A new register hangs on the clock leaf of the nearest register of its own clock-gate group, and is stitched
#   into the scan chain beside that register, never at a chain's end. No clock tree is rebuilt.
# - New cells are placed at the mean of the pins they connect, sized and buffered against the released
#   parasitics, then legalized with every other cell locked.
# - Every net whose pins changed loses its wire, for the ECO routing stage.
source flow/corners.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
file mkdir $reports
set summary $reports/eco_patch.txt
file delete $summary
set start [clock seconds]

package require json
set channel [open $::env(PATCH)]
set patch [json::json2dict [read $channel]]
close $channel

proc note {name value} {
  global summary
  puts "eco_patch $name $value"
  set channel [open $summary a]
  puts $channel "$name $value"
  close $channel
}

proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# RELEASED REGISTERS AND FILL
set registers [dict create]
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill $inst
  } elseif {[string match SDFH* [$master getName]]} {
    dict set registers [string map {\\ {}} [regsub {\$_[A-Z0-9_]+_$} [$inst getName] {}]] $inst
  }
}
set released [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { dict set released [$inst getName] 1 }
}

# A net's print names its pins, so a net whose print changes is routed again.
proc pin_print {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc changed_nets {} {
  global block prints
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $prints $name] || [dict get $prints $name] ne [pin_print $net]} { lappend changed $net }
  }
  return $changed
}

set prints [dict create]
set nets_total 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set prints [$net getName] [pin_print $net]
  incr nets_total
}
# Fill would hide the free sites from the legalizer. The fill stage runs again after the ECO.
foreach inst $fill {
  odb::dbInst_destroy $inst
}

# The database keeps brackets in instance names escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# NEW REGISTERS
# The flow swaps every plain flop for its scan twin, which has the same drive, Vt and pins plus SE and SI.
set added_registers {}
foreach target [dict get $patch targets] {
  if {![dict get $target new]} continue
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [dict get $target type] -> drive vt]} {
    error "no scan twin for [dict get $target type]"
  }
  set name [db_name [dict get $target name]]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict set registers [dict get $target register] $inst
  lappend added_registers $inst
}

# NETS OF THE PATCH
proc through_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc net_of {reference} {
  global block registers
  set parts [split $reference :]
  set kind [lindex $parts 0]
  set name [join [lrange $parts 1 end-1] :]
  set pin [lindex $parts end]
  switch $kind {
    net {
      set name eco_net_[lindex $parts 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $parts 1]]
      if {$bterm eq "NULL"} { error "no port for $reference" }
      return [through_buffers [$bterm getNet]]
    }
    register {
      if {![dict exists $registers $name]} { error "no register for $reference" }
      set iterm [[dict get $registers $name] findITerm $pin]
    }
    gate - macro {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} { error "no cell for $reference" }
      set iterm [$inst findITerm $pin]
    }
    default { error "the stage can't join $reference" }
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block eco_net_[string map {. _ [ _ ] _ : _} $reference]]
  }
  return [$iterm getNet]
}

# GATES
set added_gates {}
foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  if {[$block findInst $name] ne "NULL"} { error "$name is already in the database" }
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} { error "no master [dict get $cell type]" }
  set inst [odb::dbInst_create $block $master $name]
  lappend added_gates $inst
  dict for {pin reference} [dict get $cell pins] {
    connect [$inst findITerm $pin] [net_of $reference]
  }
}

# REGISTER INPUTS
set lost_loads {}
foreach target [dict get $patch targets] {
  set inst [dict get $registers [dict get $target register]]
  set old [[$inst findITerm D] getNet]
  if {$old ne "NULL"} { lappend lost_loads [$old getName] }
  connect [$inst findITerm D] [net_of [dict get $target pins D]]
  if {[dict get $target new]} {
    connect [$inst findITerm QN] [net_of [dict get $target pins QN]]
  }
}

# SWEEP
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

set removed {}
while {[llength $lost_loads] > 0} {
  set net [$block findNet [lindex $lost_loads 0]]
  set lost_loads [lrange $lost_loads 1 end]
  if {$net eq "NULL" || [load_count $net] > 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [load_count [$output getNet]] > 0} { incr live }
    }
    if {$live > 0} continue
    foreach input [$inst getITerms] {
      if {[$input getNet] eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
      if {![$input isOutputSignal]} { lappend lost_loads [[$input getNet] getName] }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
note gates_swept [llength $removed]

# PLACES OF THE NEW CELLS
# Each new cell moves to the mean of the other pins on its nets, the released cells standing still, until
# the cells settle.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_cells [concat $added_registers $added_gates]
set position [dict create]
foreach inst $new_cells {
  dict set position $inst ""
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $position $neighbour]} {
          set place [dict get $position $neighbour]
          if {$place eq ""} continue
        } else {
          set place [centre $neighbour]
        }
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
        incr count
      }
    }
    if {$count > 0} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {inst place} $position {
  if {$place eq ""} { error "[$inst getName] has no placed neighbour" }
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
}

# CLOCK GROUPS
# A register's group is the clock gate or clock port that its clock net leads back to through the tree.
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

set group_members [dict create]
dict for {name inst} $registers {
  if {[lsearch -exact $added_registers $inst] >= 0} continue
  dict lappend group_members [group_of [[$inst findITerm CLK] getNet]] $inst
}

# SCAN CHAINS
# A chain runs from scan_in through each flop's SI to its QN, with port and hold buffers between.
proc next_scan_pin {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master] && ![string match SDFH* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} { error "[$net getName] leads to [llength $found] scan inputs" }
  return [lindex $found 0]
}

set chain_of [dict create]
set chain_order [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set order {}
  set iterm [next_scan_pin [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    lappend order $inst
    dict set chain_of $inst $chain
    set iterm [next_scan_pin [[$inst findITerm QN] getNet]]
  }
  dict set chain_order $chain $order
}

# HOOK UP THE NEW REGISTERS
set hookups {}
foreach target [dict get $patch targets] {
  if {![dict get $target new]} continue
  set inst [dict get $registers [dict get $target register]]
  set group [regsub {:GCLK$} [dict get $target pins CLK] {}]
  if {![dict exists $group_members $group]} { error "no released register in the clock group $group" }
  lassign [dict get $position $inst] x y
  set nearest ""
  set best 1e18
  foreach member [dict get $group_members $group] {
    if {![dict exists $chain_of $member]} continue
    lassign [centre $member] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $member
    }
  }
  if {$nearest eq ""} { error "no scan register in the clock group $group" }
  connect [$inst findITerm CLK] [[$nearest findITerm CLK] getNet]
  connect [$inst findITerm SE] [[$nearest findITerm SE] getNet]

  # Stitched after the neighbour, or before it when the neighbour ends its chain.
  set chain [dict get $chain_of $nearest]
  set order [dict get $chain_order $chain]
  set index [lsearch -exact $order $nearest]
  if {$index == [llength $order] - 1} { incr index -1 }
  if {$index < 0} { error "chain $chain is too short to take [$inst getName]" }
  set previous [lindex $order $index]
  set following [lindex $order [expr {$index + 1}]]
  set scan_net [[$following findITerm SI] getNet]
  connect [$inst findITerm SI] $scan_net
  connect [$following findITerm SI] [[$inst findITerm QN] getNet]
  dict set chain_order $chain [linsert $order [expr {$index + 1}] $inst]
  dict set chain_of $inst $chain
  lappend hookups "[$inst getName] group $group leaf [[[$nearest findITerm CLK] getNet] getName] chain $chain after [$previous getName]"
}
set channel [open $reports/eco_registers.txt w]
puts $channel [join $hookups "\n"]
close $channel

# CHAIN LIST
set channel [open $::env(CHAINS_IN)]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $::env(CHAINS_OUT) w]
foreach line $lines {
  lassign [regexp -all -inline {\S+} $line] chain clock length first last
  set order [dict get $chain_order $chain]
  if {[[lindex $order 0] getName] ne $first || [[lindex $order end] getName] ne $last} {
    error "chain $chain no longer runs from $first to $last"
  }
  puts $channel [format "%2d %-7s %4d %s %s" $chain $clock [llength $order] $first $last]
}
close $channel

# TIMING OF THE PATCH
# The new cells come as synthesis left them, so they are sized, buffered and given hold delay here, with the
# margins of the later timing stage. Every released cell and every net that the patch left alone is held, so
# only the patch changes. A lower margin than the released slack keeps the repair off the held paths.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} { lappend held_cells [$inst getName] }
}
set open [dict create]
foreach net [changed_nets] {
  dict set open [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $open [$net getName]]} continue
  lappend held_nets [$net getName]
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

# Nets that the patch left alone keep the parasitics extracted from the released layout, and the others are
# estimated from placement.
estimate_parasitics -placement
set channel [open $reports/eco_open_nets.txt w]
puts $channel [join [dict keys $open] "\n"]
close $channel
exec python3 scripts/eco_spef.py $::env(SPEF) $reports/eco_open_nets.txt $reports/eco_held.spef >@ stdout
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_held.spef
}
report_corners patch_placed $summary
repair_design
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 6 -verbose
report_corners patch_repaired $summary
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]

# LEGALIZE
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_connect
check_placement -verbose

# WIRES OVER THE NEW CELLS
# A new cell stands where fill stood, and a kept wire may cross its own shapes there: every cell has M1,
# and flops draw M1 and M2 inside and take V1 to M2 pins. The router holds kept wires fixed and never checks
# them against a cell, so each net with a shape on M1 or M2, or a via that lands on either, over a new cell
# loses its wire and is routed again.
source flow/eco_wires.tcl
set tile [expr {5 * [$block getDefUnits]}]
set margin 40
set cell_boxes [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set x [expr {[lindex $corners 0] / $tile}]} {$x <= [lindex $corners 2] / $tile} {incr x} {
    for {set y [expr {[lindex $corners 1] / $tile}]} {$y <= [lindex $corners 3] / $tile} {incr y} {
      dict lappend cell_boxes "$x $y" $corners
    }
  }
}
set tech [[ord::get_db] getTech]
set over_cells {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set hit 0
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x1 y1
      set via [$tech findVia $name]
      if {$via eq "NULL"} { set via [$block findVia $name] }
      if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
      set x2 $x1
      set y2 $y1
    } else {
      lassign $shape layer x1 y1 x2 y2
      if {$layer ni {M1 M2}} continue
    }
    for {set x [expr {$x1 / $tile}]} {$x <= $x2 / $tile && !$hit} {incr x} {
      for {set y [expr {$y1 / $tile}]} {$y <= $y2 / $tile && !$hit} {incr y} {
        if {![dict exists $cell_boxes "$x $y"]} continue
        foreach box [dict get $cell_boxes "$x $y"] {
          lassign $box bx1 by1 bx2 by2
          if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { set hit 1 }
        }
      }
    }
    if {$hit} break
  }
  if {$hit} {
    odb::dbWire_destroy $wire
    lappend over_cells [$net getName]
  }
}
note wires_over_new_cells [llength $over_cells]

# NETS TO ROUTE
set touched {}
set routed 0
foreach net [changed_nets] {
  lappend touched [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
set touched [lsort -unique [concat $touched $over_cells]]
set channel [open $reports/eco_touched_nets.txt w]
puts $channel [join [lsort $touched] "\n"]
close $channel
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added [$inst getName]
  }
}
set channel [open $reports/eco_removed_cells.txt w]
puts $channel [join $removed "\n"]
close $channel

note registers_changed [llength [dict get $patch registers_changed]]
note registers_added [llength $added_registers]
note gates_added [llength $added_gates]
note cells_added [llength $added]
note nets_total $nets_total
note nets_touched [llength $touched]
note wires_removed $routed
note runtime_seconds [expr {[clock seconds] - $start}]
write_db $::env(OUTPUT)
