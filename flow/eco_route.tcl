source flow/libraries.tcl

source flow/eco_wires.tcl

# A net's name as the database holds it, with its brackets escaped, from a name that a report may print
# either way.
proc net_named {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  error "no net named $name"
}

proc peak_memory_mb {} {
  set channel [open /proc/self/status]
  regexp -line {^VmHWM:\s+(\d+)} [read $channel] -> kb
  close $channel
  return [expr {$kb / 1024}]
}

# SCRATCH SESSION
# The stage runs this file again as a child process on a DEF of its database. Every net outside the batch
# becomes special there, and a held net's segments, vias and patches become its special wires, so the router
# keeps them as fixed shapes and routes only the batch. A router pass visits the whole die, and with the
# whole block loaded its first pass outgrew 12 GB and pin access took 5 to 13 minutes. The session therefore
# keeps only the cells, held shapes and grid shapes near the guides of its batch. A new shape within a
# micron of the cut could have missed a removed neighbour, so those are counted.
# Held nets stay special because the router could not work next to kept regular wires. Tried on run 12's
# patched database with the held nets near a batch kept whole and regular (with or without their guides,
# or only those within 0.3 um of the batch's earlier wires, less the nets that a check before routing
# named), the router's first pass left 730 to 786 markers against 340 in this mode, and took 4.5 to 8.5
# minutes against 1.6. A check of the kept wires alone, before routing, found 244 to 592 markers of the
# router's own rules (line-end keep-out mostly) on wires that sign-off's DRC passes.
if {[info exists ::env(ECO_ROUTE_SCRATCH)] && $::env(ECO_ROUTE_STEP) ne "check"} {
  set scratch $::env(ECO_ROUTE_SCRATCH)
  set start [clock seconds]
  read_def $scratch/eco_route.def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set micron [$block getDefUnits]
  set channel [open $scratch/route_nets.txt]
  set route [dict create]
  foreach name [read $channel] {
    set net [net_named $block $name]
    dict set route [$net getName] $net
  }
  close $channel

  # The global router takes its clock nets from the timer.
  read_sdc $::env(SDC)

  # HELD NETS
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $route [$net getName]]} {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      continue
    }
    $net setSpecial
    if {[$net getWire] ne "NULL"} { lappend held $net }
  }

  # GLOBAL ROUTE
  # Layers and reductions as in the global route stage. Its pin_access is left out, since the detailed
  # router finds the access points again.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.10
  global_route -congestion_iterations 50 -allow_congestion -verbose

  # AREA KEPT
  # Squares of one micron within 3 um of a guide.
  proc net_area {net} {
    global micron
    set margin 3
    set squares [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $micron - $margin}]} {$x <= [$box xMax] / $micron + $margin} {incr x} {
        for {set y [expr {[$box yMin] / $micron - $margin}]} {$y <= [$box yMax] / $micron + $margin} {incr y} {
          dict set squares "$x $y" 1
        }
      }
    }
    return [dict keys $squares]
  }

  # BATCHES
  # Nets are taken in strips 20 um wide, up one strip and down the next, and a batch closes before its
  # area would pass the limit. A net larger than the limit makes a batch of its own.
  if {$::env(ECO_ROUTE_STEP) eq "plan"} {
    set area_limit 6000
    set order {}
    dict for {name net} $route {
      set squares [net_area $net]
      set xs [lsort -integer [lmap square $squares {lindex $square 0}]]
      set ys [lsort -integer [lmap square $squares {lindex $square 1}]]
      set strip [expr {([lindex $xs 0] + [lindex $xs end]) / 40}]
      set height [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
      if {$strip % 2} { set height [expr {-$height}] }
      lappend order [list $strip $height $name $squares]
    }
    set channel [open $scratch/batches.txt w]
    set batch {}
    set area [dict create]
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
      lassign $item strip height name squares
      set grown [dict size $area]
      foreach square $squares {
        if {![dict exists $area $square]} { incr grown }
      }
      if {$grown > $area_limit && [llength $batch] > 0} {
        puts $channel $batch
        set batch {}
        set area [dict create]
      }
      lappend batch $name
      foreach square $squares { dict set area $square 1 }
    }
    puts $channel $batch
    close $channel
    exit
  }

  set kept [dict create]
  dict for {name net} $route {
    foreach square [net_area $net] { dict set kept $square 1 }
  }

  proc shape_box {shape} {
    global tech block
    lassign $shape layer x1 y1 x2 y2
    if {$layer ne "via"} { return [list $x1 $y1 $x2 $y2] }
    set via [$tech findVia $x1]
    if {$via eq "NULL"} { set via [$block findVia $x1] }
    set box [$via getBBox]
    return [list [expr {$y1 + [$box xMin]}] [expr {$x2 + [$box yMin]}] [expr {$y1 + [$box xMax]}] [expr {$x2 + [$box yMax]}]]
  }

  # Squares of the area that a box touches, and how many of its squares lie outside.
  proc outside_squares {x1 y1 x2 y2} {
    global kept micron
    set outside 0
    for {set x [expr {$x1 / $micron}]} {$x <= $x2 / $micron} {incr x} {
      for {set y [expr {$y1 / $micron}]} {$y <= $y2 / $micron} {incr y} {
        if {![dict exists $kept "$x $y"]} { incr outside }
      }
    }
    return $outside
  }

  proc touches_area {x1 y1 x2 y2} {
    set squares [expr {($x2 / $::micron - $x1 / $::micron + 1) * ($y2 / $::micron - $y1 / $::micron + 1)}]
    return [expr {[outside_squares $x1 $y1 $x2 $y2] < $squares}]
  }

  # HELD SHAPES AS SPECIAL WIRES
  # A held net with shapes in the area keeps a copy of its wire as its global wire, for the check session.
  set held_shapes 0
  set touching {}
  foreach net $held {
    set wire [$net getWire]
    set special NULL
    foreach shape [wire_shapes $wire] {
      if {![touches_area {*}[shape_box $shape]]} continue
      if {$special eq "NULL"} { set special [odb::dbSWire_create $net ROUTED] }
      lassign $shape layer x1 y1 x2 y2
      if {$layer eq "via"} {
        set via [$tech findVia $x1]
        if {$via eq "NULL"} { set via [$block findVia $x1] }
        odb::dbSBox_create $special $via $y1 $x2 NONE
      } else {
        odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
      incr held_shapes
    }
    if {$special ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
      lappend touching $net
    }
    odb::dbWire_destroy $wire
  }

  # CELLS AND GRID OUTSIDE THE AREA
  # Grid shapes on M8 and M9, and the vias between them, lie above every signal layer and go too.
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[touches_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr cells
    } else {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer in {M8 M9} || ![touches_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }

  # DETAILED ROUTE
  set_thread_count $::env(THREADS)
  detailed_route -output_drc $scratch/drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITER)

  # WIRES OF THE ROUTED NETS
  # Each net is written as its shapes and as the encoder calls that rebuild its wire.
  set near_cut 0
  set channel [open $scratch/routed_wires.txt w]
  dict for {name net} $route {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set calls {}
    set offsets [patch_offsets $wire]
    $decoder begin $wire
    while {[set kind [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
      switch $kind {
        PATH { lappend calls [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
        RULE {
          set rule [$decoder getRule]
          lset calls end [linsert [lindex $calls end] end [[$rule getNonDefaultRule] getName]]
        }
        POINT { lappend calls [list point {*}[$decoder getPoint]] }
        POINT_EXT { lappend calls [list point {*}[$decoder getPoint_ext]] }
        VIA { lappend calls [list via [[$decoder getVia] getName]] }
        TECH_VIA { lappend calls [list tech_via [[$decoder getTechVia] getName]] }
        RECT {
          set offsets [lassign $offsets offset]
          lappend calls [list rect {*}$offset]
        }
        ITERM {
          set iterm [$decoder getITerm]
          lappend calls [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        BTERM { lappend calls [list bterm [[$decoder getBTerm] getName]] }
        default { error "$name: the copy does not handle wire opcode $kind" }
      }
    }
    set shapes [lsort [wire_shapes $wire]]
    foreach shape $shapes {
      lassign [shape_box $shape] x1 y1 x2 y2
      if {[outside_squares [expr {$x1 - $micron}] [expr {$y1 - $micron}] [expr {$x2 + $micron}] \
             [expr {$y2 + $micron}]] > 0} {
        incr near_cut
      }
    }
    puts $channel [list $name $shapes $calls]
  }
  close $channel

  # HELD NETS BACK
  # For the check session, each held net with shapes in the area gets its own wire back as a regular net,
  # and the cells and grid go.
  foreach net $touching {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
    set copy [$net getGlobalWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
  foreach inst [$block getInsts] { odb::dbInst_destroy $inst }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    }
  }
  write_def $scratch/check.def
  set channel [open $scratch/scratch.txt w]
  puts $channel [list area_um2 [dict size $kept] cells $cells held_shapes $held_shapes near_cut $near_cut \
    seconds [expr {[clock seconds] - $start}] peak_memory_mb [peak_memory_mb]]
  close $channel
  exit
}

# CHECK SESSION
# The router's checker skips corner spacing to special wires, so in the scratch session the router never
# meets that rule next to a held shape. Each batch is therefore checked again in a fresh session in which
# every net is regular, over squares of 20 um that its wires touch. The scratch session leaves cells and grid
# out of this DEF, which keeps the check small but leaves many single-net markers at the missing pins, so
# only a marker between a net of the batch and another net counts.
if {[info exists ::env(ECO_ROUTE_SCRATCH)] && $::env(ECO_ROUTE_STEP) eq "check"} {
  set scratch $::env(ECO_ROUTE_SCRATCH)
  read_def $scratch/check.def
  set block [ord::get_db_block]
  set micron [$block getDefUnits]
  set size [expr {20 * $micron}]
  set channel [open $scratch/route_nets.txt]
  set batch [dict create]
  foreach name [read $channel] { dict set batch [string map {\\ ""} $name] 1 }
  close $channel

  # Names are compared without the backslashes that escape their brackets.
  set tiles [dict create]
  dict for {name unused} $batch {
    set wire [[net_named $block $name] getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer eq "via"} { lassign [list $y1 $x2 $y1 $x2] x1 y1 x2 y2 }
      for {set x [expr {$x1 / $size}]} {$x <= $x2 / $size} {incr x} {
        for {set y [expr {$y1 / $size}]} {$y <= $y2 / $size} {incr y} {
          dict set tiles "$x $y" 1
        }
      }
    }
  }

  set markers [dict create]
  set number 0
  dict for {tile unused} $tiles {
    lassign $tile x y
    incr number
    set report $scratch/check_$number.rpt
    drt::check_drc -box [list [expr {$x * $size - $micron}] [expr {$y * $size - $micron}] \
      [expr {($x + 1) * $size + $micron}] [expr {($y + 1) * $size + $micron}]] -output_file $report \
      -marker_name check_$number
    set channel [open $report]
    set text [read $channel]
    close $channel
    file delete $report
    foreach {all kind sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
        {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string map {\\ ""} [string range $source 4 end] }]
      if {[llength $nets] != 2} continue
      lassign $nets own other
      if {![dict exists $batch $own]} { lassign [list $other $own] own other }
      if {![dict exists $batch $own] || [dict exists $batch $other]} continue
      set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $micron)} }]
      dict set markers [list $layer {*}$box $own $other $kind] 1
    }
  }
  set channel [open $scratch/check.txt w]
  puts -nonewline $channel [join [dict keys $markers] "\n"]
  close $channel
  exit
}

read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(REPORTS)
file mkdir $reports
set summary $reports/eco_route.txt
set drc_report $reports/eco_route_drc.rpt
file delete $summary $drc_report
set scratch [file rootname $::env(OUTPUT)]_scratch
file delete -force $scratch
file mkdir $scratch
set ::env(ECO_ROUTE_SCRATCH) $scratch
set start [clock seconds]

proc note {name value} {
  global summary
  puts "eco_route $name $value"
  set channel [open $summary a]
  puts $channel "$name $value"
  close $channel
}

# A net's wire print is its whole encoding.
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

proc run_scratch {step nets log} {
  global scratch
  set channel [open $scratch/route_nets.txt w]
  puts $channel $nets
  close $channel
  set ::env(ECO_ROUTE_STEP) $step
  return [catch {
    exec openroad -threads $::env(THREADS) -no_init -no_splash -exit [info script] > $log 2>@1
  } message]
}

# NETS TO ROUTE
# Signal and clock nets with two or more pins and no wire. Every other net is held, and its wire print is
# kept for the comparison at the end.
set route [dict create]
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL" && $pins >= 2} {
    dict set route [$net getName] $net
  } else {
    dict set held [$net getName] [wire_print $net]
  }
}
note nets_to_route [dict size $route]

# BATCHES
set batches {}
if {[dict size $route] > 0} {
  write_def $scratch/eco_route.def
  if {[run_scratch plan [dict keys $route] $reports/eco_route_plan.log]} {
    error "scratch planning failed, see $reports/eco_route_plan.log"
  }
  set channel [open $scratch/batches.txt]
  set batches [split [string trim [read $channel]] "\n"]
  close $channel
}
note batches [llength $batches]

# ROUTE BATCH BY BATCH
# A DRT-1231 stop names a pin without access point. Its net joins the batch, losing its wire if it was
# held, and the batch runs again. Each batch's wires are copied before the next batch's DEF is written.
# A marker from the check session sends both of its nets to a batch of their own, routed next, where the
# router sees them as regular nets. A held net that goes so joins the routed set and counts. Each round
# meets fewer held corners, so a net is sent at most six times: sent at most twice, run 12's repeat found
# 32, 16, 12, 4 and 1 markers in the rounds of its first batch and stopped on 28 at nets sent twice.
# Added to the next planned batch instead, the nets took its scratch session to 10.3 GB. Sent alone with
# a routing blockage over the gap, the batch's nets met the blockages near their own pins on M2 (11 router
# markers left in the first such batch). Held nets kept regular in the scratch session fared worse still
# (see SCRATCH SESSION).
set encoder [odb::dbWireEncoder]
set added {}
set spacing {}
set differing {}
set routed [dict create]
set markers 0
set check_found 0
set check_left {}
set repairs [dict create]
set near_cut 0
set scratch_memory 0
for {set number 1} {$number <= [llength $batches]} {incr number} {
  if {$number > 1} { write_def $scratch/eco_route.def }
  set log $reports/eco_route_batch$number.log
  set attempt 1
  while {1} {
    # The first attempt stops at 10 router iterations. Markers left then are read, and each held net or net
    # of an earlier batch that a marker names joins the batch, so that the router may move its wire too.
    set ::env(ECO_ROUTE_END_ITER) [expr {$attempt == 1 ? 10 : 64}]
    if {![run_scratch route [lindex $batches $number-1] $log]} {
      set channel [open $scratch/drc.rpt]
      set sources [regexp -all -inline -line {^\s*srcs:.*$} [read $channel]]
      close $channel
      if {[llength $sources] == 0 || $attempt == 3} break
      set released 0
      foreach line $sources {
        foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
          if {![regexp {^net:(.*)$} $source -> name]} continue
          set name [[net_named $block $name] getName]
          if {$name in [lindex $batches $number-1]} continue
          if {[dict exists $held $name]} {
            puts "eco_route marker on held net $name, routing it again"
            dict unset held $name
            dict set route $name [$block findNet $name]
            lappend added $name
          } elseif {[dict exists $route $name]} {
            puts "eco_route marker on $name of an earlier batch, routing it again"
          } else {
            continue
          }
          for {set later $number} {$later < [llength $batches]} {incr later} {
            lset batches $later [lsearch -all -inline -exact -not [lindex $batches $later] $name]
          }
          lset batches $number-1 [linsert [lindex $batches $number-1] end $name]
          incr released
        }
      }
      note batch_${number}_attempt_$attempt [list markers [llength $sources] held_nets_released $released]
      if {$released == 0 && $attempt > 1} break
      incr attempt
      continue
    }
    set channel [open $log]
    set lines [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} [read $channel]]
    close $channel
    if {$lines eq "" || $attempt == 3} { error "scratch route of batch $number failed, see $log" }
    incr attempt
    foreach line $lines {
      foreach word [regexp -all -inline {[^\s(),]+} $line] {
        set word [string trimright $word .:]
        set net [$block findNet $word]
        if {$net eq "NULL"} {
          set iterm [$block findITerm $word]
          if {$iterm ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq "NULL" || $net eq ""} continue
        set name [$net getName]
        if {$name in [lindex $batches $number-1]} continue
        for {set later $number} {$later < [llength $batches]} {incr later} {
          lset batches $later [lsearch -all -inline -exact -not [lindex $batches $later] $name]
        }
        if {[dict exists $held $name]} {
          puts "eco_route no access point on $name, routing it again"
          dict unset held $name
          dict set route $name $net
          lappend added $name
        }
        lset batches $number-1 [linsert [lindex $batches $number-1] end $name]
      }
    }
  }

  # COPY THE ROUTED WIRES
  # Each wire is rebuilt from the scratch session's encoder calls, and its shapes must then equal the
  # scratch session's.
  set channel [open $scratch/routed_wires.txt]
  while {[gets $channel line] >= 0} {
    lassign $line name shapes calls
    set net [dict get $route $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $encoder begin [odb::dbWire_create $net]
    foreach call $calls {
      set values [lassign $call kind]
      switch $kind {
        path {
          lassign $values layer type rule
          set layer [$tech findLayer $layer]
          if {$rule eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
          }
        }
        point { $encoder addPoint {*}$values }
        via {
          set via [$block findVia $values]
          if {$via eq "NULL"} { error "$name: via $values of the scratch route is not in the database" }
          $encoder addVia $via
        }
        tech_via { $encoder addTechVia [$tech findVia $values] }
        rect { $encoder addRect {*}$values }
        iterm { $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]] }
        bterm { $encoder addBTerm [$block findBTerm $values] }
      }
    }
    $encoder end
    if {[lsort [wire_shapes [$net getWire]]] ne $shapes} { lappend differing $name }
    dict set routed $name 1
  }
  close $channel

  # CHECK AND REPAIR
  set log $reports/eco_route_check$number.log
  if {[run_scratch check [lindex $batches $number-1] $log]} { error "check of batch $number failed, see $log" }
  set channel [open $scratch/check.txt]
  set found [split [string trim [read $channel]] "\n"]
  close $channel
  set again {}
  foreach marker $found {
    lassign $marker layer x1 y1 x2 y2 name other kind
    set name [[net_named $block $name] getName]
    set other [[net_named $block $other] getName]
    puts "eco_route batch $number: $kind on $layer between $name and $other at $x1 $y1 $x2 $y2"
    set channel [open $drc_report a]
    puts $channel "check: $marker"
    close $channel
    if {[dict exists $repairs $name] && [dict get $repairs $name] == 6} {
      lappend check_left $marker
      continue
    }
    foreach net [list $name $other] {
      if {$net in $again} continue
      if {[dict exists $held $net]} {
        puts "eco_route $net is routed again for spacing to $name"
        dict unset held $net
        dict set route $net [net_named $block $net]
        lappend spacing $net
      }
      lappend again $net
      dict incr repairs $net
    }
  }
  incr check_found [llength $found]
  if {[llength $again] > 0} { set batches [linsert $batches $number $again] }

  # The router writes its report even when it is empty.
  set channel [open $scratch/drc.rpt]
  set text [read $channel]
  close $channel
  set channel [open $drc_report a]
  puts -nonewline $channel $text
  close $channel
  set batch_markers [regexp -all -line {^\s*violation type} $text]
  incr markers $batch_markers
  set channel [open $scratch/scratch.txt]
  set figures [read $channel]
  close $channel
  incr near_cut [dict get $figures near_cut]
  set scratch_memory [expr {max($scratch_memory, [dict get $figures peak_memory_mb])}]
  note batch_$number [list nets [llength [lindex $batches $number-1]] markers $batch_markers \
    check_markers [llength $found] {*}$figures]
}

# CHECKS
set changed {}
dict for {name print} $held {
  if {[wire_print [$block findNet $name]] ne $print} { lappend changed $name }
}
set unrouted {}
dict for {name net} $route {
  if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
note nets_routed [dict size $routed]
note nets_added_for_access [llength $added]
note nets_added_for_spacing [llength $spacing]
note drc_markers $markers
note check_markers_found $check_found
note check_markers_left [llength $check_left]
note held_nets_changed [llength $changed]
note nets_unrouted [llength $unrouted]
note copied_wires_differing [llength $differing]
note shapes_near_cut $near_cut
note runtime_seconds [expr {[clock seconds] - $start}]
note scratch_peak_memory_mb $scratch_memory
note stage_peak_memory_mb [peak_memory_mb]
set channel [open $reports/eco_route_nets.txt w]
foreach name $added { puts $channel "added $name" }
foreach name $spacing { puts $channel "spacing $name" }
foreach name $changed { puts $channel "changed $name" }
foreach name $unrouted { puts $channel "unrouted $name" }
foreach name $differing { puts $channel "differing $name" }
close $channel
if {$markers > 0} { error "$markers routing markers remain, see $drc_report" }
if {[llength $check_left] > 0} { error "[llength $check_left] check markers remain, see $drc_report" }
if {[llength $unrouted] > 0} { error "[llength $unrouted] nets are left without wire" }
if {[llength $changed] > 0} { error "[llength $changed] held nets changed their wire" }
if {[llength $differing] > 0} { error "[llength $differing] copied wires differ from the scratch route" }
if {$near_cut > 0} { error "$near_cut new shapes lie within a micron of the scratch area's edge" }

write_db $::env(OUTPUT)
