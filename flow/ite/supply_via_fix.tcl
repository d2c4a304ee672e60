# ------------------------------------------------------------------------------
# supply_via_fix.tcl : supply via stacks at the router's last markers
# ------------------------------------------------------------------------------

# Runs before fill (PRE_FILLCELL_TCL) on the routed top, in a session of its
# own, with the detailed router's final report. The top's last markers have
# all been spacing between a signal wire and the supply's via stack from an
# M2 rail up to an M5 strap (VIA23, the M3 pad, VIA34, VIA45), in the lock
# table's corner, where the router could not move the signal wire off the
# stack's M3 or M4 pad (Routing of both levels, the tenth pass). Such a stack
# is one of many along its rail and its strap, so the stage removes the
# stack at each such marker and keeps the rail, the M1 to M2 via and the
# strap. It acts only where
#   - a marker names one supply net and at least one signal net or instance,
#   - the supply's stack is within SUPPLY_FIX_REACH um of the marker's box on
#     the marker's layer,
#   - at least two more stacks of the same net feed the same rail within
#     SUPPLY_FIX_RAIL_SPAN um, and at least two more stacks of the same net
#     hang from the same strap,
# and it stops when more than SUPPLY_FIX_MAX_STACKS stacks would go, since
# that is the grid's fault and is fixed in the grid. Markers of other kinds
# stay in the database for the sign-off's routing, drc and lvs checks, and
# are listed in the stage's report. After the edit the router's own checker
# runs over the removed stacks' surroundings and its markers are listed too.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] drc_markers.tcl]

# The flow sources this file from within a procedure, and the procedures
# below read the block as a global
global block

set fix_report  $::env(REPORTS_DIR)/5_route_supply_fix.rpt
set fix_drc     $::env(REPORTS_DIR)/5_route_supply_fix_drc.rpt
set drc_in      [expr {[env_var_exists_and_non_empty SUPPLY_FIX_DRC_IN] ? $::env(SUPPLY_FIX_DRC_IN) : "$::env(REPORTS_DIR)/5_route_drc.rpt"}]
set reach_um    [expr {[env_var_exists_and_non_empty SUPPLY_FIX_REACH] ? $::env(SUPPLY_FIX_REACH) : 0.1}]
set span_um     [expr {[env_var_exists_and_non_empty SUPPLY_FIX_RAIL_SPAN] ? $::env(SUPPLY_FIX_RAIL_SPAN) : 15}]
set max_stacks  [expr {[env_var_exists_and_non_empty SUPPLY_FIX_MAX_STACKS] ? $::env(SUPPLY_FIX_MAX_STACKS) : 16}]

set markers [drc_markers $drc_in supply_via_fix]
file delete $fix_report $fix_drc
set report [open $fix_report w]
puts $report "Supply via fix on the detailed route (flow/ite/supply_via_fix.tcl)"
puts $report "Router report: $drc_in, [llength $markers] markers"
puts "supply_via_fix: [llength $markers] markers in $drc_in"
if {[llength $markers] == 0} {
  puts $report "No marker: nothing removed"
  close $report
  return
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($reach_um * $dbu)}]
set span  [expr {round($span_um * $dbu)}]

proc supply_fix_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  return $net
}

proc supply_fix_via {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}

# A stack's via boxes by net: list of {box center_x center_y bottom top}
array set stack_vias {}
proc supply_fix_vias {net} {
  set name [$net getName]
  if {[info exists ::stack_vias($name)]} {
    return $::stack_vias($name)
  }
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [supply_fix_via $box]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {"$bottom-$top" ni {M2-M3 M3-M4 M4-M5}} {
        continue
      }
      lassign [$box getViaXY] x y
      lappend vias [list $box $x $y $bottom $top]
    }
  }
  set ::stack_vias($name) $vias
  return $vias
}

# The M3 and M4 rectangles of a stack (the pads that the grid draws between
# its vias), within the stack's own footprint
proc supply_fix_pads {net x1 y1 x2 y2} {
  set pads {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
        lappend pads $box
      }
    }
  }
  return $pads
}

set stacks [dict create]
set left {}
set index 0
foreach marker $markers {
  incr index
  set line [dict get $marker line]
  set layer [dict get $marker layer]
  if {[$tech findLayer $layer] eq "NULL"} {
    error "supply_via_fix: $drc_in line $line: no layer $layer"
  }
  set supplies {}
  set others 0
  foreach source [dict get $marker sources] {
    lassign $source kind name
    if {$kind eq "net"} {
      set net [supply_fix_find_net $name]
      if {$net eq "NULL"} {
        error "supply_via_fix: $drc_in line $line: no net $name"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
      } else {
        incr others
      }
    } else {
      if {[$block findInst $name] eq "NULL" && [$block findInst [string map {\\ {}} $name]] eq "NULL"} {
        error "supply_via_fix: $drc_in line $line: no instance $name"
      }
      incr others
    }
  }
  set what "[dict get $marker type] on $layer at [dict get $marker box]"
  if {[llength $supplies] != 1 || $others == 0 || $layer ni {M2 M3 M4 M5}} {
    lappend left "line $line: $what: not a signal against one supply's stack"
    continue
  }
  set net [lindex $supplies 0]
  lassign [dict get $marker box] mx1 my1 mx2 my2
  set mx1 [expr {round($mx1 * $dbu) - $reach}]
  set my1 [expr {round($my1 * $dbu) - $reach}]
  set mx2 [expr {round($mx2 * $dbu) + $reach}]
  set my2 [expr {round($my2 * $dbu) + $reach}]
  set found {}
  foreach entry [supply_fix_vias $net] {
    lassign $entry box x y bottom top
    if {$layer ni [list $bottom $top] && !($layer eq "M3" && $bottom eq "M3")} {
      continue
    }
    if {[$box xMin] <= $mx2 && [$box xMax] >= $mx1 && [$box yMin] <= $my2 && [$box yMax] >= $my1} {
      lappend found [list $x $y]
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    lappend left "line $line: $what: [llength $found] stacks of [$net getName] within $reach_um um"
    continue
  }
  lassign [lindex $found 0] x y
  dict set stacks "[$net getName] $x $y" [list $net $x $y]
  dict lappend stack_lines "[$net getName] $x $y" $line
}

if {[dict size $stacks] > $max_stacks} {
  error "supply_via_fix: [dict size $stacks] stacks at markers, more than $max_stacks: fix the grid"
}

# ==============================================================================
# Removal
# ==============================================================================
set removed_boxes 0
set check_boxes {}
dict for {key stack} $stacks {
  lassign $stack net x y
  set vias [supply_fix_vias $net]
  set own {}
  set rail_feeds 0
  set strap_feeds 0
  foreach entry $vias {
    lassign $entry box vx vy bottom top
    if {$vx == $x && $vy == $y} {
      lappend own $box
    } elseif {$bottom eq "M2" && $vy == $y && abs($vx - $x) <= $span} {
      incr rail_feeds
    } elseif {$top eq "M5" && $vx == $x} {
      incr strap_feeds
    }
  }
  if {$rail_feeds < 2 || $strap_feeds < 2} {
    puts $report "Kept $key (lines [dict get $stack_lines $key]): $rail_feeds other stacks on its rail within $span_um um, $strap_feeds on its strap"
    lappend left "lines [dict get $stack_lines $key]: stack $key kept, too few other feeds"
    continue
  }
  set fx1 [tcl::mathfunc::min {*}[lmap box $own {$box xMin}]]
  set fy1 [tcl::mathfunc::min {*}[lmap box $own {$box yMin}]]
  set fx2 [tcl::mathfunc::max {*}[lmap box $own {$box xMax}]]
  set fy2 [tcl::mathfunc::max {*}[lmap box $own {$box yMax}]]
  set pads [supply_fix_pads $net $fx1 $fy1 $fx2 $fy2]
  set names [lmap box $own {[supply_fix_via $box] getName}]
  puts $report "Removed $key (router report lines [dict get $stack_lines $key]): [llength $own] vias ([join $names {, }]) and [llength $pads] pads, $rail_feeds other stacks on its rail within $span_um um, $strap_feeds on its strap"
  foreach box [concat $own $pads] {
    odb::dbSBox_destroy $box
    incr removed_boxes
  }
  lappend check_boxes [list [expr {$x - 2 * $dbu}] [expr {$y - 2 * $dbu}] [expr {$x + 2 * $dbu}] [expr {$y + 2 * $dbu}]]
}
unset -nocomplain stack_vias

# ==============================================================================
# Router's checker around the removed stacks
# ==============================================================================
# One run over the box that holds every removed stack with 2 um around it.
# The checker reads the database as it now stands (nothing of the router is
# loaded in this session). Its markers near a removed stack are listed.
set near 0
if {[llength $check_boxes] > 0} {
  set cx1 [tcl::mathfunc::min {*}[lmap b $check_boxes {lindex $b 0}]]
  set cy1 [tcl::mathfunc::min {*}[lmap b $check_boxes {lindex $b 1}]]
  set cx2 [tcl::mathfunc::max {*}[lmap b $check_boxes {lindex $b 2}]]
  set cy2 [tcl::mathfunc::max {*}[lmap b $check_boxes {lindex $b 3}]]
  drt::check_drc -box [list $cx1 $cy1 $cx2 $cy2] -output_file $fix_drc -marker_name supply_via_fix
  foreach marker [drc_markers $fix_drc supply_via_fix] {
    lassign [dict get $marker box] x1 y1 x2 y2
    foreach b $check_boxes {
      lassign $b bx1 by1 bx2 by2
      if {$x1 * $dbu <= $bx2 && $x2 * $dbu >= $bx1 && $y1 * $dbu <= $by2 && $y2 * $dbu >= $by1} {
        incr near
        puts $report "Checker marker near a removed stack: [dict get $marker type] on [dict get $marker layer] at [dict get $marker box], [join [lmap s [dict get $marker sources] {join $s :}] { }]"
        break
      }
    }
  }
}

puts $report "Stacks removed: [llength $check_boxes] ([expr {$removed_boxes}] boxes)"
puts $report "Checker markers within 2 um of a removed stack: $near"
puts $report "Markers left to the sign-off checks: [llength $left]"
foreach item $left {
  puts $report "  $item"
}
close $report
puts "supply_via_fix: [llength $check_boxes] stacks removed, $near checker markers near them, [llength $left] router markers left ($fix_report)"
