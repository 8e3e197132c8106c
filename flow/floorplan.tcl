source flow/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# Fixed at RTL freeze. The core is the one that the frozen RTL's cells (scan flops included) and macros gave at
# 46% utilization and 1.6:1 (run 7): 3,737 sites by 467 rows, 201.798 x 126.09 um, in a margin of 1.08 um.
# The stage stops if the cells no longer fit it at 50%.
set row_height 0.270
set site_width 0.054
set margin 1.08
set core_width [expr {3737 * $site_width}]
set core_height [expr {467 * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > 0.50} {
  error [format "cells and macros fill %.1f%% of the frozen core, more than 50%%" [expr {100 * $utilization}]]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, %.1f%% filled" $cell_area $macro_area \
  $core_width $core_height [expr {100 * $utilization}]]

# MACROS BY INDEX
proc macros_of {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    if {[dict exists $found $index]} { error "two $master_name instances with index $index" }
    dict set found $index $inst
  }
  for {set i 0} {$i < $count} {incr i} {
    if {![dict exists $found $i]} { error "no $master_name instance with index $i (found [dict size $found])" }
  }
  if {[dict size $found] != $count} { error "[dict size $found] $master_name instances, expected $count" }
  return $found
}
set tile_banks [macros_of $block fakeram7_128x64 8]
set accumulator_banks [macros_of $block fakeregfile_128x64 2]

# BANK BAND
# Pins are on each macro's west edge. In every pair the western bank is mirrored (MY), so both pin edges face
# one channel. Even banks fill the west half and odd banks the east half, and in each half the spare width is
# shared as channel 2u, gap between pairs u, and u/2 at each end.
set tile_master [[dict get $tile_banks 0] getMaster]
set bank_width [expr {double([$tile_master getWidth]) / $dbu}]
set bank_height [expr {double([$tile_master getHeight]) / $dbu}]
set half_width [expr {$core_width / 2}]
set unit [expr {($half_width - 4 * $bank_width) / 6}]
if {$unit < 2.0} { error [format "core too narrow for the bank band: %.2f um left for channels" [expr {6 * $unit}]] }
set channel [expr {2 * $unit}]
set io_band [expr {max(14.0, 0.16 * $core_height)}]
set bank_y [expr {$margin + round($io_band / $row_height) * $row_height}]
set pair_width [expr {2 * $bank_width + $channel}]
foreach half {0 1} {
  set half_x [expr {$margin + $half * $half_width}]
  foreach {pair western eastern} {0 0 2 1 4 6} {
    set pair_x [expr {$half_x + $unit / 2 + $pair * ($pair_width + $unit)}]
    place_macro -macro_name [[dict get $tile_banks [expr {$western + $half}]] getName] \
      -location [list $pair_x $bank_y] -orientation MY
    place_macro -macro_name [[dict get $tile_banks [expr {$eastern + $half}]] getName] \
      -location [list [expr {$pair_x + $bank_width + $channel}] $bank_y] -orientation R0
  }
}

# ACCUMULATOR BANKS
# They stand back to back on the midline above the read rotation, bank 0 facing the west columns and bank 1
# the east ones.
set accumulator_master [[dict get $accumulator_banks 0] getMaster]
set accumulator_width [expr {double([$accumulator_master getWidth]) / $dbu}]
set read_band [expr {max(10.0, 0.12 * $core_height)}]
set accumulator_y [expr {$bank_y + $bank_height + round($read_band / $row_height) * $row_height}]
set midline [expr {$margin + $half_width}]
set back_gap 1.08
place_macro -macro_name [[dict get $accumulator_banks 0] getName] \
  -location [list [expr {$midline - $back_gap / 2 - $accumulator_width}] $accumulator_y] -orientation R0
place_macro -macro_name [[dict get $accumulator_banks 1] getName] \
  -location [list [expr {$midline + $back_gap / 2}] $accumulator_y] -orientation MY
foreach inst [concat [dict values $tile_banks] [dict values $accumulator_banks]] {
  $inst setPlacementStatus FIRM
}

# HALOS
# Rows stop 2.16 um to the side of every macro and 1.08 um above and below it. The side halo keeps the M4 pins
# reachable and leaves the first track of hold buffers just beyond it, and the same width on the back edge
# keeps the taps clear of the macro's outline.
cut_rows -halo_width_x 2.16 -halo_width_y 1.08

write_db $::env(OUTPUT)
