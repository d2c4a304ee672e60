# ------------------------------------------------------------------------------
# check_targets.tcl : SLVT share, slice outline and channel widths
# ------------------------------------------------------------------------------

# Run as: TARGETS_SLICE=<odb or netlist> TARGETS_SLICE_FLOORPLAN=<odb>
#         TARGETS_TOP=<odb or netlist> openroad -exit -no_init scripts/check_targets.tcl
# Each setting that is given is checked. The channels need the top as a
# database, and the outline needs the slice as one.

set passed 0
set failed 0

proc report {ok name text} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-18s %s" $name $text]
  } else {
    incr failed
    puts [format "FAIL  %-18s %s" $name $text]
  }
}

proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    report 0 $name "could not run: $message"
  }
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc load_block {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getDbUnitsPerMicron] != 1000} {
    error "$path: expected 1000 database units per micron"
  }
  return $block
}

# Taps, fill, decap and end caps are no logic cells
proc physical_only {master_name} {
  return [regexp {^(TAPCELL|FILLER|FILL|DECAP)} $master_name]
}

# ==============================================================================
# SLVT share of the logic cells
# ==============================================================================
# {cells slvt} of a database or a netlist. Macros and the partition's
# instances in the top are no standard cells and are not counted.
proc vt_count {path} {
  set cells 0
  set slvt 0
  if {[string match *.odb $path]} {
    set block [load_block $path]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only [$master getName]] ||
          [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
      }
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  } else {
    if {![file isfile $path] || [file size $path] == 0} {
      error "$path is missing or empty"
    }
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*(\w+_ASAP7_75t_(\w+))\s} $line -> master vt] && ![physical_only $master]} {
        incr cells
        if {$vt eq "SL"} {
          incr slvt
        }
      }
    }
    close $file
  }
  if {$cells == 0} {
    error "$path holds no standard cell"
  }
  return [list $cells $slvt]
}

set counts {}
foreach {level name} {ite_slice TARGETS_SLICE ite TARGETS_TOP} {
  set path [setting $name]
  if {$path eq ""} {
    continue
  }
  check slvt/$level {
    lassign [vt_count $path] cells slvt
    dict set counts $level [list $cells $slvt]
    set share [expr {100.0 * $slvt / $cells}]
    report [expr {$share <= 32.0}] slvt/$level \
      [format "%.1f%% (%d of %d cells) in %s, limit 32%%" $share $slvt $cells $path]
  }
}

# The engine holds four slices and the top's own cells
if {[dict size $counts] == 2} {
  lassign [dict get $counts ite_slice] slice_cells slice_slvt
  lassign [dict get $counts ite] top_cells top_slvt
  set cells [expr {4 * $slice_cells + $top_cells}]
  set slvt  [expr {4 * $slice_slvt + $top_slvt}]
  set share [expr {100.0 * $slvt / $cells}]
  report [expr {$share <= 32.0}] slvt/engine \
    [format "%.1f%% (%d of %d cells, four slices and the top), limit 32%%" $share $slvt $cells]
}

# ==============================================================================
# Slice utilization at floorplan and aspect
# ==============================================================================
# Cells and macros over the core, before taps, the tree and repair
set path [setting TARGETS_SLICE_FLOORPLAN]
if {$path ne ""} {
  check utilization {
    set block [load_block $path]
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {![physical_only [$master getName]] &&
                [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    report [expr {abs($percent - 53.0) <= 1.0}] utilization \
      [format "%.2f%% (cells %.1f and macros %.1f um2 over a core of %.1f um2) in %s, target 53 +-1" \
        $percent $cell_area $macro_area $core_area $path]
  }
}

# The slice's outline is a 1.5:1 rectangle, within 2%
set path [setting TARGETS_SLICE]
if {[string match *.odb $path]} {
  check aspect {
    set block [load_block $path]
    set die [$block getDieArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    report [expr {abs($ratio / 1.5 - 1.0) <= 0.02}] aspect \
      [format "%.3f:1 (%.2f x %.2f um) in %s, target 1.5:1 +-2%%" $ratio [um [$die dx]] [um [$die dy]] $path]
  }
}

# ==============================================================================
# Channels between the slices
# ==============================================================================
set path [setting TARGETS_TOP]
if {[string match *.odb $path]} {
  check channels {
    set block [load_block $path]
    set slices {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "ite_slice"} {
        set box [$inst getBBox]
        lappend slices [list [$inst getName] [$box xMin] [$box xMax] [$box yMin]]
      }
    }
    if {[llength $slices] != 4} {
      error "[llength $slices] ite_slice instances, expected 4"
    }
    set slices [lsort -integer -index 1 $slices]
    set widths {}
    set row 1
    for {set i 1} {$i < 4} {incr i} {
      lassign [lindex $slices [expr {$i - 1}]] west_name - west_right west_bottom
      lassign [lindex $slices $i] east_name east_left - east_bottom
      lappend widths [format "%s-%s %.2f" $west_name $east_name [um [expr {$east_left - $west_right}]]]
      set width [um [expr {$east_left - $west_right}]]
      if {$width > 12.0 || $width < 0.0} {
        set row 0
      }
      if {$east_bottom != $west_bottom} {
        set row 0
      }
    }
    report $row channels "[join $widths {, }] um between slices in one row, limit 12 um"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
