# HOLD CELLS BY WHAT THEY FEED
# Reads a database (INPUT) and follows each chain of hold buffers (cells named hold*, as repair_timing names
# them) to the pins at its end. Each chain's cells are counted once for each kind of end:
#   bank_input    an input of a bank macro
#   scan_input    the scan input of a flop
#   flop_data     the data input of a flop
#   port_buffer   an input port's buffer (cells named input*, as buffer_ports names them)
#   logic:NET     other logic, by the first two parts of the name of the net that the logic drives
# Usage: INPUT=build/flow/13_final.odb openroad -no_init -exit flow/report_hold_cells.tcl
set db [odb::dbDatabase_create]
odb::read_db $db $::env(INPUT)
set block [[$db getChip] getBlock]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc kind_of {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} { return bank_input }
  if {$pin eq "SI"} { return scan_input }
  if {[regexp {^(SDF|DFF)} $master]} { return flop_data }
  if {[string match input* [$inst getName]]} { return port_buffer }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return logic:unconnected }
  set name [[$output getNet] getName]
  regsub {\\?\[.*$} $name {} name
  if {[regexp {^_[0-9]+_$} $name] || [regexp {^net[0-9]+$} $name]} { return logic:unnamed }
  return logic:[join [lrange [split $name .] 0 1] .]
}

set counts [dict create]
set chains 0
set cells 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr cells
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "" && [string match hold* [$driver getName]]} continue
  incr chains
  set length 0
  set ends {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    incr length
    foreach iterm [[[$current getFirstOutput] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match hold* [[$iterm getInst] getName]]} {
        lappend frontier [$iterm getInst]
      } else {
        lappend ends [kind_of $iterm]
      }
    }
  }
  foreach kind [lsort -unique $ends] { dict incr counts $kind $length }
}
if {$cells == 0} { error "no hold cells in $::env(INPUT)" }
puts "hold cells $cells in $chains chains"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-40s %6d" $kind $count]
}
