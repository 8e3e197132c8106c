# SCAN CHAINS BY CLOCK LEAF
# Sourced by the clock tree stage once the groups are balanced. A scan hop between two leaf buffers sees their
# skew as a hold miss at FF, while the flops of one leaf share their clock edge. Each chain keeps its flops,
# its ports and its first and last flop, and takes its flops leaf by leaf: the leaves in the order in which
# the stitched chain first reaches them, and the flops of a leaf from nearest to nearest. The last flop stays
# last because the stitcher chose it to be no synchronizer first stage.

namespace eval scan_reorder {

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
  }

  # The scan inputs that a net reaches through buffers, each with the buffers on its way.
  proc scan_loads {net} {
    set found {}
    set frontier [list [list $net {}]]
    while {[llength $frontier]} {
      set frontier [lassign $frontier item]
      lassign $item current cells
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list $iterm $cells]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} { lappend frontier [list $output [concat $cells [list $inst]]] }
        }
      }
    }
    return $found
  }

  # Flops of one chain from scan_in to scan_out, with the cells on each hop.
  proc chain {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set hops {}
    while 1 {
      set found [scan_loads $net]
      if {[llength $found] == 0} break
      if {[llength $found] > 1} { error "scan chain $index forks after [llength $flops] flops" }
      lassign [lindex $found 0] iterm cells
      set inst [$iterm getInst]
      if {$inst in $flops} { error "scan chain $index loops at [$inst getName]" }
      lappend flops $inst
      lappend hops $cells
      set net [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set reached 0
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      if {$current eq [$port getNet]} { set reached 1 }
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend nets [[[$iterm getInst] getFirstOutput] getNet]
        }
      }
    }
    if {!$reached || [llength $flops] == 0} { error "scan chain $index does not run from scan_in to scan_out" }
    return [list $flops $hops]
  }

  proc leaf_of {inst} {
    return [driver_of [[$inst findITerm CLK] getNet]]
  }

  proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
      }
      set driver [driver_of $net]
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    error "[$inst getName] is not clocked from a clock port"
  }

  proc leaf_changes {flops} {
    set changes 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[leaf_of [lindex $flops $i]] ne [leaf_of [lindex $flops $i-1]]} { incr changes }
    }
    return $changes
  }

  proc path_um {flops} {
    set length 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      lassign [[lindex $flops $i] getLocation] x y
      lassign [[lindex $flops $i-1] getLocation] px py
      incr length [expr {abs($x - $px) + abs($y - $py)}]
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  # Nearest-neighbour path through a set of flops, from a point.
  proc nearest_path {members x y} {
    set order {}
    while {[llength $members]} {
      set best 0
      set distance -1
      set index 0
      foreach inst $members {
        lassign [$inst getLocation] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < 0 || $d < $distance} {
          set best $index
          set distance $d
        }
        incr index
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $inst
      lassign [$inst getLocation] x y
    }
    return $order
  }

  # The new order of one chain: its first flop, the leaves in the order in which the old chain first reaches
  # them, and its last flop. The first flop's leaf follows it and the last flop's leaf leads to it.
  proc leaf_order {flops} {
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set members {}
    set position {}
    set index 0
    foreach inst $flops {
      if {$inst ne $first && $inst ne $last} {
        set leaf [leaf_of $inst]
        dict lappend members $leaf $inst
        if {![dict exists $position $leaf]} { dict set position $leaf $index }
      }
      incr index
    }
    set ranked {}
    dict for {leaf rank} $position {
      if {$leaf eq [leaf_of $first]} {
        set rank -1
      } elseif {$leaf eq [leaf_of $last]} {
        set rank [llength $flops]
      }
      lappend ranked [list $rank $leaf]
    }
    set order [list $first]
    foreach item [lsort -real -index 0 $ranked] {
      lassign [[lindex $order end] getLocation] x y
      lappend order {*}[nearest_path [dict get $members [lindex $item 1]] $x $y]
    }
    if {$last ne $first} { lappend order $last }
    return $order
  }

  # Restitches every chain in place and writes the chain list. Returns the report lines.
  proc run {chain_list} {
    set block [ord::get_db_block]
    set old {}
    set spare {}
    for {set index 0} {$index < 16} {incr index} {
      lassign [chain $block $index] flops hops
      dict set old $index $flops
      set order [leaf_order $flops]

      # The first flop keeps its scan input net, and the last flop its way to scan_out. Every other scan
      # input is taken off its net and joined to the output of its new predecessor.
      foreach inst [lrange $flops 1 end] cells [lrange $hops 1 end] {
        [$inst findITerm SI] disconnect
        lappend spare {*}$cells
      }
      set previous [lindex $order 0]
      foreach inst [lrange $order 1 end] {
        [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
        set previous $inst
      }
    }

    # BUFFERS LEFT WITHOUT LOADS
    # Removed with remove_buffers: a buffer deleted in odb stays in the resizer's list of drivers, and
    # repair_design then fails on it (ORD-2018). The resizer needs the parasitics of the new nets first.
    estimate_parasitics -placement
    set removed 0
    foreach cell [lreverse $spare] {
      set net [[$cell getFirstOutput] getNet]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
      remove_buffers [get_cells [$cell getName]]
      incr removed
    }

    # CHECK AND CHAIN LIST
    set lines {}
    set before_total 0
    set after_total 0
    set before_um 0.0
    set after_um 0.0
    set report [open $chain_list w]
    dict for {index flops} $old {
      lassign [chain $block $index] check
      if {[lsort $check] ne [lsort $flops] || [lindex $check end] ne [lindex $flops end]} {
        error "scan chain $index lost its flops in the new order"
      }
      set before [leaf_changes $flops]
      set after [leaf_changes $check]
      incr before_total $before
      incr after_total $after
      set before_um [expr {$before_um + [path_um $flops]}]
      set after_um [expr {$after_um + [path_um $check]}]
      lappend lines [format "scan chain %d flops %d leaf_changes %d was %d length_um %.0f was %.0f" $index \
        [llength $check] $after $before [path_um $check] [path_um $flops]]
      puts $report [format "%2d %-7s %4d %s %s" $index [clock_of [lindex $check 0]] [llength $check] \
        [[lindex $check 0] getName] [[lindex $check end] getName]]
    }
    close $report
    lappend lines [format "scan leaf_changes %d was %d length_um %.0f was %.0f buffers_removed %d" \
      $after_total $before_total $after_um $before_um $removed]
    foreach line $lines { puts $line }
    return $lines
  }
}
