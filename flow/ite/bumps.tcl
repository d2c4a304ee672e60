# ------------------------------------------------------------------------------
# bumps.tcl : supply bump feed points on the M9 straps
# ------------------------------------------------------------------------------

# Run as: BUMPS_ODB=<top .odb with its grid> BUMPS_TOML=signoff/ite_bumps.toml \
#           openroad -exit -no_init flow/ite/bumps.tcl
# Writes the [power] sources table that signoff/ite.toml includes.

# Each rail has its own bump array at a 50 um pitch, the two arrays offset by
# half a pitch in both directions and the pair centred on the die. A bump is
# a pad of 16 um, fed at four points along every strap of its rail under it.
set bump_pitch 50.0
set pad_width  16.0
set feed_rows  {-6.0 -2.0 2.0 6.0}

read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# M9 straps of each rail as {x y_min y_max}
foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($rail) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {[llength $straps($rail)] == 0} {
    error "no M9 straps on $rail"
  }
}

# ------------------------------------------------------------------------------
# Bump array and feed points
# ------------------------------------------------------------------------------

set half     [expr {$bump_pitch / 2}]
set reach    [expr {$pad_width / 2}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set columns  [expr {int(floor(($centre_x - $reach) / $half + 0.5))}]
set rows     [expr {int(floor(($centre_y - $reach) / $half + 0.5))}]

foreach rail {VDD VSS} {
  set points($rail) {}
  set bumps($rail) 0
}
for {set column -$columns} {$column < $columns} {incr column} {
  for {set row -$rows} {$row < $rows} {incr row} {
    if {($column + $row) % 2} {
      continue
    }
    set rail [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$centre_x + ($column + 0.5) * $half}]
    set y [expr {$centre_y + ($row + 0.5) * $half}]
    incr bumps($rail)
    foreach strap $straps($rail) {
      lassign $strap strap_x strap_low strap_high
      if {abs($strap_x - $x) > $reach} {
        continue
      }
      foreach offset $feed_rows {
        set feed_y [expr {$y + $offset}]
        if {$feed_y >= $strap_low && $feed_y <= $strap_high} {
          lappend points($rail) [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Sources table
# ------------------------------------------------------------------------------

# One point to a line: OpenROAD's stdout garbles lines of over 4 kB, so the
# table goes to a file of its own.
set rule [string repeat - 78]
set toml [open $::env(BUMPS_TOML) w]
puts $toml "# $rule"
puts $toml "# [file tail $::env(BUMPS_TOML)] : supply bump feed points, written by flow/ite/bumps.tcl"
puts $toml "# $rule"
puts $toml ""
puts $toml "# $bumps(VDD) VDD and $bumps(VSS) VSS bumps at a $bump_pitch um pitch per rail, pads of $pad_width um,"
puts $toml "# from [file tail $::env(BUMPS_ODB)] with a die of [format {%.3f x %.3f} $die_width $die_height] um"
puts $toml "\[power\]"
foreach rail {VDD VSS} {
  puts $toml "sources.$rail = \["
  foreach point $points($rail) {
    puts $toml "  $point,"
  }
  puts $toml "\]"
}
close $toml
