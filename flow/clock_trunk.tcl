# CLOCK TRUNK AND GATES BY REGION
# Sourced by the clock tree stage once the bank clock pins are off the tree. The core is cut into regions on a
# grid of four columns by two rows. Each clock gate of clk is cloned so that every region in which it has
# enough registers gets a gate of its own, at the centre of those registers, and the ungated registers of a
# region get a head buffer at their centre. The trunk runs from two root buffers at the clk pin, in the middle
# of the north edge, one for each half, to two buffers at the centre of the half, one for each row of regions,
# and on to a tap at the centre of the gates and heads of each region, which drives them. Gates and heads
# drive leaf buffers, or their registers directly.

namespace eval clock_trunk {
  variable columns 4
  variable rows 2
  variable smallest_group 24            ;# registers that a clone must serve
  variable largest_group 80             ;# registers on one clone, four leaves
  variable trunk_master BUFx24_ASAP7_75t_SL
  variable tap_master BUFx24_ASAP7_75t_SL
  variable gate_master ICGx5_ASAP7_75t_L
  variable head_master BUFx16f_ASAP7_75t_L
  # Leaves are LVT: at TT a BUFx12's internal power is 20% below SLVT's, and the leaves and trunk drew 2.5 mW of
  # run 18's 102.47 mW, 0.5 mW over the power goal. The trunk and taps, 16 cells, stay SLVT.
  variable leaf_master BUFx12_ASAP7_75t_L
  variable leaf_size 20                 ;# registers on one leaf buffer, or on a gate without leaves
  variable leaves 0

  # The load port's input flops take their data straight from the pins, whose minimum delay counts from the
  # mean arrival. Their gates get a tap of their own in each half, beside them on the half buffer's net, so
  # that these flops are clocked early and the inputs need fewer hold cells. The balance keeps them early by
  # up to 14 ps.
  variable early_gates {u_load_port.u_input_gate.u_icg*}
  variable gates_cloned 0
  variable clones 0
  variable heads 0

  proc region_of {x y} {
    variable columns
    variable rows
    set core [[ord::get_db_block] getCoreArea]
    set column [expr {int(($x - [$core xMin]) * $columns / double([$core dx]))}]
    set row [expr {int(($y - [$core yMin]) * $rows / double([$core dy]))}]
    set column [expr {max(0, min($columns - 1, $column))}]
    set row [expr {max(0, min($rows - 1, $row))}]
    return [list $column $row]
  }

  proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set count [llength $insts]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
  }

  proc place {inst location} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }

  proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
  }

  proc buffer {name master input location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [new_net ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    place $inst $location
    return $inst
  }

  # Register clock pins of a net, by region: {column row} -> list of iterms.
  proc by_region {iterms} {
    set found {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend found [region_of $x $y] $iterm
    }
    return $found
  }

  # Folds every part with fewer than smallest_group pins into the nearest larger part.
  proc merge_small {parts} {
    variable smallest_group
    while {[dict size $parts] > 1} {
      set smallest ""
      dict for {key pins} $parts {
        if {[llength $pins] < $smallest_group && ($smallest eq "" || [llength $pins] < [llength [dict get $parts $smallest]])} {
          set smallest $key
        }
      }
      if {$smallest eq ""} break
      lassign $smallest column row
      set nearest ""
      set distance 0
      dict for {key pins} $parts {
        if {$key eq $smallest} continue
        lassign $key other_column other_row
        set d [expr {abs($column - $other_column) + abs($row - $other_row)}]
        if {$nearest eq "" || $d < $distance} {
          set nearest $key
          set distance $d
        }
      }
      dict set parts $nearest [concat [dict get $parts $nearest] [dict get $parts $smallest]]
      dict unset parts $smallest
    }
    return $parts
  }

  # Splits every part with more than largest_group pins, so that no gate or head drives more than four
  # leaves and the gates' own delays stay close.
  proc split_large {parts} {
    variable largest_group
    set found {}
    dict for {key pins} $parts {
      set index 0
      foreach part [bisect $pins $largest_group] {
        dict set found [concat $key $index] $part
        incr index
      }
    }
    return $found
  }

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
  }

  proc insts_of {iterms} {
    set found {}
    foreach iterm $iterms { lappend found [$iterm getInst] }
    return $found
  }

  # Splits pins in two along the longer side of their box until each part has at most limit pins.
  proc bisect {pins limit} {
    if {[llength $pins] <= $limit} { return [list $pins] }
    set points {}
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      lappend points [list $x $y $pin]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $middle-1] $limit] [bisect [lrange $sorted $middle end] $limit]]
  }

  # Leaf buffers below a gate or head: none for a small group, else one at the centre of each part.
  proc add_leaves {net} {
    variable leaf_size
    variable leaf_master
    variable leaves
    set pins [loads $net]
    if {[llength $pins] <= $leaf_size} return
    set index 0
    foreach part [bisect $pins $leaf_size] {
      set leaf [buffer [$net getName]_leaf_$index $leaf_master $net [centre_of [insts_of $part]]]
      set leaf_net [[$leaf findITerm Y] getNet]
      foreach pin $part {
        $pin disconnect
        $pin connect $leaf_net
      }
      incr leaves
      incr index
    }
  }

  # Builds the gates, heads and trunk of the clock whose port net is given. Returns the nets below the gates
  # and heads, for the tree builder.
  proc build {root_net} {
    variable trunk_master
    variable early_gates
    variable tap_master
    variable gate_master
    variable head_master
    variable gates_cloned
    variable clones
    variable heads
    set block [ord::get_db_block]

    # GATES BY REGION
    # The largest part keeps the original gate, and each other part gets a clone with the same clock, enable
    # and test enable. Clones are like gates of one enable, which equivalence takes as the same gate.
    set region_sinks {}
    set half_sinks {}
    set below {}
    set ungated {}
    foreach iterm [loads $root_net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match ICG* [$master getName]]} {
        lappend ungated $iterm
        continue
      }
      set master [[ord::get_db] findMaster $gate_master]
      $inst swapMaster $master
      set output [[$inst findITerm GCLK] getNet]
      set parts [split_large [merge_small [by_region [loads $output]]]]
      set sizes {}
      dict for {key pins} $parts { lappend sizes [list [llength $pins] $key] }
      set index 0
      foreach item [lsort -integer -decreasing -index 0 $sizes] {
        set key [lindex $item 1]
        set pins [dict get $parts $key]
        if {$index == 0} {
          set gate $inst
          set gate_net $output
        } else {
          set gate [odb::dbInst_create $block $master [$inst getName]_$index]
          set gate_net [new_net [$output getName]_$index]
          foreach pin {CLK ENA SE} {
            [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
          }
          [$gate findITerm GCLK] connect $gate_net
          foreach pin $pins {
            $pin disconnect
            $pin connect $gate_net
          }
          incr clones
        }
        place $gate [centre_of [insts_of $pins]]
        lassign [$gate getLocation] x y
        set early 0
        foreach pattern $early_gates {
          if {[string match $pattern [$gate getName]]} { set early 1 }
        }
        if {$early} {
          dict lappend half_sinks [expr {[lindex [region_of $x $y] 0] / 2}] [$gate findITerm CLK]
        } else {
          dict lappend region_sinks [region_of $x $y] [$gate findITerm CLK]
        }
        lappend below $gate_net
        incr index
      }
      if {$index > 1} { incr gates_cloned }
    }

    # HEADS OF THE UNGATED REGISTERS
    dict for {key pins} [split_large [merge_small [by_region $ungated]]] {
      set head [buffer clkhead_[join $key _] $head_master $root_net [centre_of [insts_of $pins]]]
      set head_net [[$head findITerm Y] getNet]
      foreach pin $pins {
        $pin disconnect
        $pin connect $head_net
      }
      lassign [$head getLocation] x y
      dict lappend region_sinks [region_of $x $y] [$head findITerm A]
      lappend below $head_net
      incr heads
    }

    # TRUNK
    # Both halves' buffers are the same wire length from the root, and each half's four taps the same length
    # from their half's buffer.
    set pin [lindex [$root_net getBTerms] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set root_x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set root_y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
    set centre_y [expr {round([$core yMin] + [$core dy] / 2.0)}]
    foreach half {0 1} {
      set root [buffer clktrunk_root_$half $trunk_master $root_net [list $root_x $root_y]]
      set x [expr {round([$core xMin] + (2 * $half + 1) * [$core dx] / 4.0)}]
      foreach row {0 1} {
        set half_buffer [buffer clktrunk_half_${half}_$row $trunk_master [[$root findITerm Y] getNet] \
          [list $x $centre_y]]
        if {$row == 0 && [dict exists $half_sinks $half]} {
          set sinks [dict get $half_sinks $half]
          set input_tap [buffer clktrunk_input_$half $tap_master [[$half_buffer findITerm Y] getNet] \
            [centre_of [insts_of $sinks]]]
          foreach sink $sinks {
            $sink disconnect
            $sink connect [[$input_tap findITerm Y] getNet]
          }
        }
        foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
          if {![dict exists $region_sinks [list $column $row]]} continue
          set sinks [dict get $region_sinks [list $column $row]]
          set tap [buffer clktrunk_tap_${column}_${row} $tap_master [[$half_buffer findITerm Y] getNet] \
            [centre_of [insts_of $sinks]]]
          set tap_net [[$tap findITerm Y] getNet]
          foreach sink $sinks {
            $sink disconnect
            $sink connect $tap_net
          }
        }
      }
    }

    # Trunk wires are routed at three times the width on M6 and M7 and twice the spacing, which cuts their
    # resistance per micron there to a third. M4 and M5 keep their width: wider wires there break the kit's
    # rectangles-only rule where they bend (39 markers that the router could not clear in run 16). The placement
    # estimate still counts every clock wire at M5's, so the tree reads later there than once extracted.
    create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M4:M7 *2}
    foreach inst [$block getInsts] {
      if {[string match clktrunk_* [$inst getName]]} {
        assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
      }
    }

    # LEAVES
    foreach net $below { add_leaves $net }
    return $below
  }
}
