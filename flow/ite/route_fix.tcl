# ------------------------------------------------------------------------------
# route_fix.tcl : reroute the nets at the router's last markers
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

set input      $::env(ROUTE_FIX_INPUT)
set output     $::env(ROUTE_FIX_OUTPUT)
set drc_in     $::env(ROUTE_FIX_DRC_IN)
set drc_out    $::env(ROUTE_FIX_DRC_OUT)
set iterations [expr {[env_var_exists_and_non_empty ROUTE_FIX_ITERATIONS] ? $::env(ROUTE_FIX_ITERATIONS) : 10}]
set halo       [expr {[env_var_exists_and_non_empty ROUTE_FIX_HALO] ? $::env(ROUTE_FIX_HALO) : 0.5}]

# ==============================================================================
# Router's report
# ==============================================================================
# Each marker is three lines: type, sources, box (flow/ite/drc_markers.tcl).
source [file join [file dirname [info script]] drc_markers.tcl]
proc route_fix_markers {file} {
  return [drc_markers $file route_fix]
}

set markers [route_fix_markers $drc_in]
puts "route_fix: [llength $markers] markers in $drc_in"
if {[llength $markers] == 0} {
  puts "route_fix: no markers, so no database is read or written"
  exit
}

# ==============================================================================
# Database
# ==============================================================================
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $input
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
if {![design_is_routed]} {
  error "route_fix: $input has unrouted nets"
}

proc route_fix_signal {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

# Net names in the report are the database's own, escapes included
proc route_fix_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# ==============================================================================
# Nets named in the markers
# ==============================================================================
set touched [dict create]
set unnamed {}
set index 0
foreach marker $markers {
  set layer [$tech findLayer [dict get $marker layer]]
  if {$layer eq "NULL"} {
    error "route_fix: $drc_in line [dict get $marker line]: no layer [dict get $marker layer]"
  }
  dict set marker level [$layer getNumber]
  set named 0
  foreach source [dict get $marker sources] {
    lassign $source kind name
    if {$kind eq "net"} {
      set net [route_fix_find_net $name]
      if {$net eq "NULL"} {
        error "route_fix: $drc_in line [dict get $marker line]: no net $name in $input"
      }
      if {[route_fix_signal $net]} {
        dict set touched [$net getName] named
        incr named
      }
    } elseif {[$block findInst [string map {\\ {}} $name]] eq "NULL" && [$block findInst $name] eq "NULL"} {
      error "route_fix: $drc_in line [dict get $marker line]: no instance $name in $input"
    }
  }
  if {$named == 0} {
    lappend unnamed $index
  }
  lset markers $index $marker
  incr index
}

# ==============================================================================
# Nets whose wires reach a marker
# ==============================================================================
# Every marker's box, widened by the halo, is filed in 5 um bins by layer.
# A wire segment reaches a marker on the marker's layer, a via on any of its
# three layers. A patch counts at the point it hangs from, which is within
# a wire width of it.
set bin [expr {5 * $dbu}]
set reach [expr {round($halo * $dbu)}]
set bins [dict create]
set index 0
foreach marker $markers {
  lassign [dict get $marker box] x1 y1 x2 y2
  set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  lset markers $index [dict set marker dbu_box $box]
  lassign $box x1 y1 x2 y2
  set level [dict get $marker level]
  for {set bx [expr {($x1 - $reach) / $bin}]} {$bx <= ($x2 + $reach) / $bin} {incr bx} {
    for {set by [expr {($y1 - $reach) / $bin}]} {$by <= ($y2 + $reach) / $bin} {incr by} {
      dict lappend bins "$level,$bx,$by" $index
    }
  }
  incr index
}

# Marker indices that a box on the given layers reaches, within the halo
# (margin) or on the box itself (margin 0)
proc route_fix_hits {levels x1 y1 x2 y2 margin} {
  set found {}
  foreach level $levels {
    for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
      for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
        if {![dict exists $::bins "$level,$bx,$by"]} {
          continue
        }
        foreach index [dict get $::bins "$level,$bx,$by"] {
          lassign [dict get [lindex $::markers $index] dbu_box] mx1 my1 mx2 my2
          if {$x1 <= $mx2 + $margin && $x2 >= $mx1 - $margin && $y1 <= $my2 + $margin && $y2 >= $my1 - $margin} {
            lappend found $index
          }
        }
      }
    }
  }
  return $found
}

proc route_fix_via_levels {via} {
  set bottom [[$via getBottomLayer] getNumber]
  set top    [[$via getTopLayer] getNumber]
  set levels {}
  for {set level $bottom} {$level <= $top} {incr level} {
    lappend levels $level
  }
  return $levels
}

# Marker indices reached by one net's wires, each with 1 when the wire
# crosses the marker's own box
proc route_fix_net_hits {net} {
  set hits [dict create]
  set decoder $::decoder
  $decoder begin [$net getWire]
  set previous {}
  set level 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set shapes {}
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      set level [[$decoder getLayer] getNumber]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous eq {}} {
        set previous $point
      }
      lassign $previous px py
      lassign $point x y
      lappend shapes [list $level [expr {min($px, $x)}] [expr {min($py, $y)}] [expr {max($px, $x)}] [expr {max($py, $y)}]]
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$previous ne {}} {
        lassign $previous x y
        lappend shapes [list [route_fix_via_levels $via] $x $y $x $y]
      }
      set level [[$decoder getLayer] getNumber]
    } elseif {$opcode == $odb::dbWireDecoder_RECT && $previous ne {}} {
      lassign $previous x y
      lappend shapes [list $level $x $y $x $y]
    }
    foreach shape $shapes {
      lassign $shape levels x1 y1 x2 y2
      set near [route_fix_hits $levels $x1 $y1 $x2 $y2 $::reach]
      if {[llength $near] == 0} {
        continue
      }
      foreach index $near {
        if {![dict exists $hits $index]} {
          dict set hits $index 0
        }
      }
      foreach index [route_fix_hits $levels $x1 $y1 $x2 $y2 0] {
        dict set hits $index 1
      }
    }
  }
  return $hits
}

set decoder [odb::dbWireDecoder]
set crossing [dict create]
set nearby 0
foreach net [$block getNets] {
  if {![route_fix_signal $net] || [$net getWire] eq "NULL"} {
    continue
  }
  set hits [route_fix_net_hits $net]
  if {[dict size $hits] == 0} {
    continue
  }
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] nearby
    incr nearby
  }
  dict for {index on_box} $hits {
    if {$on_box} {
      dict lappend crossing $index [$net getName]
    }
  }
}

# A marker that names no signal net takes the signal nets crossing its box
foreach index $unnamed {
  set marker [lindex $markers $index]
  if {![dict exists $crossing $index]} {
    error "route_fix: $drc_in line [dict get $marker line]: [dict get $marker type] on [dict get $marker layer] names no signal net and no signal wire crosses its box"
  }
  puts "route_fix: marker at line [dict get $marker line] names no signal net, taking [join [dict get $crossing $index] { }]"
}
puts "route_fix: [expr {[dict size $touched] - $nearby}] nets named, $nearby more within $halo um, [dict size $touched] to reroute"

# ==============================================================================
# Incremental route
# ==============================================================================
# The global router reroutes only the nets whose pins changed, so one pin of
# each net is disconnected and connected again once its wires are gone.
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
log_cmd global_route -start_incremental

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 0} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  } else {
    set bterm [lindex [$net getBTerms] 0]
    $bterm disconnect
    $bterm connect $net
  }
}

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_fix_congestion.rpt
foreach name [dict keys $touched] {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    error "route_fix: $name has no global route"
  }
}

# Only the nets with guides are rerouted; the others keep their wires, the
# rule nets through a copy (flow/ite/keep_wires.tcl)
source [file join [file dirname [info script]] keep_wires.tcl]
set kept [keep_wires_save $touched]
set detail_args [list -output_drc $drc_out -droute_end_iter $iterations -verbose 1]
foreach {variable flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend detail_args $flag $::env($variable)
  }
}
file delete $drc_out
log_cmd detailed_route {*}$detail_args
keep_wires_restore $kept

# ==============================================================================
# Result
# ==============================================================================
# A marker that names a rerouted net stops the stage. The others name only
# kept nets: the rule nets' tapered vias as the router reads them, or what
# was there before; the sign-off's routing check judges the written result.
set after [route_fix_markers $drc_out]
set ours [keep_wires_own_markers $after $touched]
puts "route_fix: [llength $markers] markers before; after, $ours name a rerouted net and [expr {[llength $after] - $ours}] only kept nets"
if {$ours > 0} {
  error "route_fix: $ours markers on rerouted nets remain ($drc_out), no database written"
}
if {![design_is_routed]} {
  error "route_fix: unrouted nets after the detailed route, no database written"
}
global_connect
log_cmd write_db $output
