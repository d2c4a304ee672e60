# ------------------------------------------------------------------------------
# spares.tcl : spare cells beside the lock table
# ------------------------------------------------------------------------------

# Spare gates and their ties are dont_touch. Spare flops are not, because the
# tree builder stops on a dont_touch sink (ODB-0370). Their SE and SI stay
# open for scan_stitch.tcl, which puts them on the top's own chains.
set block   [ord::get_db_block]
set db      [ord::get_db]
set prefix  u_lock_table
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ==============================================================================
# Lock table cells, flops and clock
# ==============================================================================
set xs {}
set ys {}
set flop_masters [dict create]
set clock_nets   [dict create]
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  dict incr flop_masters $master
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict incr clock_nets [$net getName]
}
set count [llength $xs]
if {$count == 0} {
  error "spares: no $prefix cells"
}
if {[dict size $clock_nets] == 0} {
  error "spares: no $prefix scan flop on an ungated clock"
}

# The spare flops take the lock table's commonest scan flop and the net of its
# commonest ungated clock, so that a register written in an ECO is not held
# off by one of the table's clock gates.
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_masters] 0]
set clock_net   [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_nets] 0]]
regexp {_ASAP7_\w+$} $flop_master suffix

# The table's box leaves out its farthest 2% in each axis, since a few of its
# cells sit at the slices' lock ports.
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low  [expr {int(0.02 * $count)}]
set high [expr {int(0.98 * $count)}]
set table_x0 [lindex $xs $low]
set table_x1 [lindex $xs $high]
set table_y0 [lindex $ys $low]
set table_y1 [lindex $ys $high]
set centre_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / $count}]

# ==============================================================================
# Spare set
# ==============================================================================
# Sized for a per-host re-key mask (four register bits with write enables) and
# one more term in the table's merge condition, with margin. The library has
# no MUX2, so AO22 with an inverter stands in for it.
set spare_gates {
  INVx1    4   INVx2    2   NAND2x1  6   NOR2x1   6
  AND2x2   3   OR2x2    3   AOI22x1  4   OAI22x1  4
  XOR2x1   2   XNOR2x1  2   AO22x1   4   BUFx2    4
}
set spare_flops 8
# The placement stage's environment no longer holds the platform's tie cell
set tie_cell "TIELOx1_ASAP7_75t_L L"
if {[info exists ::env(TIELO_CELL_AND_PORT)]} {
  set tie_cell $::env(TIELO_CELL_AND_PORT)
}
lassign $tie_cell tie_name tie_port
set tie_group 4

set masters [list $flop_master]
dict for {cell number} $spare_gates {
  lappend masters $cell$suffix
}
lappend masters $tie_name
foreach name $masters {
  if {[$db findMaster $name] eq "NULL"} {
    error "spares: no master $name"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      error "spares: $name is in DONT_USE_CELLS"
    }
  }
}

# Cells in placement order, each group of four led by its own tie
set cells {}
for {set index 0} {$index < $spare_flops} {incr index} {
  lappend cells [list spare_flop_$index $flop_master]
}
set serial [dict create]
dict for {cell number} $spare_gates {
  set kind [string tolower [regsub {x\d+$} $cell ""]]
  for {set index 0} {$index < $number} {incr index} {
    dict incr serial $kind
    lappend cells [list spare_${kind}_[expr {[dict get $serial $kind] - 1}] $cell$suffix]
  }
}
set ordered {}
set ties 0
for {set first 0} {$first < [llength $cells]} {incr first $tie_group} {
  lappend ordered [list spare_tie_$ties $tie_name]
  lappend ordered {*}[lrange $cells $first [expr {$first + $tie_group - 1}]]
  incr ties
}

set length 0
foreach cell $ordered {
  incr length [[$db findMaster [lindex $cell 1]] getWidth]
}

# ==============================================================================
# Free space at the table's edge
# ==============================================================================
# The cluster is a square at half density. Row area less cell area is counted
# in bins of four rows, over the table's box and a margin. The cluster is
# centred in a window twice its side, on the box's outline, that has room for
# the spares twice over, and is the one nearest the table's centre.
set side [expr {int(sqrt(2.0 * $length * $row_height))}]
set bin  [expr {4 * $row_height}]
set span [expr {(2 * $side + $bin - 1) / $bin}]
set margin [expr {($span + 2) * $bin}]
set core [$block getCoreArea]
set grid_x0 [expr {max([$core xMin], $table_x0 - $margin)}]
set grid_y0 [expr {max([$core yMin], $table_y0 - $margin)}]
set grid_x1 [expr {min([$core xMax], $table_x1 + $margin)}]
set grid_y1 [expr {min([$core yMax], $table_y1 + $margin)}]
set columns [expr {($grid_x1 - $grid_x0) / $bin}]
set lines   [expr {($grid_y1 - $grid_y0) / $bin}]

array unset free
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $lines} {incr j} {
    set free($i,$j) 0
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set j [expr {([$box yMin] - $grid_y0) / $bin}]
  if {[$box yMin] < $grid_y0 || $j >= $lines} {
    continue
  }
  set i0 [expr {max(0, ([$box xMin] - $grid_x0) / $bin)}]
  set i1 [expr {min($columns - 1, ([$box xMax] - $grid_x0) / $bin)}]
  for {set i $i0} {$i <= $i1} {incr i} {
    set x0 [expr {max([$box xMin], $grid_x0 + $i * $bin)}]
    set x1 [expr {min([$box xMax], $grid_x0 + ($i + 1) * $bin)}]
    if {$x1 > $x0} {
      incr free($i,$j) [expr {($x1 - $x0) * $row_height}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set i [expr {(([$box xMin] + [$box xMax]) / 2 - $grid_x0) / $bin}]
  set j [expr {(([$box yMin] + [$box yMax]) / 2 - $grid_y0) / $bin}]
  if {[info exists free($i,$j)]} {
    incr free($i,$j) -[expr {[$box getDX] * [$box getDY]}]
  }
}

set need [expr {2 * $length * $row_height}]
set best ""
set best_distance 0
for {set i 0} {$i + $span <= $columns} {incr i} {
  for {set j 0} {$j + $span <= $lines} {incr j} {
    set x [expr {$grid_x0 + $i * $bin + $span * $bin / 2}]
    set y [expr {$grid_y0 + $j * $bin + $span * $bin / 2}]
    set inside_x [expr {$x >= $table_x0 && $x <= $table_x1}]
    set inside_y [expr {$y >= $table_y0 && $y <= $table_y1}]
    set dx [expr {min(abs($x - $table_x0), abs($x - $table_x1))}]
    set dy [expr {min(abs($y - $table_y0), abs($y - $table_y1))}]
    if {!(($inside_x && $dy <= $bin) || ($inside_y && $dx <= $bin))} {
      continue
    }
    set room 0
    for {set a 0} {$a < $span} {incr a} {
      for {set b 0} {$b < $span} {incr b} {
        incr room $free([expr {$i + $a}],[expr {$j + $b}])
      }
    }
    if {$room < $need} {
      continue
    }
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $i $j]
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  error "spares: no room for [expr {$need / 1e6}] um2 on the edge of the $prefix box"
}

# ==============================================================================
# Cells
# ==============================================================================
lassign $best i j
set cluster_x0 [expr {$grid_x0 + $i * $bin + ($span * $bin - $side) / 2}]
set cluster_x0 [expr {[$core xMin] + ($cluster_x0 - [$core xMin]) / $site_width * $site_width}]
set cluster_y0 [expr {$grid_y0 + $j * $bin + ($span * $bin - $side) / 2}]
set cluster_x1 [expr {$cluster_x0 + $side}]

set orients [dict create]
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# One cell width of gap after each cell keeps the cluster at half density.
set x $cluster_x0
set y [expr {[$core yMin] + ($cluster_y0 - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
set gates 0
set flops 0
set tie_net  NULL
set tie_nets {}
set fixed    {}
foreach cell $ordered {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  if {$x + $width > $cluster_x1} {
    set x $cluster_x0
    incr y $row_height
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name"
  }
  set orient R0
  if {[dict exists $orients $y]} {
    set orient [dict get $orients $y]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + 2 * $width}]

  if {$master_name eq $tie_name} {
    set tie_net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $tie_port] connect $tie_net
    lappend tie_nets $tie_net
    lappend fixed $inst
    continue
  }
  if {$master_name eq $flop_master} {
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm D] connect $tie_net
    incr flops
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
  lappend fixed $inst
  incr gates
}

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst $fixed {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set unit [$block getDbUnitsPerMicron]
puts [format "Spares: %d gates, %d flops on %s, %d ties, box (%.2f %.2f) (%.2f %.2f) um" \
  $gates $flops [$clock_net getName] $ties \
  [expr {double($cluster_x0) / $unit}] [expr {double($cluster_y0) / $unit}] \
  [expr {double($cluster_x1) / $unit}] [expr {double($y + $row_height) / $unit}]]
