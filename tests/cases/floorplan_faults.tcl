# Writes a copy of a placed database with two floorplan faults that scripts/check_floorplan.py must report:
# tile bank 2 turned to face away from its channel, and ld_data[0] moved to the east half of the south edge.
source flow/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [lindex [regexp -all -inline {\d+} [$inst getName]] end] == 2} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
place_pin -pin_name {ld_data[0]} -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary \
  -location [list [expr {0.75 * [$die dx] / [$block getDbUnitsPerMicron]}] 0]

write_db $::env(OUTPUT)
