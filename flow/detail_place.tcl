source flow/libraries.tcl
read_db $::env(INPUT)
read_sdc constraints/tmu_func.sdc
source flow/scan_enable.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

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
