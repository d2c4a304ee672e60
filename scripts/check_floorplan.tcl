# ------------------------------------------------------------------------------
# check_floorplan.tcl : floorplan, pin, macro and scan rules
# ------------------------------------------------------------------------------

# Run as: CHECK_ODB=<placed.odb> openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_FLOORPLAN_ODB defaults to 2_1_floorplan.odb beside CHECK_ODB, and
# CHECK_CONFIG to flow/<design>/config.mk.

set root    [file dirname [file dirname [file normalize [info script]]]]
set passed  0
set failed  0

proc report {ok name text} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-14s %s" $name $text]
  } else {
    incr failed
    puts [format "FAIL  %-14s %s" $name $text]
  }
}

# A check that stops with an error fails with that error as its text
proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    report 0 $name "could not run: $message"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc block_macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc overlaps {a b} {
  lassign $a a_x1 a_y1 a_x2 a_y2
  lassign $b b_x1 b_y1 b_x2 b_y2
  return [expr {$a_x1 < $b_x2 && $b_x1 < $a_x2 && $a_y1 < $b_y2 && $b_y1 < $a_y2}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Databases and configuration
# ------------------------------------------------------------------------------

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  report 0 database "CHECK_ODB names no database"
  finish
}
read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set design [$block getName]
if {[$block getDbUnitsPerMicron] != 1000} {
  report 0 database "expected 1000 database units per micron"
  finish
}
set die [$block getDieArea]
set die_box [corners $die]
report 1 database [format "%s %s, die %.3f x %.3f um" $design $::env(CHECK_ODB) \
  [um [$die dx]] [um [$die dy]]]

set floorplan_odb [file join [file dirname $::env(CHECK_ODB)] 2_1_floorplan.odb]
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(CHECK_FLOORPLAN_ODB)
}
set config [file join $root flow $design config.mk]
if {[info exists ::env(CHECK_CONFIG)]} {
  set config $::env(CHECK_CONFIG)
}

# ------------------------------------------------------------------------------
# Utilization at floorplan, before taps and repair
# ------------------------------------------------------------------------------

# The slice is sized to 53% of its core. The top is sized from the slices and
# the south band, so its channel widths are checked instead.
check utilization {
  if {![file exists $floorplan_odb]} {
    error "no floorplan database $floorplan_odb"
  }
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$floorplan_block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set text [format "%.2f%% (cells %.1f + macros %.1f um2 over core %.1f um2)" \
    $percent $cell_area $macro_area $core_area]
  if {$design eq "ite_slice"} {
    report [expr {abs($percent - 53.0) <= 1.0}] utilization "$text, target 53 +-1"
  } else {
    report 1 utilization "$text, the top is not sized by utilization"
  }
  odb::dbDatabase_destroy $floorplan_db
}

# ------------------------------------------------------------------------------
# Macros: orientation, grid, tracks, keep-outs
# ------------------------------------------------------------------------------

set macros [block_macros $block]
set expected_macros [dict get {ite_slice 8 ite 10} $design]

check macro_count {
  report [expr {[llength $macros] == $expected_macros}] macro_count \
    "[llength $macros] macros, expected $expected_macros"
}

check orientation {
  set bad {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend bad "[$inst getName] [$inst getOrient]"
    }
  }
  report [expr {[llength $bad] == 0}] orientation \
    [expr {[llength $bad] ? "not R0 or MY: [join $bad {, }]" : "every macro R0 or MY"}]
}

# The origin must lie on the manufacturing grid and on a row and site
# boundary, and every signal pin of the macro on a routing track of its layer.
check macro_grid {
  set grid [expr {round([$tech getManufacturingGrid])}]
  set row  [lindex [$block getRows] 0]
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set bad {}
  set off_track 0
  set pins 0
  foreach inst $macros {
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid || ($x - $row_x) % [$site getWidth] || ($y - $row_y) % [$site getHeight]} {
      lappend bad "[$inst getName] at ([um $x], [um $y])"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      set tracks [$block findTrackGrid $layer]
      if {$tracks eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      incr pins
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set lines [$tracks getGridY]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set lines [$tracks getGridX]
      }
      if {[lsearch -exact -integer -sorted $lines $centre] < 0} {
        incr off_track
      }
    }
  }
  set ok [expr {[llength $bad] == 0 && $off_track == 0}]
  set text "origins on the grid and rows, $pins signal pin shapes, $off_track off track"
  if {[llength $bad]} {
    append text ", off grid: [join $bad {, }]"
  }
  report $ok macro_grid $text
}

# Every macro carries a halo, and no other instance enters the macro and its
# halo. Halos of neighbouring macros may overlap each other.
check keep_out {
  set bad {}
  set boxes {}
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend bad "[$inst getName] has no halo"
      continue
    }
    set box [$inst getBBox]
    lappend boxes $inst [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                              [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    set core_box [corners [$block getCoreArea]]
    if {[$box xMin] < [lindex $core_box 0] || [$box yMin] < [lindex $core_box 1] ||
        [$box xMax] > [lindex $core_box 2] || [$box yMax] > [lindex $core_box 3]} {
      lappend bad "[$inst getName] outside the core"
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [corners [$inst getBBox]]
    foreach {macro keep_out} $boxes {
      if {$inst ne $macro && [overlaps $box $keep_out]} {
        incr intruders
        if {$intruders <= 5} {
          lappend bad "[$inst getName] inside the keep-out of [$macro getName]"
        }
      }
    }
  }
  report [expr {[llength $bad] == 0}] keep_out \
    [expr {[llength $bad] ? "[join $bad {, }] ($intruders instances in all)" : "[llength $macros] halos, no instance inside one"}]
}

# ------------------------------------------------------------------------------
# Pin sides by interface
# ------------------------------------------------------------------------------

proc side_of {box die_box} {
  lassign $die_box x1 y1 x2 y2
  if {[$box yMax] >= $y2} {
    return north
  } elseif {[$box yMin] <= $y1} {
    return south
  } elseif {[$box xMax] >= $x2} {
    return east
  } elseif {[$box xMin] <= $x1} {
    return west
  }
  return inside
}

# First matching pattern wins
set side_rules [dict get {
  ite_slice {
    host_*      north
    mem_*       south
    crypto_*    south
    lock_*      south
    cfg_*       south
    scan_*      south
    clk_core    south
    rst_core_n  south
  }
  ite {
    host*       north
    mem_*       east
    crypto_*    south
    reg_*       south
    clk_core    south
    clk_reg     south
    rst_core_n  south
    rst_reg_n   south
    scan_*      west
  }
} $design]

check pin_sides {
  set bad {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $side_rules {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      lappend bad "$name unplaced"
      continue
    }
    set side [side_of [[lindex $pins 0] getBBox] $die_box]
    incr count
    if {$wanted eq ""} {
      lappend bad "$name in no interface group"
    } elseif {$side ne $wanted} {
      lappend bad "$name $side, not $wanted"
    }
  }
  report [expr {[llength $bad] == 0}] pin_sides \
    [expr {[llength $bad] ? "[llength $bad] wrong: [join [lrange $bad 0 7] {, }]" : "$count pins on their interface's edge"}]
}

# The clock enters at the centre of the south edge
check clock_pin {
  set bterm [$block findBTerm clk_core]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  report [expr {abs($offset) <= 1.0 && [side_of $box $die_box] eq "south"}] clock_pin \
    [format "clk_core %.3f um from the centre of the %s edge, limit 1 um" $offset [side_of $box $die_box]]
}

# At the top every host pin stands straight above the slice that serves it.
# Port buffers may stand between the pin and the slice, so the search passes
# through buffers in either direction.
proc slice_on_net {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "ite_slice"} {
      return $inst
    }
    if {$depth > 0 && [regexp {^(BUF|HB)} $master]} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          set found [slice_on_net [$other getNet] [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

if {$design eq "ite"} {
  check host_columns {
    set bad {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {![regexp {^host(\d)_} [$bterm getName] -> host]} {
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set slice [slice_on_net [$bterm getNet] 3]
      incr count
      if {$slice eq "" || $x < [[$slice getBBox] xMin] || $x > [[$slice getBBox] xMax]} {
        lappend bad [$bterm getName]
      }
    }
    report [expr {[llength $bad] == 0}] host_columns \
      [expr {[llength $bad] ? "[llength $bad] not above their slice: [lrange $bad 0 7]" : "$count host pins above their slices"}]
  }

  check channels {
    set slices {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "ite_slice"} {
        lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
      }
    }
    set slices [lsort -integer -index 0 $slices]
    set gaps {}
    for {set i 1} {$i < [llength $slices]} {incr i} {
      lappend gaps [um [expr {[lindex $slices $i 0] - [lindex $slices [expr {$i - 1}] 1]}]]
    }
    set strip [um [expr {[$die yMax] - [lindex $slices 0 2]}]]
    set ok [expr {[llength $slices] == 4 && [tcl::mathfunc::max {*}$gaps] <= 12.0 && $strip >= 5.0}]
    report $ok channels "[llength $slices] slices, channels $gaps um (at most 12), host strip $strip um (at least 5)"
  }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The limit is the sign-off limits file's top layer, and the flow's
# configuration must route to exactly that layer.
set limits [file join $root signoff $design.limits.toml]
proc config_value {config name} {
  set file [open $config]
  set text [read $file]
  close $file
  set value ""
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(export\\s+)?$name\\s*\[:?\]?=\\s*(\\S+)" $line -> _ found]} {
      set value $found
    }
  }
  return $value
}

check routing_layers {
  if {![file exists $config]} {
    error "no flow configuration $config"
  }
  if {![file exists $limits]} {
    error "no limits file $limits"
  }
  set file [open $limits]
  set found [regexp -line {^\s*top_layer\s*=\s*"(\w+)"} [read $file] -> layer_limit]
  close $file
  if {!$found} {
    error "no top_layer in [file tail $limits]"
  }
  set top [config_value $config MAX_ROUTING_LAYER]
  set limit_number [[$tech findLayer $layer_limit] getRoutingLevel]
  set bad {}
  if {$top ne $layer_limit} {
    lappend bad "MAX_ROUTING_LAYER is '$top' in [file tail $config], not $layer_limit"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit_number} {
          lappend bad "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [[$net getWire] getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_number} {
        incr wires
      }
    }
  }
  if {$wires} {
    lappend bad "$wires signal wire shapes above $layer_limit"
  }
  report [expr {[llength $bad] == 0}] routing_layers \
    [expr {[llength $bad] ? [join [lrange $bad 0 7] {, }] : "signals up to $top, pins and wires within it"}]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Follows each scan_in port to scan flops (by their SI pin), and from a
# flop's output to the next, until it reaches scan_out of the same index.
# Buffers, inverters and lockup latches on the way are passed through their
# data input. A slice instance is passed from its scan_in pin to its scan_out
# pin of the same index.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc next_stage {net index depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} {
      return [list end {}]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getName] eq "ite_slice" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      return [list slice [[$inst findITerm "scan_out\[$bit\]"] getNet]]
    }
    if {$pin eq "SI"} {
      return [list flop [output_of $inst]]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]] &&
          [[$iterm getMTerm] getName] in {A D}} {
        set found [next_stage [output_of $inst] $index [expr {$depth - 1}]]
        if {[lindex $found 0] ne "none"} {
          return $found
        }
      }
    }
  }
  return [list none {}]
}

proc trace_chain {block index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    error "no port scan_in\[$index\]"
  }
  set net [$start getNet]
  set flops 0
  set slices 0
  while {$net ne "NULL" && $flops < 100000} {
    lassign [next_stage $net $index 8] kind net
    switch $kind {
      end   { return [list $flops $slices] }
      flop  { incr flops }
      slice { incr slices }
      none  { break }
    }
  }
  error "scan_in\[$index\] reaches no scan_out\[$index\] after $flops flops"
}

check scan_chains {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend chains $index
    }
  }
  if {[llength $chains] == 0} {
    error "no scan_in ports"
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  set lengths {}
  set total 0
  set broken {}
  foreach index [lsort -integer $chains] {
    if {[catch {trace_chain $block $index} result]} {
      lappend broken $result
      continue
    }
    lassign $result flops slices
    lappend lengths [expr {$slices ? "$flops+${slices}slice" : $flops}]
    incr total $flops
  }
  set ok [expr {[llength $broken] == 0 && $total == $scan_flops && $scan_flops > 0}]
  set text "[llength $chains] chains of $lengths flops, $total of $scan_flops scan flops on a chain"
  if {[llength $broken]} {
    set text "[llength $broken] of [llength $chains] chains broken: [lindex $broken 0]"
  }
  report $ok scan_chains $text
}

finish
