# GRID BY BAND
# Sourced by the grid stage after pdngen. The generated grid has one pitch everywhere. Here every other M6 pair
# is taken out over the bank band, with the vias that joined it, and each accumulator bank gets an M7 pair
# between the grid's own, joined to M6 and M8. M8 and M9, the block's pins, stay as pdngen drew them.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Bands, from the bank and accumulator bank rows of the floorplan.
set tile_boxes {}
set accumulator_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} { lappend tile_boxes [$inst getBBox] }
  if {$master eq "fakeregfile_128x64"} { lappend accumulator_boxes [$inst getBBox] }
}
if {[llength $tile_boxes] != 8 || [llength $accumulator_boxes] != 2} { error "grid bands: banks not found" }
set bank_low [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box yMin}]]
set bank_high [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box yMax}]]

# Straps of the core grid on one layer and net, by position across the strap.
proc straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
      lappend found $box
    }
  }
  return $found
}

# Vias inside a box, on any of the given via names (matched as patterns).
proc vias_in {net x0 y0 x1 y1 patterns} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      set name [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set hit 1 }
      }
      if {!$hit} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend found $box }
    }
  }
  return $found
}

# Takes out the part of a strap between low and high along it, with the vias on that part. Returns the number
# of vias removed.
proc cut_strap {net box low high patterns} {
  set upright [expr {[$box getDY] > [$box getDX]}]
  set swire [$box getSWire]
  set layer [$box getTechLayer]
  set type [$box getWireShapeType]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$upright} {
    set start $y0
    set end $y1
  } else {
    set start $x0
    set end $x1
  }
  set low [expr {max($low, $start)}]
  set high [expr {min($high, $end)}]
  if {$low >= $high} { return 0 }
  if {$upright} {
    set vias [vias_in $net $x0 $low $x1 $high $patterns]
  } else {
    set vias [vias_in $net $low $y0 $high $y1 $patterns]
  }
  foreach via $vias { odb::dbSBox_destroy $via }
  odb::dbSBox_destroy $box
  foreach {piece_start piece_end} [list $start $low $high $end] {
    if {$piece_end - $piece_start < [um 1.0]} continue
    if {$upright} {
      odb::dbSBox_create $swire $layer $x0 $piece_start $x1 $piece_end $type
    } else {
      odb::dbSBox_create $swire $layer $piece_start $y0 $piece_end $y1 $type
    }
  }
  return [llength $vias]
}

# The pair index of a strap: its offset from the first strap of the layer, in units of the pitch.
proc pair_index {box first pitch} {
  set upright [expr {[$box getDY] > [$box getDX]}]
  set centre [expr {$upright ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  return [expr {int(floor(($centre - $first) / double($pitch) + 0.25))}]
}

# The x ranges of the tile banks, west to east. The cuts end at the banks' own edges, not at their halo, so that
# the pieces kept between two banks reach the M7 straps beside the banks: cut over the halo too (run 20), the VSS
# piece between tile banks 1 and 3 ended 0.4 um short of the VSS M7 strap at either end, and the drop under the
# clock tap there reached 15.3 mV on VSS against 12.0 mV on VDD, whose piece reached its M7 strap.
set bank_ranges [lsort -integer -index 0 [lmap box $tile_boxes {list [$box xMin] [$box xMax]}]]

# Takes out the parts of a strap inside each range, west to east or south to north. Returns the number of vias
# removed.
proc cut_strap_ranges {net box ranges patterns} {
  set removed 0
  set upright [expr {[$box getDY] > [$box getDX]}]
  set swire [$box getSWire]
  set layer [$box getTechLayer]
  # The box itself is destroyed by the first cut, so its side is kept here.
  set side [expr {$upright ? [$box xMin] : [$box yMin]}]
  foreach range $ranges {
    lassign $range low high
    # The piece of the strap that holds this range, after the earlier cuts.
    set piece ""
    foreach candidate [$swire getWires] {
      if {[$candidate isVia] || [$candidate getTechLayer] ne $layer} continue
      if {$upright} {
        if {[$candidate xMin] != $side || [$candidate yMax] <= $low || [$candidate yMin] >= $high} continue
      } else {
        if {[$candidate yMin] != $side || [$candidate xMax] <= $low || [$candidate xMin] >= $high} continue
      }
      set piece $candidate
    }
    if {$piece eq ""} continue
    incr removed [cut_strap $net $piece $low $high $patterns]
  }
  return $removed
}

set m6_vias {via5_6_* via6_7_*}
set pitch [um 5.4]
set removed_straps 0
set removed_vias 0
foreach name {VDD VSS} {
  set net [$block findNet $name]

  # M6 OVER THE TILE BANKS
  # The pairs at 23.6 and 34.4 um go over the tile banks, and those at 18.2, 29.0 and 39.8 um stay: a bank's
  # M5 straps then reach an M6 pair within 5.4 um of either end. Keeping the other phase left 8 um of M5 to the
  # bank's edge. Between the banks, where the cells and the clock taps stand, the pairs stay: cut across the
  # whole band (run 18), they left the taps there 5 um of M5 from an M6 strap, and the drop under two taps
  # reached 14.4 mV on VDD and 16.1 mV on VSS, over the 14 mV limit.
  set first [tcl::mathfunc::min {*}[lmap box [straps $net M6] {$box yMin}]]
  foreach box [straps $net M6] {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$centre < $bank_low || $centre > $bank_high || [pair_index $box $first $pitch] % 2 == 1} continue
    incr removed_vias [cut_strap_ranges $net $box $bank_ranges $m6_vias]
    incr removed_straps
  }
}

puts "grid bands: $removed_straps straps cut, $removed_vias vias removed"

# M7 OVER THE ACCUMULATOR BANKS
# A new pair stands about halfway between two of the grid's own (10.8 um), with the grid's M7 width and vias.
# Over a bank M7 is the only vertical layer with free tracks, and a strap (0.544 um) that lies inside one gcell
# column (0.57 um) leaves that column no track: as a pair beside each other (run 18), they left 30 full gcells over
# accumulator bank 0. So each strap is centred on a gcell boundary, the VSS strap on the one nearest the halfway
# point and the VDD strap two gcells further east, where each takes half of two columns (run 18's tree with the
# straps so moved: 65 full gcells at global route against 121). The global route stage checks the gcell size.
set gcell [um 0.57]
set centres {}
foreach name {VSS VDD} {
  dict set centres $name [lsort -integer [lmap box [straps [$block findNet $name] M7] {
    expr {([$box xMin] + [$box xMax]) / 2}
  }]]
}
# The grid's VDD strap stands this far east of its pair's VSS strap.
set pair_offset [expr {[lindex [dict get $centres VDD] 0] - [lindex [dict get $centres VSS] 0]}]
if {$pair_offset <= 0 || $pair_offset > [um 2.7]} { error "grid bands: M7 pairs not found as VSS then VDD" }
set added 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set existing [straps $net M7]
  set sample [lindex $existing 0]
  set swire [$sample getSWire]
  set layer [$sample getTechLayer]
  set via67 ""
  set via78 ""
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
    set via [$box getBlockVia]
    if {$via67 eq "" && [string match via6_7_* [$via getName]]} { set via67 $via }
    if {$via78 eq "" && [string match via7_8_* [$via getName]]} { set via78 $via }
  }
  if {$via67 eq "" || $via78 eq ""} { error "grid bands: no M7 vias to copy on $name" }
  foreach bank $accumulator_boxes {
    set low [expr {[$bank yMin] - [um 1.0]}]
    set high [expr {[$bank yMax] + [um 1.0]}]
    foreach box $existing {
      foreach step {2} {
        set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
        set halfway [expr {([$box xMin] + [$box xMax]) / 2 + $step * [um 2.7]}]
        if {$name eq "VSS"} {
          set centre [expr {round($halfway / double($gcell)) * $gcell}]
        } else {
          set centre [expr {round(($halfway - $pair_offset) / double($gcell)) * $gcell + 2 * $gcell}]
        }
        set x0 [expr {$centre - $half_width}]
        set x1 [expr {$centre + $half_width}]
        if {$x1 < [$bank xMin] - [um 1.0] || $x0 > [$bank xMax] + [um 1.0]} continue
        odb::dbSBox_create $swire $layer $x0 $low $x1 $high STRIPE
        incr added
        set x [expr {($x0 + $x1) / 2}]
        foreach {lower via} [list M6 $via67 M8 $via78] {
          foreach cross [straps $net $lower] {
            set y [expr {([$cross yMin] + [$cross yMax]) / 2}]
            if {$y < $low || $y > $high || $x < [$cross xMin] || $x > [$cross xMax]} continue
            odb::dbSBox_create $swire $via $x $y STRIPE
          }
        }
      }
    }
  }
}
puts "grid bands: $added M7 straps over the accumulator banks"
