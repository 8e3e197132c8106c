# CLOCK BALANCE
# Sourced by the clock tree stage once the tree is built, the bank clock pins are hung on it and the clocks are
# propagated. Gates and heads stand at different distances from their tap and drive different numbers of
# leaves, so the groups of registers behind them reach their clock pins up to about 40 ps apart. Here each
# group is moved toward the mean arrival of all registers of the clock at the slow corner.
#
# A group is the set of registers behind one clock gate, or the registers behind no gate. A group's heads are
# the drivers (tree buffers or its clock gate) whose output nets feed that group alone, while their input net
# also feeds other groups. Each round moves every head of a group whose mean arrival is off the target by more
# than the tolerance by one step:
#   - too late, where pulling is allowed: a head buffer with one or two loads is bypassed (its loads go to its
#     input net and it is removed); a head clock gate, or a buffer that drives a cluster, is moved up to the
#     input net of the buffer that drives it;
#   - too early: a buffer is put in front of the head.
# A group that has been given a buffer is not pulled earlier again, and no group is pulled twice. The rounds
# end when no group can be moved, or after the last round. The registers behind each head buffer of the
# ungated registers form a group of their own.

namespace eval clock_balance {
  variable delay_master BUFx4_ASAP7_75t_L
  variable inserted 0
  variable bypassed 0
  variable moved 0

  proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
  }

  # The input iterm of a tree cell that carries the clock.
  proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getMTerm] getName]
      if {$name eq "CLK" || $name eq "A"} { return $iterm }
    }
    error "no clock input on [$inst getName]"
  }

  # {register iterm} -> slow-corner arrival in ps, for the registers of one clock.
  proc arrivals {clock} {
    set found {}
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies $clock]} { error "no register arrivals for $clock" }
    dict for {pin corners} [dict get $latencies $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      dict set found $iterm [expr {[dict get $corners slow] * 1e12}]
    }
    return $found
  }

  # Walks from each register up the tree. Returns a dict with, for each net of the tree, the groups below it
  # and the register arrivals below it, and for each register its group.
  proc tree {arrivals} {
    set groups {}
    set times {}
    dict for {iterm arrival} $arrivals {
      set path {}
      set group root
      set net [$iterm getNet]
      while {$net ne "NULL" && $net ne ""} {
        lappend path $net
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![is_tree_cell $inst]} break
        if {$group eq "root" && [string match ICG* [[$inst getMaster] getName]]} { set group [$inst getName] }
        if {$group eq "root" && [string match clkhead_* [$inst getName]]} { set group [$inst getName] }
        set net [[clock_input $inst] getNet]
      }
      foreach net $path {
        dict set groups $net $group 1
        dict lappend times $net $arrival
      }
      dict lappend times group:$group $arrival
    }
    return [list $groups $times]
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # Heads: tree cells whose output net feeds one group and whose input net feeds more than that group.
  proc heads {groups} {
    set found {}
    dict for {net members} $groups {
      if {[dict size $members] != 1} continue
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {![is_tree_cell $inst]} continue
      set above [[clock_input $inst] getNet]
      if {$above eq "NULL"} continue
      if {[dict exists $groups $above] && [dict size [dict get $groups $above]] == 1} continue
      dict lappend found [lindex [dict keys $members] 0] $inst
    }
    return $found
  }

  proc insert_before {inst {master ""}} {
    variable delay_master
    if {$master eq ""} { set master $delay_master }
    variable inserted
    set block [ord::get_db_block]
    set input [clock_input $inst]
    set net [$input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbal_buf_$inserted]
    set output [odb::dbNet_create $block clkbal_net_$inserted]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr inserted
  }

  # Returns 1 when the head was moved earlier.
  proc pull_earlier {inst} {
    variable bypassed
    variable moved
    set input [clock_input $inst]
    set above [$input getNet]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set driver [driver_of $above]
      if {$driver eq "" || ![is_tree_cell [$driver getInst]]} { return 0 }
      set higher [[clock_input [$driver getInst]] getNet]
      $input disconnect
      $input connect $higher
      incr moved
      return 1
    }
    set output [$inst getFirstOutput]
    set below [$output getNet]
    set loads {}
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] > 2} {
      # A buffer that drives a cluster keeps it, and its input moves up one level.
      set driver [driver_of $above]
      if {$driver eq "" || ![is_tree_cell [$driver getInst]]} { return 0 }
      $input disconnect
      $input connect [[clock_input [$driver getInst]] getNet]
      incr moved
      return 1
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $above
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    incr bypassed
    return 1
  }

  # A late group that may not be pulled gets its leaf buffers one size up, a step of a few picoseconds.
  variable leaf_sizes {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  variable upsized 0

  proc speed_up {head} {
    variable leaf_sizes
    variable upsized
    set changed 0
    set nets [list [[$head getFirstOutput] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $leaf_sizes $master]
        if {$index < 0} continue
        lappend nets [[$inst getFirstOutput] getNet]
        if {$index == [llength $leaf_sizes] - 1} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes $index+1]]
        incr upsized
        set changed 1
      }
    }
    return $changed
  }

  # Moves the groups of one clock toward the mean arrival of its registers. Returns the report lines.
  # An early group gets a small buffer for a deficit of up to small_step_ps and the delay buffer for more. A
  # late group is pulled once at most, and never with pull 0.
  variable small_master BUFx2_ASAP7_75t_L
  variable small_step_ps 22

  # The load port's input flops take their data straight from the pins, whose minimum delay counts from the
  # mean arrival, so their groups may stay early by up to early_limit_ps to save hold cells on the inputs.
  variable early_groups {u_load_port.u_input_gate.u_icg*}
  variable early_limit_ps 14

  proc run {clock tolerance rounds {pull 1}} {
    variable small_master
    variable small_step_ps
    variable early_groups
    variable early_limit_ps
    variable inserted
    variable bypassed
    variable moved
    set lines {}
    set target ""
    set pushed {}
    set pulled {}
    for {set round 0} {$round <= $rounds} {incr round} {
      estimate_parasitics -placement
      lassign [tree [arrivals $clock]] groups times
      set all {}
      dict for {key values} $times {
        if {[string match group:* $key]} { lappend all {*}$values }
      }
      set target [mean $all]
      set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
      set worst 0.0
      set changes 0
      dict for {group members} [heads $groups] {
        set offset [expr {[mean [dict get $times group:$group]] - $target}]
        if {abs($offset) > abs($worst)} { set worst $offset }
        if {$round == $rounds || abs($offset) <= $tolerance} continue
        # A group that has been given a buffer is not pulled earlier again, so the rounds cannot swing it
        # back and forth: pulls are coarse (a level of the tree), buffers fine.
        if {$offset > 0 && !$pull && ![dict exists $pushed $group]} {
          foreach inst $members { incr changes [speed_up $inst] }
          continue
        }
        if {$offset > 0 && ([dict exists $pushed $group] || [dict exists $pulled $group] || !$pull)} continue
        set early 0
        foreach pattern $early_groups {
          if {[string match $pattern $group]} { set early 1 }
        }
        if {$early && $offset < 0 && $offset >= -$early_limit_ps} continue
        if {$offset > 0} { dict set pulled $group 1 }
        if {$offset < 0} { dict set pushed $group 1 }
        foreach inst $members {
          if {$offset > 0} {
            incr changes [pull_earlier $inst]
          } elseif {-$offset <= $small_step_ps} {
            insert_before $inst $small_master
            incr changes
          } else {
            insert_before $inst
            incr changes
          }
        }
      }
      set line [format "balance %s round %d target_ps %.1f mean_ps %.1f spread_ps %.1f worst_group_offset_ps %.1f changes %d" \
        $clock $round $target [mean $all] $spread $worst $changes]
      puts $line
      lappend lines $line
      if {$changes == 0} break
    }
    variable upsized
    lappend lines "balance $clock inserted $inserted bypassed $bypassed moved $moved leaves_upsized $upsized"
    return $lines
  }

  # Mean slow-corner arrival of each group, for the log.
  proc report_groups {clock} {
    lassign [tree [arrivals $clock]] groups times
    dict for {key values} $times {
      if {![string match group:* $key]} continue
      puts [format "group %-50s registers %4d mean_ps %.1f min_ps %.1f max_ps %.1f" [string range $key 6 end] \
        [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}
