source flow/libraries.tcl
read_db $::env(INPUT)
read_sdc constraints/tmu_func.sdc
source flow/scan_enable.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

# PORT BUFFERS
# Every input pin except the clocks drives one buffer beside it, and every output pin is driven by one, so the
# block's pins see one known load and one known driver. scan_en is free here, so it is buffered like the
# others. Run 7 buffered the inputs only, and nine scan outputs that leave straight from the last flop of
# their chain failed sign-off's port buffer check.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
detailed_placement

# DESIGN REPAIR
repair_design
detailed_placement

# TIMING REPAIR
# Clocks are still ideal here, so this repairs setup at the slow corner only. Hold waits for the tree.
# The worst fifth of the failing endpoints is repaired, which bounds the run time of a trial placement.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 20
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
