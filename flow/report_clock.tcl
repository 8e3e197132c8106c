file delete $::env(REPORT)
source flow/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

# PARASITICS
# Extraction rewrites the wires, so this session never writes the database.
set spef $::env(SCRATCH)/clock.spef
file delete $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} { error "no SPEF written to $spef" }
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The report is written under another name and renamed once complete, so a failed session leaves none.
set report [open $::env(REPORT).part w]
proc emit {key value} {
  global report
  if {[string first " " $key] >= 0} { error "key with a space: $key" }
  puts $report "$key $value"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc sta_pin {iterm} {
  set name [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "no timing pin for $name" }
  return $pin
}

# Mean of the earliest and latest arrival of the clock's rising edge, in ps. Inverted pins have none.
proc arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock default]} { return "" }
  return [expr {1e12 * [dict get $times $clock default]}]
}

# REGISTER ARRIVALS
# Every register clock pin with its active edge, macros left out, as the SDC's port budgets count them.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set register_arrival [dict create]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set register_arrival [sta::sta_to_db_pin $pin] [list $clock [expr {1e12 * [dict get $corners default]}]]
  }
}

# TREE WALK
# Each clock is walked from its port. A tree cell is any cell on a clock net with an output net, clock gates
# included, and its level is the number of tree cells from the port up to and including it. A register sits
# at the level of the cell that drives it. Dummy loads of the tree have no output net and are counted apart.
# The group of a register is the nearest clock gate above it, or the port when there is none.
foreach clock {clk cfg_clk} {
  if {![dict exists $latencies $clock]} { error "no register arrivals for $clock" }
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} { error "no port $clock" }

  set cells [dict create]
  set sinks [dict create]
  set macros [dict create]
  set gates [dict create]
  set dummies 0
  set frontier [list [list [$port getNet] 0 port:$clock]]
  set seen [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net level group
    if {[dict exists $seen [$net getId]]} { error "clock net [$net getName] reached twice" }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict lappend macros $level $iterm
        continue
      }
      set gate [string match ICG* [$master getName]]
      if {!$gate && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set sinks $iterm [list $level $group]
        continue
      }
      if {[$master isSequential] && !$gate} { error "clock net [$net getName] reaches [plain [$inst getName]] on a data pin" }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        incr dummies
        continue
      }
      set below $group
      if {$gate} {
        if {[[$iterm getMTerm] getName] ne "CLK"} { error "clock net [$net getName] reaches [plain [$inst getName]] on a data pin" }
        set below gate:[plain [$inst getName]]
        set enable [[$inst findITerm ENA] getNet]
        dict set gates $below [expr {$enable eq "NULL" ? "unconnected" : [plain [$enable getName]]}]
      }
      dict lappend cells [expr {$level + 1}] $output
      lappend frontier [list [$output getNet] [expr {$level + 1}] $below]
    }
  }
  emit $clock/dummy_loads $dummies

  # LEVELS
  set previous 0.0
  set levels [lsort -integer [dict keys $cells]]
  foreach level $levels {
    set times {}
    foreach output [dict get $cells $level] {
      set time [arrival [sta_pin $output] $clock]
      if {$time eq ""} { error "no arrival at [plain [[$output getInst] getName]]" }
      lappend times $time
    }
    set level_mean [mean $times]
    emit $clock/level/$level/cells [llength $times]
    emit $clock/level/$level/mean_ps [format %.1f $level_mean]
    emit $clock/level/$level/step_ps [format %.1f [expr {$level_mean - $previous}]]
    set previous $level_mean
  }
  foreach level [lsort -integer [dict keys $macros]] {
    set times {}
    foreach iterm [dict get $macros $level] {
      set time [arrival [sta_pin $iterm] $clock]
      if {$time eq ""} { error "no arrival at [plain [[$iterm getInst] getName]]" }
      lappend times $time
    }
    emit $clock/level/$level/macros [llength $times]
    emit $clock/level/$level/macros_mean_ps [format %.1f [mean $times]]
  }

  # REGISTERS BY LEVEL
  # The walk and the timer must find the same registers.
  set by_level [dict create]
  set by_group [dict create]
  set all {}
  dict for {iterm place} $sinks {
    lassign $place level group
    if {![dict exists $register_arrival $iterm]} {
      error "[plain [[$iterm getInst] getName]] is in the tree of $clock but has no clock arrival"
    }
    lassign [dict get $register_arrival $iterm] owner time
    if {$owner ne $clock} { error "[plain [[$iterm getInst] getName]] is in the tree of $clock but clocked by $owner" }
    dict lappend by_level $level $time
    dict lappend by_group $group $time
    lappend all $time
  }
  if {[llength $all] != [dict size [dict get $latencies $clock]]} {
    error "$clock has [dict size [dict get $latencies $clock]] registers, the walk from its port found [llength $all]"
  }
  set clock_mean [mean $all]
  emit $clock/registers [llength $all]
  emit $clock/mean_ps [format %.1f $clock_mean]
  emit $clock/max_level [tcl::mathfunc::max {*}[dict keys $by_level]]
  foreach level [lsort -integer [dict keys $by_level]] {
    emit $clock/level/$level/registers [llength [dict get $by_level $level]]
    emit $clock/level/$level/registers_mean_ps [format %.1f [mean [dict get $by_level $level]]]
  }

  # GROUPS
  # A gate that the flow cloned is a group of its own. The clones share their enable net, by which the
  # groups are also merged.
  set worst 0.0
  set by_enable [dict create]
  set enable_gates [dict create]
  foreach group [lsort [dict keys $by_group]] {
    set times [dict get $by_group $group]
    set offset [expr {[mean $times] - $clock_mean}]
    if {abs($offset) > abs($worst)} { set worst $offset }
    emit $clock/group/$group/registers [llength $times]
    emit $clock/group/$group/mean_ps [format %.1f [mean $times]]
    emit $clock/group/$group/min_ps [format %.1f [tcl::mathfunc::min {*}$times]]
    emit $clock/group/$group/max_ps [format %.1f [tcl::mathfunc::max {*}$times]]
    emit $clock/group/$group/offset_ps [format %.1f $offset]
    set key [expr {[dict exists $gates $group] ? "enable:[dict get $gates $group]" : $group}]
    dict lappend by_enable $key {*}$times
    dict incr enable_gates $key [dict exists $gates $group]
  }
  emit $clock/groups [dict size $by_group]
  emit $clock/worst_group_distance_ps [format %.1f [expr {abs($worst)}]]
  foreach key [lsort [dict keys $by_enable]] {
    set times [dict get $by_enable $key]
    emit $clock/merged/$key/gates [dict get $enable_gates $key]
    emit $clock/merged/$key/registers [llength $times]
    emit $clock/merged/$key/mean_ps [format %.1f [mean $times]]
    emit $clock/merged/$key/min_ps [format %.1f [tcl::mathfunc::min {*}$times]]
    emit $clock/merged/$key/max_ps [format %.1f [tcl::mathfunc::max {*}$times]]
    emit $clock/merged/$key/offset_ps [format %.1f [expr {[mean $times] - $clock_mean}]]
  }
}

# ACCUMULATOR LOOP
# The worst setup path from a reduce_item register to a running_sum register of any column. The launch is
# the late arrival at the launching clock pin and the capture the early one at the capturing clock pin, as
# the path counts them.
set launchers [get_pins -quiet -hierarchical {u_pipeline.reduce_item*/CLK}]
set capturers [get_pins -quiet -hierarchical {g_column*.u_column.running_sum*/D}]
if {![llength $launchers] || ![llength $capturers]} { error "no reduce_item or running_sum registers" }
set path_end [lindex [find_timing_paths -from $launchers -to $capturers -path_delay max -group_path_count 1] 0]
if {$path_end eq ""} { error "no path from reduce_item to running_sum" }
set launch_pin ""
foreach pin [[$path_end path] pins] {
  if {[lsearch -exact $launchers $pin] >= 0} { set launch_pin $pin }
}
if {$launch_pin eq ""} { error "the worst loop path starts at no reduce_item clock pin" }
set late [::clock_arrival::edges [lindex [$launch_pin vertices] 0] rise max]
if {![dict exists $late {clk default rise}]} { error "no late clock arrival at [get_full_name $launch_pin]" }
set launch [expr {1e12 * [dict get $late {clk default rise}]}]
set capture [expr {1e12 * [$path_end target_clk_delay]}]
puts "loop from [get_full_name $launch_pin] to [get_full_name [$path_end pin]]"
emit loop/launch_ps [format %.1f $launch]
emit loop/capture_ps [format %.1f $capture]
emit loop/skew_ps [format %.1f [expr {$launch - $capture}]]
emit loop/slack_ps [format %.1f [expr {1e12 * [$path_end slack]}]]
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
