# ABSTRACT
# Writes the abstract of the block in the session to $lef. write_abstract_lef blocks M9 over the whole outline,
# the supply straps included. That blockage is cut back to the gaps between the straps, clear of them by the
# spacing that a strap of their width and length needs, so that the top's straps can land on the pins.
write_abstract_lef -bloat_occupied_layers $lef
set layer [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set keepouts {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      set width [expr {min([$box getDX], [$box getDY])}]
      set spacing [$layer getSpacing $width [expr {max([$box getDX], [$box getDY])}]]
      lappend keepouts [list [expr {max([$box xMin] - $spacing, [$die xMin])}] [expr {[$box yMin] - $spacing}] \
        [expr {min([$box xMax] + $spacing, [$die xMax])}] [expr {[$box yMax] + $spacing}]]
    }
  }
}
set edges [list [$die xMin] [$die xMax]]
foreach keepout $keepouts { lappend edges [lindex $keepout 0] [lindex $keepout 2] }
set edges [lsort -integer -unique $edges]
set micron [$block getDbUnitsPerMicron]
set rects {}
foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
  set y [$die yMin]
  foreach keepout [lsort -integer -index 1 $keepouts] {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$kx0 > $x0 || $kx1 < $x1} continue
    if {$ky0 > $y} { lappend rects [list $x0 $y $x1 $ky0] }
    set y [expr {max($y, $ky1)}]
  }
  if {$y < [$die yMax]} { lappend rects [list $x0 $y $x1 [$die yMax]] }
}
set obstruction "    LAYER M9 ;\n"
foreach rect $rects {
  append obstruction "     RECT  [join [lmap value $rect { expr {$value / double($micron)} }]] ;\n"
}
set channel [open $lef]
set text [read $channel]
close $channel
if {![regsub {\n    LAYER M9 ;\n(     RECT [^\n]*\n)+(  END\n)} $text "\n$obstruction\\2" text]} {
  error "no M9 blockage at the end of the abstract's OBS"
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "wrote $lef with [llength $rects] M9 blockages between the supply straps"
