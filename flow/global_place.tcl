source flow/libraries.tcl
read_db $::env(INPUT)
read_sdc constraints/tmu_func.sdc
source flow/scan_enable.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# GLOBAL PLACEMENT
# Cells fill 46% of the core with the macros counted, so a target density of 0.6 leaves the channels room
# for hold buffers and repair.
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Timing-driven placement keeps the buffers it inserts, and those need their supplies.
global_connect

# SPARE CELLS
source flow/spares.tcl

write_db $::env(OUTPUT)
