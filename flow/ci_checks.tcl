source flow/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# UNCONSTRAINED ENDPOINTS
# check_setup also lists the reset synchronizers' first stages, whose only path is bounded by set_max_delay
# from the reset pin. An endpoint with a finite slack is timed, so only the others fail.
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
# With scan_en held at 1, OpenSTA passes no edge through a clock gate, so in shift mode the registers behind
# the gates, and the outputs they drive, look unclocked here. signoff times them, and this check skips them.
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc gated {inst} {
  if {$inst eq "" || [$inst findITerm CLK] eq "NULL"} { return 0 }
  set gate [driver_through_buffers [[$inst findITerm CLK] getNet]]
  return [expr {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]}]
}
proc behind_clock_gate {name} {
  set block [ord::get_db_block]
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pins]]
    set net [[$inst findITerm [get_property $pins lib_pin_name]] getNet]
  } else {
    set inst ""
    set net [[$block findBTerm $name] getNet]
  }
  return [expr {[gated $inst] || [gated [driver_through_buffers $net]]}]
}
proc spare_clock_tied {name} {
  set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
  if {$inst eq "NULL"} { return 0 }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set skipped 0
set spares 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} { set pins [get_ports -quiet $name] }
  if {[llength $pins] == 1 && [get_property $pins slack_max] < 1e20} continue
  # The spare flops' clock pins are tied low until an ECO takes one (spec, Spare cells), so their clock pins
  # are unclocked on purpose. Only a spare flop's clock pin is skipped, and the count is printed.
  if {[llength $pins] == 1 && [string match spare_*/CLK $name] && [spare_clock_tied $name]} {
    incr spares
    continue
  }
  if {$::env(MODE) eq "shift" && [behind_clock_gate $name]} {
    incr skipped
    continue
  }
  puts "FAIL check_setup: $name"
  incr failures
}

if {$skipped} { puts "note: $skipped endpoints behind clock gates left to signoff in shift mode" }
if {$spares} { puts "note: $spares spare flop clock pins tied low, not clocked until an ECO takes them" }

# MACROS
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] < [$inst getName] && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macros [$inst getName] and [$other getName] overlap"
      incr failures
    }
  }
}

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  puts "FAIL [llength $unconnected] supply pins are not on VDD or VSS, such as [lrange $unconnected 0 4]"
  incr failures
}
# Cells are not legal yet after global placement, so the grid is checked for its own connections and every
# supply pin for its net.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL $net grid: $message"
    incr failures
  }
}

if {$failures} { error "$failures checks failed on $::env(INPUT) with $::env(SDC)" }
puts "ci checks passed on $::env(INPUT) with $::env(SDC)"
