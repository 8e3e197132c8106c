source flow/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set track 0.048

# Places pins in order along one edge from a start coordinate, one every step (both on the track grid).
proc place_in_order {names edge start step} {
  global die_width die_height
  set position $start
  foreach name $names {
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# Spreads a group evenly over a span of the edge, centred in it, at a whole number of tracks apart.
proc spread {names edge low high} {
  global track
  set tracks [expr {int(($high - $low) / [llength $names] / $track)}]
  if {$tracks < 2} { error "[llength $names] pins do not fit between $low and $high um on the $edge edge" }
  set step [expr {$tracks * $track}]
  set start [expr {($low + $high - ([llength $names] - 1) * $step) / 2}]
  set start [expr {round($start / $track) * $track + 0.012}]
  place_in_order $names $edge $start $step
}

# SOUTH: LOAD AND STORE LANES
# Chunk c holds bytes 8c to 8c+7 of a row. Even chunks take the west half and odd chunks the east half, as the
# banks do, and each byte of ld_data sits beside the same byte of st_data.
proc lanes {chunks} {
  set names {}
  foreach chunk $chunks {
    for {set byte [expr {8 * $chunk}]} {$byte < 8 * $chunk + 8} {incr byte} {
      foreach bus {ld_data st_data} {
        for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} { lappend names "$bus\[$bit\]" }
      }
    }
  }
  return $names
}
set tags {ld_valid ld_ready}
foreach bus {ld_tile ld_row} { for {set bit 3} {$bit >= 0} {incr bit -1} { lappend tags "$bus\[$bit\]" } }
lappend tags st_valid st_ready
foreach bus {st_tile st_row} { for {set bit 3} {$bit >= 0} {incr bit -1} { lappend tags "$bus\[$bit\]" } }
set middle [expr {$die_width / 2}]
set tag_span [expr {[llength $tags] * 4 * $track}]
spread [lanes {0 2 4 6}] south 2.0 [expr {$middle - $tag_span / 2}]
spread $tags south [expr {$middle - $tag_span / 2}] [expr {$middle + $tag_span / 2}]
spread [lanes {1 3 5 7}] south [expr {$middle + $tag_span / 2}] [expr {$die_width - 2.0}]

# WEST: ISSUE, COMPLETION AND SCAN
# The issue port sits at the height of the operand band, where the sequencer is, and the scan pins below it,
# each chain's input beside its output.
set issue {op_valid op_ready}
foreach {bus width} {op_code 2 op_tile 4 op_src_a 3 op_src_b 3} {
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend issue "$bus\[$bit\]" }
}
lappend issue op_sign_a op_sign_b
for {set bit 5} {$bit >= 0} {incr bit -1} { lappend issue "op_id\[$bit\]" }
lappend issue cmp_valid cmp_ready cmp_error
for {set bit 5} {$bit >= 0} {incr bit -1} { lappend issue "cmp_id\[$bit\]" }
set scan {scan_en}
for {set chain 0} {$chain < 16} {incr chain} { lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
spread $issue west [expr {0.55 * $die_height}] [expr {0.75 * $die_height}]
spread $scan west [expr {0.25 * $die_height}] [expr {0.45 * $die_height}]

# EAST: REGISTER PORT
set register {cfg_clk cfg_rst_n reg_req reg_ack reg_write}
for {set bit 7} {$bit >= 0} {incr bit -1} { lappend register "reg_addr\[$bit\]" }
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend register "reg_wdata\[$bit\]" "reg_rdata\[$bit\]" }
spread $register east [expr {0.35 * $die_height}] [expr {0.65 * $die_height}]

# NORTH: CORE CLOCK AND RESET
spread {rst_n clk} north [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# Every port must have been placed by name above.
set missing {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "ports left unplaced: $missing" }

write_db $::env(OUTPUT)
