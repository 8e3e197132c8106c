source flow/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SHAPES FOR THE PICTURE
proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set out [open $::env(GEOMETRY) w]
puts $out [box_line core [$block getCoreArea]]
foreach blockage [$block getBlockages] { puts $out [box_line keepout [$blockage getBBox]] }
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match SDFH* $master] || [string match ICG* $master]} {
    set kind flop
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set kind buffer
  } else {
    set kind gate
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out [format "pin %.3f %.3f %.3f %.3f" [expr {([$box xMin] - 200.0) / $dbu}] [expr {([$box yMin] - 200.0) / $dbu}] \
      [expr {([$box xMax] + 200.0) / $dbu}] [expr {([$box yMax] + 200.0) / $dbu}]]
  }
}
close $out
