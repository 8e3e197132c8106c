source flow/libraries.tcl
read_db $::env(INPUT)

# FILL
# Every gap in every row is filled, so that the wells run unbroken from tap to tap. The placer matches the
# filler's implant to its neighbours, so each Vt flavour in use needs its own. Decaps are left out because
# cells added after routing can break spacing to the wires above them.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
