# POWER GRID DEFINITION
# Sourced by the grid stage. Sign-off allows 2% of 0.7 V (14 mV) of static drop per rail at the workload's
# power, about 105 mW over 200 x 126 um, or some 6 uA per square micron, with 3 or 4 mW drawn at each bank.
# Run 3's grid (M5 and M6 at 10.8 um, M7 at 21.6, M8 and M9 at 32.4) dropped 9.8%: the M7 straps carried
# the current of 21.6 um of rows over 32.4 um to the next M8 strap (about 13 mV there alone). The straps
# below are at twice that density on M5 to M7, the M5 and M6 pitch of the platform's own grid, and M8 and M9
# cross M7 every 10.8 um.

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7 for the cell rows, and M8 and M9 on top with the block's pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.783
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules, so their pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Each bank has horizontal M4 supply pins across its width. M5 straps over them join the M6 straps above.
# A bank draws its 3 or 4 mW on 8 um by 34 um (an accumulator bank) or more, three times the current density
# of the logic, so its straps stand at 1.08 um: with 2.16 um the accumulator banks dropped 12.8 mV.
foreach master {fakeram7_128x64 fakeregfile_128x64} {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $master -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
}
