source flow/corners.tcl
read_db $::env(INPUT)

# PARASITICS AND CONSTRAINTS
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT)].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# HOLD AT EVERY MACRO INPUT
# Each bank input needs about 55 ps of hold at FF, and the plan budgets delay cells in the bank channels for it.
set channel [open $::env(OUTPUT) w]
set worst {}
foreach db_inst [[ord::get_db_block] getInsts] {
  if {![[$db_inst getMaster] isBlock]} continue
  set inst [get_cells [$db_inst getName]]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    foreach corner {fast slow} {
      set path [find_timing_paths -to $pin -path_delay min -corner $corner]
      if {$path eq ""} continue
      set slack [get_property $path slack]
      puts $channel [format "%-50s %-5s %8.1f" [get_full_name $pin] $corner $slack]
      if {$corner eq "fast" && ($worst eq "" || $slack < [lindex $worst 1])} {
        set worst [list [get_full_name $pin] $slack]
      }
    }
  }
}
close $channel
if {$worst eq ""} { error "no timed macro input found" }
puts [format "macro input hold at FF: worst %.1f ps at %s" [lindex $worst 1] [lindex $worst 0]]
