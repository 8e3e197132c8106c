# SHAPES OF A WIRE
# Segments and vias come from the path walk. It skips the router's patches, so those are read from the
# encoding. Each shape is {layer x1 y1 x2 y2} or {via name x y}.
set walker [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set opcodes [dict create]
foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$kind] $kind
}

# The decoder gives no offsets for a patch, so they are read from the raw encoding (opcode 14 and three
# operands), in the order in which the decoder meets them.
proc patch_offsets {wire} {
  set offsets {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  return $offsets
}

proc wire_shapes {wire} {
  global walker wire_path path_shape decoder opcodes
  set shapes {}
  $walker begin $wire
  while {[$walker getNextPath $wire_path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set offsets [patch_offsets $wire]
  $decoder begin $wire
  while {[set kind [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $kind {
      PATH {
        set layer [[$decoder getLayer] getName]
        set x ""
      }
      POINT - POINT_EXT { lassign [$decoder getPoint] x y }
      VIA - TECH_VIA { set x "" }
      RECT {
        if {$x eq ""} { error "[[$wire getNet] getName] has a patch that follows no point of its path" }
        set offsets [lassign $offsets offset]
        lassign $offset x1 y1 x2 y2
        lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $shapes
}
