# ------------------------------------------------------------------------------
# ci_place_check.tcl : placed database against constraints, macros and supplies
# ------------------------------------------------------------------------------

# Runs in the flow's environment (make run). CHECK_ODB and CHECK_SDC replace
# the placed database and the level's SDC.
set odb $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
}
set sdc $::env(SDC_FILE)
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL  $text"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ==============================================================================
# Constraints that match nothing
# ==============================================================================
# Every object query of the SDC must find something. OpenSTA only warns.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::check_COMMAND {*}$args]
    if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
      fail "sdc: COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $sdc} message]} {
  fail "sdc: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::check_$command $command
}

# ==============================================================================
# Unconstrained endpoints
# ==============================================================================
# Unclocked registers, ports without a delay, unconstrained endpoints, loops
# and clock conflicts all count. The asynchronous inputs have a maximum delay
# in place of an input delay.
estimate_parasitics -placement
# A partition's reset pin has no check of its own in the partition's view,
# so the timer lists it although a set_max_delay bounds the path to it. Such
# a pin counts as constrained when a bounded path ends there.
proc bounded_endpoint {object} {
  set pins [get_pins -quiet $object]
  if {![llength $pins]} {
    return 0
  }
  foreach path_end [find_timing_paths -to $pins -path_delay max] {
    if {[$path_end is_path_delay]} {
      return 1
    }
  }
  return 0
}

foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  foreach object [lrange $problem 1 end] {
    if {$object ni $::env(ASYNC_INPUTS) && ![bounded_endpoint $object]} {
      lappend objects $object
    }
  }
  if {[llength $objects]} {
    fail "timing: [lindex $problem 0] ([llength $objects], first [lrange $objects 0 2])"
  }
}

# ==============================================================================
# Macros
# ==============================================================================
set block [ord::get_db_block]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
    fail "macro: $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro: $name is turned [$inst getOrient]"
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      fail "macro: $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ==============================================================================
# Supplies
# ==============================================================================
set unconnected {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  fail "supply: [llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 2]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getSWires]]} {
    fail "supply: [$net getName] has no grid"
  } elseif {[catch {check_power_grid -net [$net getName]} message]} {
    fail "supply: [$net getName] $message"
  }
}

# ==============================================================================
# Placed timing
# ==============================================================================
set report $::env(REPORTS_DIR)/3_place_check.rpt
set channel [open $report w]
puts $channel "Placed timing of $odb, estimated parasitics, ps"
foreach corner $::env(CORNERS) {
  puts $channel [format "%-6s setup WNS %9.1f  TNS %12.1f  hold WNS %9.1f" $corner \
    [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
close $channel
puts [string trim [exec cat $report]]

if {$failures} {
  puts "Placement check: $failures failures"
  exit 1
}
puts "Placement check: passed"
