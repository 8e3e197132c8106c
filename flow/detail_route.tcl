source flow/corners.tcl
read_db $::env(INPUT)
set reports $::env(REPORTS)
file mkdir $reports
set summary $reports/droute.txt
file delete $summary
if {![grt::have_routes]} { error "$::env(INPUT) has no global route" }

# DETAILED ROUTE
# The thread count is pinned, so that runs repeat and the machine's other jobs keep their share.
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -verbose 1

set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set channel [open $summary a]
puts $channel "route drc_markers $markers"
close $channel
puts "route drc_markers $markers"
if {![design_is_routed]} { error "unrouted nets remain" }
check_antennas -report_file $reports/antennas.rpt

# The database is written before extraction, which drops the router's patches.
write_db $::env(OUTPUT)

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules. Its SPEF is read for each corner by name, since a single read
# leaves the fast corner off by a few ps of hold. The SDC comes after it, so that the port budgets count
# from clock arrivals on the extracted tree.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corners route $summary
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
