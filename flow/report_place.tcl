source flow/libraries.tcl
read_db $::env(INPUT)
read_sdc constraints/tmu_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports $::env(REPORTS)
file mkdir $reports

# TIMING AT THE SLOW CORNER
# Read in the functional mode as sign-off reads it, with scan_en held low.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 1 -format end > $reports/setup_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set summary [open $reports/summary.txt w]
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "failing_endpoints [sta::endpoint_violation_count max]"

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}]; incr count }
}
puts $summary "core_um [format {%.2f x %.2f} [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]"
puts $summary "cells $count"
puts $summary "cell_area_um2 [format %.1f $cells]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cells + $macros) / $core_area}]]"

# CONGESTION
global_route -verbose -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion.rpt
close $summary
write_db $::env(OUTPUT)
