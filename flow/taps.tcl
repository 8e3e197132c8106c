source flow/libraries.tcl
read_db $::env(INPUT)

# WELL TAPS
# The rows were cut around the macros in the floorplan, so end caps and taps follow those edges without a
# second cut.
place_endcaps -left_edge TAPCELL_ASAP7_75t_L -right_edge TAPCELL_ASAP7_75t_L
place_tapcells -master TAPCELL_ASAP7_75t_L -distance 25
global_connect

write_db $::env(OUTPUT)
