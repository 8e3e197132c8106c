source flow/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

# The sign-off compares this abstract with release 1.1's, so it is written by the hand-off views' own commands.
set lef $::env(LEF)
file mkdir [file dirname $lef]
source flow/abstract_lef.tcl
