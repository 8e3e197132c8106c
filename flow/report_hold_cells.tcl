# HOLD CELLS BY WHAT THEY FEED
# Reads a database (INPUT) and follows each chain of hold buffers (cells named hold*, as repair_timing names
# them) to the pins at its end. Each chain's cells are counted once for each kind of end:
#   bank_input    an input of a bank macro
#   scan_input    the scan input of a flop
#   flop_data     the data input of a flop
#   port_buffer   an input port's buffer (cells named input*, as buffer_ports names them)
#   logic:NET     other logic, by the first two parts of the name of the net that the logic drives
# Each chain is also given one class, by the timing endpoints behind it (see CLASSES below). With REPORT set,
# the counts are also written there as "key value" lines.
# Usage: INPUT=build/flow/13_final.odb openroad -no_init -exit flow/report_hold_cells.tcl
if {[info exists ::env(REPORT)]} { file delete $::env(REPORT) }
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

# CLASSES
# A chain on an input port's net, ahead of its input buffer, is port_input. Otherwise the chain's loads are
# followed through combinational logic, up to eight cells deep, to the register, clock gate and macro pins
# where its hold paths end, and the first class in this order that one of them belongs to is the chain's:
#   load_input_row  the load port's south input register (input_row, load_tile, load_row, load_valid)
#   bank_input      an input of a bank macro
#   operand         a register or clock gate of u_operand
#   scan_link       the scan input of a flop
#   other           anything else, or no endpoint within reach
set class_order {port_input load_input_row bank_input operand scan_link other}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} { return bank_input }
  if {[[$iterm getMTerm] getName] eq "SI"} { return scan_link }
  if {[regexp {^u_load_port\.(input_row|load_tile|load_row|load_valid)\M} $name]} { return load_input_row }
  if {[string match u_operand.* $name]} { return operand }
  return other
}

proc endpoint_classes {iterm} {
  set found {}
  set seen [dict create]
  set frontier [list [list $iterm 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry pin depth
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend found [endpoint_class $pin]
      continue
    }
    if {$depth == 8 || [dict exists $seen [$inst getId]]} continue
    dict set seen [$inst getId] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} { lappend frontier [list $load [expr {$depth + 1}]] }
      }
    }
  }
  return $found
}

proc chain_class {head loads} {
  global class_order
  foreach bterm [[[$head findITerm A] getNet] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return port_input }
  }
  set found {}
  foreach iterm $loads {
    lappend found {*}[endpoint_classes $iterm]
  }
  foreach class [lrange $class_order 1 end] {
    if {$class in $found} { return $class }
  }
  return other
}

set counts [dict create]
set classes [dict create]
foreach class $class_order { dict set classes $class 0 }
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
  set loads {}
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
        lappend loads $iterm
      }
    }
  }
  foreach kind [lsort -unique $ends] { dict incr counts $kind $length }
  dict incr classes [chain_class $inst $loads] $length
}
if {$cells == 0} { error "no hold cells in $::env(INPUT)" }
puts "hold cells $cells in $chains chains"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-40s %6d" $kind $count]
}
puts "hold cells by class"
foreach class $class_order {
  puts [format "%-40s %6d" $class [dict get $classes $class]]
}

if {[info exists ::env(REPORT)]} {
  set report [open $::env(REPORT) w]
  puts $report "hold/cells $cells"
  puts $report "hold/chains $chains"
  foreach class $class_order {
    puts $report "hold/class/$class [dict get $classes $class]"
  }
  close $report
}
