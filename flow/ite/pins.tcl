# ------------------------------------------------------------------------------
# pins.tcl : top pin placement by interface
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre     [expr {$die_width / 2}]

# Ports matching each pattern in turn, bus bits in ascending order
proc ports_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}

proc nearest_track {layer position axis} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  return [expr {($origin + round(($position * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}]
}

# Spread ports evenly over [from, to] along one edge, each on a track of its
# own. North and south pins run on vertical M5, east and west pins on M4.
proc place_spread {ports edge from to} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set axis  [expr {$edge in {north south} ? "x" : "y"}]
  set count [llength $ports]
  set step  [expr {($to - $from) / max($count, 1)}]
  if {$step < 0.096} {
    error "$count pins do not fit between $from and $to um on the $edge edge"
  }
  set index 0
  foreach port $ports {
    set position [nearest_track $layer [expr {$from + ($index + 0.5) * $step}] $axis]
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu) - 0.048}]] }
      south { set location [list $position 0.048] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - 0.048}] $position] }
      west  { set location [list 0.048 $position] }
    }
    set size [expr {$axis eq "x" ? {0.024 0.096} : {0.096 0.024}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# ------------------------------------------------------------------------------
# North edge: each host pin straight above its slice pin
# ------------------------------------------------------------------------------

# The host channels run straight down through the host strip into the slices,
# so every top pin takes the column of the slice pin on its net. This needs
# the slices placed, so the script runs after macros.tcl.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ite_slice" && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    error "[$inst getName] is not placed yet, run pins.tcl after macros.tcl"
  }
}
set host_pins 0
foreach port [ports_of {host*}] {
  set column ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ite_slice"} {
      set box [$iterm getBBox]
      set column [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {$column eq ""} {
    error "$port does not reach a slice"
  }
  place_pin -pin_name $port -layer M5 -location [list [nearest_track M5 $column x] [expr {$die_height - 0.048}]] \
    -pin_size {0.024 0.096} -force_to_die_boundary
  incr host_pins
}

# ------------------------------------------------------------------------------
# South band edges: memory east, scan west
# ------------------------------------------------------------------------------

# Both stay within the south band, under the slices, where the memory chain
# and the scan ends run.
set slice_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ite_slice"} {
    set slice_bottom [expr {min($slice_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set band_top [expr {$slice_bottom - 2.0}]

place_spread [ports_of {mem_rsp_valid mem_rsp_ready mem_rsp_header* mem_rsp_data* \
                        mem_req_valid mem_req_ready mem_req_header* mem_req_data*}] \
  east 2.0 $band_top
place_spread [ports_of {scan_en scan_mode scan_in* scan_out*}] west 2.0 $band_top

# ------------------------------------------------------------------------------
# South edge centre: clocks, resets, crypto, register port
# ------------------------------------------------------------------------------

# The clock enters at the centre. Crypto pins stand west of it and the
# register port east of it, all within the gap between the node cache tags.
place_pin -pin_name clk_core -layer M5 -location [list [nearest_track M5 $centre x] 0.048] \
  -pin_size {0.024 0.096} -force_to_die_boundary
place_spread [ports_of {crypto_req_* crypto_rsp_*}] south [expr {$centre - 18.0}] [expr {$centre - 1.0}]
place_spread [ports_of {rst_core_n clk_reg rst_reg_n reg_*}] south [expr {$centre + 1.0}] [expr {$centre + 18.0}]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: [lrange $unplaced 0 19]"
}
puts "Placed $host_pins host pins above their slices"
