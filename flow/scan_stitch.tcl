source flow/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

# Follows a net back through buffers, inverters and clock gates to its source: "port NAME", "cell INSTANCE"
# for any other driver, or "" for none.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return ""
}

# FLOPS BY CLOCK
set flops {clk {} cfg_clk {}}
set domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  # Spare flops have their clock and scan pins tied and stay off the chains.
  if {[string match spare_* [$inst getName]]} continue
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port" || $clock ni {clk cfg_clk}} { error "[$inst getName] is not clocked from a clock port" }
  dict lappend flops $clock $inst
  dict set domain [$inst getName] $clock
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes from a reset pin or from a flop of the other clock is a first stage. It must not end
# a chain, where its output would reach scan_out as well as its second stage.
set first_stages {}
foreach {clock members} $flops {
  foreach inst $members {
    lassign [source_of [[$inst findITerm D] getNet]] kind origin
    if {$kind eq "port" && $origin in {rst_n cfg_rst_n}} {
      dict set first_stages [$inst getName] 1
    } elseif {$kind eq "cell" && [dict exists $domain [$origin getName]] && [dict get $domain [$origin getName]] ne $clock} {
      dict set first_stages [$inst getName] 1
    }
  }
}

# Orders a group of flops as a loop that leaves and returns to the west edge: the lower half of the band
# eastwards, the upper half westwards.
proc serpentine {members} {
  set by_y {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend by_y [list $y $x $inst]
  }
  set by_y [lsort -integer -index 0 $by_y]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  set order {}
  foreach item [concat $lower $upper] { lappend order [lindex $item 2] }
  return $order
}

# CHAINS
# Chains 0 to 14 split the clk flops into equal counts, and chain 15 holds the cfg_clk flops.
set chains {}
set core_flops {}
foreach inst [dict get $flops clk] {
  lappend core_flops [list [lindex [$inst getLocation] 1] $inst]
}

# CLOCK-GATE GROUPS
# A scan hop between the branches of two clock gates sees their skew as a hold miss, and in the first tree
# these hops took most of the hold buffers. So the clk flops are taken gate by gate, each gate's flops from
# south to north and the gates in order of their mean height, and a chain leaves one gate only for the next.
set members_of {}
foreach item $core_flops {
  set inst [lindex $item 1]
  dict lappend members_of [[[$inst findITerm CLK] getNet] getName] $item
}
set groups {}
dict for {clock_net members} $members_of {
  set height 0
  foreach item $members { incr height [lindex $item 0] }
  lappend groups [list [expr {$height / [llength $members]}] $clock_net]
}
set ordered {}
foreach group [lsort -integer -index 0 $groups] {
  set clock_net [lindex $group 1]
  foreach item [lsort -integer -index 0 [dict get $members_of $clock_net]] {
    lappend ordered [list $clock_net [lindex $item 1]]
  }
}
puts "clk flops in [llength $groups] clock-gate groups"

set total [llength $ordered]
for {set chain 0} {$chain < 15} {incr chain} {
  set order {}
  set segment {}
  set segment_net ""
  foreach item [lrange $ordered [expr {$chain * $total / 15}] [expr {($chain + 1) * $total / 15 - 1}]] {
    lassign $item clock_net inst
    if {$clock_net ne $segment_net && [llength $segment] > 0} {
      set order [concat $order [serpentine $segment]]
      set segment {}
    }
    set segment_net $clock_net
    lappend segment $inst
  }
  lappend chains [concat $order [serpentine $segment]]
}
lappend chains [serpentine [dict get $flops cfg_clk]]

set tie_nets {}
set report [open $::env(CHAINS) w]
for {set chain 0} {$chain < 16} {incr chain} {
  set order [lindex $chains $chain]
  if {[llength $order] == 0} { error "scan chain $chain has no flops" }

  # Move a first stage away from the end of the chain.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [dict exists $first_stages [[lindex $order $last] getName]]} { incr last -1 }
  if {$last == 0} { error "scan chain $chain holds only synchronizer first stages" }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # STITCH
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  if {$tie ne "NULL"} {
    $port disconnect
    dict set tie_nets [$tie getName] $tie
  }
  $port connect $net
  puts $report [format "%2d %-7s %4d %s %s" $chain [dict get $domain [[lindex $order 0] getName]] \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# The RTL tied scan_out low. Remove those tie cells once nothing else uses them.
dict for {name net} $tie_nets {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads > 0} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

write_db $::env(OUTPUT)
