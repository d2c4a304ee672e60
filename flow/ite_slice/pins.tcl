# ------------------------------------------------------------------------------
# pins.tcl : slice pin placement by interface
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

# Spread ports evenly over [from, to] along the north or south edge, each on
# a track of its own.
proc place_row {ports edge layer from to} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [$grid getGridX]
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  set y [expr {$edge eq "north" ? [[$block getDieArea] yMax] / double($dbu) - 0.048 : 0.048}]
  set count [llength $ports]
  set step  [expr {($to - $from) / max($count, 1)}]
  if {$step * $dbu < 2 * $pitch} {
    error "$count pins do not fit between $from and $to um on $layer"
  }
  set index 0
  foreach port $ports {
    set x [expr {$from + ($index + 0.5) * $step}]
    set track [expr {round(($x * $dbu - $origin) / double($pitch))}]
    set x [expr {($origin + $track * $pitch) / double($dbu)}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size {0.024 0.096} -force_to_die_boundary
    incr index
  }
}

# ------------------------------------------------------------------------------
# North edge: host channel
# ------------------------------------------------------------------------------

# Requests on the west half and responses on the east half, mirrored about
# the centre so that the handshake bits of both stand next to it.
set edge_margin 2.0
set request  [ports_of {host_req_data* host_req_header* host_req_valid host_req_ready}]
set response [ports_of {host_rsp_ready host_rsp_valid host_rsp_header* host_rsp_data*}]
place_row $request  north M5 $edge_margin [expr {$centre - 0.5}]
place_row $response north M5 [expr {$centre + 0.5}] [expr {$die_width - $edge_margin}]

# ------------------------------------------------------------------------------
# South edge: memory, clock, lock, crypto, configuration, scan
# ------------------------------------------------------------------------------

# The clock pin stands at the centre of the edge. Memory takes the west half.
# Crypto and lock pins end the east half, which faces the top's arbiter and
# lock table when the slice is placed west of the centre (and, mirrored, east
# of it).
set grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set tracks [$grid getGridX]
set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set clock_track [expr {round(($centre * $dbu - [lindex $tracks 0]) / double($pitch))}]
set clock_x [expr {([lindex $tracks 0] + $clock_track * $pitch) / double($dbu)}]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0.048] \
  -pin_size {0.024 0.096} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$clock_x + 0.48}] 0.048] \
  -pin_size {0.024 0.096} -force_to_die_boundary

set memory [ports_of {mem_req_valid mem_req_ready mem_req_header* mem_req_data* \
                      mem_rsp_valid mem_rsp_header* mem_rsp_data*}]
set shared [ports_of {scan_en scan_mode scan_in* scan_out* cfg_host* cfg_enable cfg_key* \
                      lock_req_* lock_grant lock_done_* \
                      crypto_req_* crypto_rsp_*}]
place_row $memory south M5 $edge_margin [expr {$centre - 1.0}]
place_row $shared south M5 [expr {$centre + 1.0}] [expr {$die_width - $edge_margin}]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

# A port that no group above names would be left to the pin placer
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: [lrange $unplaced 0 19]"
}
