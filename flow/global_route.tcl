source flow/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# As after the tree, scan_en stays free so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
set summary $reports/groute.txt
file delete $summary

# ROUTING LAYERS
# Signals stay on M2 to M7, and M8 and M9 carry only the grid. The reductions are set here and not before
# placement, where the placer would read them as cell inflation. M2 and M3 lose the most to pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.10

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt

# OVERFLOW AND CONGESTION MAP
proc report_overflow {stage report summary} {
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  set line "$stage overflow_gcells $markers"
  puts $line
  set channel [open $summary a]
  puts $channel $line
  close $channel
}
report_overflow route $reports/congestion.rpt $summary
# The congestion heat map is filled only when it is first drawn, so the image comes before the table.
if {[catch {
  save_image -resolution 0.1 -display_option {{Heat Maps/Routing Congestion} true} $reports/congestion.png
  gui::dump_heatmap Routing $reports/congestion.csv
} message]} {
  puts "congestion map not written: $message"
} else {
  set channel [open $reports/congestion.csv]
  gets $channel
  set gcells 0
  set hot 0
  set full 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 usage
    # flow/pdn_bands.tcl centres the straps that it adds over the accumulator banks on gcell boundaries of
    # 0.57 um, from the origin.
    if {$gcells == 0 && (abs($x1 - $x0 - 0.57) > 0.005 || abs($x0 - round($x0 / 0.57) * 0.57) > 0.005)} {
      error "global route's gcells are no longer 0.57 um from the origin ($line): see flow/pdn_bands.tcl"
    }
    incr gcells
    if {$usage >= 90} { incr hot }
    if {$usage >= 100} { incr full }
  }
  close $channel
  set line [format "route gcells %d above_90_pct %d full %d" $gcells $hot $full]
  puts $line
  set channel [open $summary a]
  puts $channel $line
  close $channel
}

estimate_parasitics -global_routing
report_corners route $summary

# REPAIR ON ROUTED WIRES
# Slew and capacitance are repaired with 20% to spare. In run 7 a 100-load net that met the 320 ps limit here
# reached 323 ps at SS and 360 ps at FF once extracted.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# As after the tree, setup repair is bounded to the worst tenth of the failing endpoints.
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -repair_tns 10 -max_iterations 200 -verbose
set before [llength [$block getInsts]]
# The kit's delay cells (HB1 to HB4) are freed for hold repair alone: an HB4 gives about three BUFx2 of
# delay at FF. They stay barred for every other repair, which would take them for weak buffers.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
set channel [open $summary a]
puts $channel "repair hold_buffers [expr {[llength [$block getInsts]] - $before}]"
close $channel
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
report_overflow repair $reports/congestion_repair.rpt $summary
global_connect
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_corners repair $summary
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT)
