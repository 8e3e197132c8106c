source flow/libraries.tcl
read_db $::env(INPUT)

# PARASITICS OF THE RELEASED LAYOUT
# The patch stage times its new cells against these, for every net that it leaves alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $::env(SPEF)
write_spef $::env(SPEF)
if {![file exists $::env(SPEF)]} { error "no SPEF written to $::env(SPEF)" }
