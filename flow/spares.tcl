# SPARE GRID
# Groups stand on a staggered grid, each row shifted by half a column from the next, and every other row has a
# group on each side edge of the core. Between two rows the point farthest from every group is
# column/4 + row/2 away (Manhattan), and at the top and bottom core edges it is edge + column/2. Nine columns
# on the 201.8 um core give 22.4 um, and four rows 12 um in from the edges are 34.0 um apart, so no point is
# farther than 23.2 um from a grid point. The 1.8 um left to the 25 um limit covers the groups that are moved
# off the macros and the core edges, and legalization.
set spare_columns 9
set spare_rows 4
set spare_edge 12.0

# GROUP CONTENTS
# The release 1.1 count clear added 274 gates of 28 types and 10 flops. Every type in every group would take
# 30 cells a group (1,140 in all, 1.7% of the block), so the gates are grouped by function, each in the Vt and
# drive that the clear used most. The grid above gives 38 groups, and one of each function per group covers
# the clear's largest counts (NAND2 38, AND3 38, INV 37). With two flops that is 20 cells a group, 760 in all.
set spare_cells {
  INVx1_ASAP7_75t_R    inv    1
  BUFx2_ASAP7_75t_SL   buf    1
  NAND2x1_ASAP7_75t_R  nand2  1
  NOR2x1_ASAP7_75t_R   nor2   1
  AND2x2_ASAP7_75t_R   and2   1
  AND3x1_ASAP7_75t_R   and3   1
  AND4x1_ASAP7_75t_SL  and4   1
  OR2x2_ASAP7_75t_SL   or2    1
  OR3x1_ASAP7_75t_R    or3    1
  OR4x1_ASAP7_75t_R    or4    1
  OR5x1_ASAP7_75t_R    or5    1
  OAI21x1_ASAP7_75t_R  oai21  1
  AO21x1_ASAP7_75t_R   ao21   1
  AO32x1_ASAP7_75t_R   ao32   1
  OA21x2_ASAP7_75t_R   oa21   1
  OA211x2_ASAP7_75t_R  oa211  1
  XNOR2x2_ASAP7_75t_R  xnor2  1
  XOR2x2_ASAP7_75t_R   xor2   1
  SDFHx1_ASAP7_75t_L   sdfh   2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cluster_rows 4
set spare_clearance 0.5                  ;# um of rows around a cluster

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "the block already holds spare cells ([$inst getName])" }
}

# CLUSTER SHAPE
# The cells of a group are laid in a few rows around its grid point.
set group_masters {}
set cell_width 0
foreach {master_name type count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  for {set n 0} {$n < $count} {incr n} {
    lappend group_masters [list $master $type $n]
    incr cell_width [$master getWidth]
  }
}
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} { error "no master $spare_tie" }
lappend group_masters [list $tie_master tielo 0]
incr cell_width [$tie_master getWidth]

set row_list [$block getRows]
set row_height [[[lindex $row_list 0] getSite] getHeight]
set site_width [[[lindex $row_list 0] getSite] getWidth]
set line_width [expr {($cell_width + $spare_cluster_rows - 1) / $spare_cluster_rows + 2 * $site_width}]
set half_width [expr {$line_width / 2 + round($spare_clearance * $dbu)}]
set half_height [expr {$spare_cluster_rows * $row_height / 2 + round($spare_clearance * $dbu)}]

# FREE SPOTS
# A spot is free when rows run under the whole cluster and its clearance. The rows stop at the core edges and
# were cut around the macros and their halos, so this keeps groups off both.
set row_spans {}
foreach row $row_list {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_floor [tcl::mathfunc::min {*}[dict keys $row_spans]]

proc row_at {x_low x_high y} {
  global row_spans
  if {![dict exists $row_spans $y]} { return "" }
  foreach span [dict get $row_spans $y] {
    lassign $span low high orient
    if {$low <= $x_low && $x_high <= $high} { return $orient }
  }
  return ""
}

proc is_free {x y} {
  global half_width half_height row_height row_floor
  set bottom [expr {$row_floor + (($y - $half_height - $row_floor) / $row_height) * $row_height}]
  for {set row_y $bottom} {$row_y < $y + $half_height} {incr row_y $row_height} {
    if {[row_at [expr {$x - $half_width}] [expr {$x + $half_width}] $row_y] eq ""} { return 0 }
  }
  return 1
}

# A blocked grid point moves to the nearest free spot straight along its row or column.
proc nearest_free {x y} {
  global row_height dbu
  if {[is_free $x $y]} { return [list $x $y] }
  for {set step $row_height} {$step < 30 * $dbu} {incr step $row_height} {
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set try_x [expr {$x + $dx * $step}]
      set try_y [expr {$y + $dy * $step}]
      if {[is_free $try_x $try_y]} { return [list $try_x $try_y] }
    }
  }
  error [format "no free spot for a spare group near (%.2f, %.2f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# GRID POINTS
set core [$block getCoreArea]
set column_pitch [expr {double([$core dx]) / $spare_columns}]
set row_pitch [expr {([$core dy] - 2 * $spare_edge * $dbu) / ($spare_rows - 1)}]
set points {}
for {set row 0} {$row < $spare_rows} {incr row} {
  set y [expr {round([$core yMin] + $spare_edge * $dbu + $row * $row_pitch)}]
  set offset [expr {$row % 2 ? 0.5 : 0.0}]
  for {set column 0} {$column + $offset <= $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + $offset) * $column_pitch)}]
    lappend points [nearest_free $x $y]
  }
}

# GROUPS
# Every input is tied low through the group's own tie cell. The flops' clock pins are tied too, so they are
# no clock sinks, and the flops keep no dont_touch because the tree builder stops on a dont_touch flop.
set group 0
set spare_area 0
set protected {}
foreach point $points {
  lassign $point center_x center_y
  set label [format g%02d $group]
  set tie_net [odb::dbNet_create $block spare_${label}_tie]
  set x [expr {$center_x - $line_width / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set left $x
  set y [expr {$row_floor + (($center_y - $spare_cluster_rows * $row_height / 2 - $row_floor) / $row_height) * $row_height}]
  foreach item $group_masters {
    lassign $item master type n
    if {$x + [$master getWidth] > $left + $line_width} {
      set x $left
      incr y $row_height
    }
    set inst [odb::dbInst_create $block $master spare_${label}_${type}_$n]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm getIoType] eq "INPUT" || $type eq "tielo"} { $iterm connect $tie_net }
    }
    set orient [row_at $x [expr {$x + [$master getWidth]}] $y]
    $inst setOrient [expr {$orient eq "" ? "R0" : $orient}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$type ne "sdfh"} { lappend protected $inst }
    incr x [$master getWidth]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  incr group
}

# global_connect passes over dont_touch cells, so the supplies are connected first.
global_connect
foreach inst $protected { $inst setDoNotTouch 1 }

puts [format "spare groups %d, %d cells, %.1f um2, column pitch %.2f um, row pitch %.2f um" $group \
  [expr {$group * [llength $group_masters]}] $spare_area [expr {$column_pitch / $dbu}] [expr {$row_pitch / $dbu}]]
