# ------------------------------------------------------------------------------
# eco_repair.tcl : timing repair on a routed database
# ------------------------------------------------------------------------------

# Runs in the flow's environment (make run). ECO_INPUT and ECO_OUTPUT name the
# databases and ECO_SDC the level's constraints. ECO_SPEF_<CORNER> (for
# example ECO_SPEF_SLOW) gives each corner's parasitics, and the flow's own
# SPEF beside the input serves every corner without them.
source $::env(SCRIPTS_DIR)/util.tcl

proc eco_env {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}

set input          $::env(ECO_INPUT)
set output         $::env(ECO_OUTPUT)
set sdc            [eco_env ECO_SDC $::env(SDC_FILE)]
set setup_margin   [eco_env ECO_SETUP_MARGIN [eco_env SETUP_SLACK_MARGIN 0]]
set hold_margin    [eco_env ECO_HOLD_MARGIN [eco_env HOLD_SLACK_MARGIN 0]]
set route_retries  [eco_env ECO_ROUTE_RETRIES 3]
set route_passes   [eco_env ECO_ROUTE_PASSES [eco_env DETAILED_ROUTE_END_ITERATION 64]]
set antenna_rounds [eco_env ECO_ANTENNA_ROUNDS [eco_env MAX_REPAIR_ANTENNAS_ITER_DRT 0]]
if {[eco_env SKIP_ANTENNA_REPAIR_POST_DRT 0]} {
  set antenna_rounds 0
}
set setup_args     [eco_env ECO_SETUP_ARGS ""]
set hold_args      [eco_env ECO_HOLD_ARGS ""]
set size_only      [eco_env ECO_SIZE_ONLY 0]
set hold_swaps     [eco_env ECO_HOLD_SWAPS $size_only]
set corners [eco_env CORNERS ""]
set_thread_count [eco_env ECO_THREADS $::env(NUM_CORES)]

# ==============================================================================
# Timing
# ==============================================================================
# The port budgets follow the clock tree, so the constraints are read after
# the parasitics.
proc eco_constraints {} {
  set ::clock_tree_built 1
  log_cmd read_sdc $::sdc
  set_propagated_clock [all_clocks]
}

proc eco_timing {stage} {
  set corners [expr {[llength $::corners] ? $::corners : {{}}}]
  foreach corner $corners {
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    puts [format "ECO %-6s %-5s setup WNS %9.2f TNS %11.2f   hold WNS %9.2f TNS %11.2f" $stage \
      [expr {$corner eq "" ? "-" : $corner}] \
      [sta::worst_slack -max {*}$scope] [sta::total_negative_slack -max {*}$scope] \
      [sta::worst_slack -min {*}$scope] [sta::total_negative_slack -min {*}$scope]]
  }
  puts [format "ECO %-6s slew %d  capacitance %d violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Each corner reads its SPEF on its own. One read for all corners left
# fast-corner hold a few ps off.
proc eco_read_spef {spefs} {
  if {[llength $::corners] == 0} {
    log_cmd read_spef [lindex $spefs 1]
    return
  }
  foreach corner $::corners {
    if {![dict exists $spefs $corner]} {
      error "eco_repair: no SPEF for corner $corner"
    }
    log_cmd read_spef -corner $corner [dict get $spefs $corner]
  }
}

# ==============================================================================
# Database and parasitics
# ==============================================================================
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $input
source $::env(PLATFORM_DIR)/setRC.tcl
# A level with a measured wire model (LEVEL_RC_TCL) estimates the nets that
# the repair changes with it.
if {[env_var_exists_and_non_empty LEVEL_RC_TCL]} {
  source $::env(LEVEL_RC_TCL)
  set_wire_rc -clock -layer M5
}
set block [ord::get_db_block]

# Fillers go before any estimate. Removed after it, they leave the estimator
# inconsistent (EST-0104).
log_cmd remove_fillers

# The resizer builds its trees from the global routes, and those read with a
# routed database miss pins (RSZ-0074), so the design is routed globally
# afresh. The nets that the repair changes are estimated from those routes,
# and every other net keeps its extracted parasitics. On the routed top the
# incremental global route stopped in the setup repair's 250th move on an
# edge usage of 65535 (GRT-0228), so its ECO estimates the changed nets from
# placement (ECO_ESTIMATE), and the global route that the detailed router
# needs runs once after the repair.
set global_args [list -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt]
set estimate [eco_env ECO_ESTIMATE global_routing]
if {$estimate eq "global_routing"} {
  log_cmd global_route {*}$global_args
  log_cmd estimate_parasitics -global_routing
} elseif {$estimate eq "placement"} {
  log_cmd estimate_parasitics -placement
} else {
  error "eco_repair: ECO_ESTIMATE is $estimate, not global_routing or placement"
}

# The routed wires are not extracted in this session, since the detailed
# router then lost pins on untouched nets and crashed.
set spefs {}
foreach corner $corners {
  set name ECO_SPEF_[string toupper $corner]
  if {[env_var_exists_and_non_empty $name]} {
    dict set spefs $corner $::env($name)
  }
}
set flow_spef [file rootname $input].spef
if {[dict size $spefs] == 0 && [file exists $flow_spef]} {
  foreach corner [expr {[llength $corners] ? $corners : {all}}] {
    dict set spefs $corner $flow_spef
  }
}
if {[dict size $spefs] > 0} {
  eco_read_spef $spefs
} else {
  puts "ECO: no SPEF, timing from the global routes"
}

eco_constraints
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
eco_timing before

# ==============================================================================
# Repair
# ==============================================================================
# Cells and net pins as they stand, to find what the repair changed
proc eco_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# A master of the same size whose every pin has the same shapes: a twin of
# another threshold voltage
proc eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc eco_same_footprint {old new} {
  set db [ord::get_db]
  set a [$db findMaster $old]
  set b [$db findMaster $new]
  if {$a eq "NULL" || $b eq "NULL"} {
    return 0
  }
  return [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight] &&
                [eco_pin_shapes $a] eq [eco_pin_shapes $b]}]
}

set cells_before [eco_cells]
set pins_before  [eco_net_pins]

# The incremental global route takes the wires off every net of a cell that
# the repair changes, a cell swapped for its twin of another threshold
# voltage included, and the detailed router must then route those nets again.
# With ECO_SIZE_ONLY set, setup is mended by sizing alone without it, and it
# starts only if hold needs buffers.
set incremental 0
proc eco_start_incremental {} {
  if {!$::incremental && $::estimate eq "global_routing"} {
    log_cmd global_route -start_incremental
    set ::incremental 1
  }
}
# An input port whose net reaches a cell other than a buffer gets a port
# buffer of its own, which takes over all of the net's loads. The routed
# fifteenth pass of the top placed scan_in[17] before the stitch made port
# buffers, so the port drove a register's SI straight. Clock ports are left
# to the tree, and ports held by case analysis do not switch.
proc eco_port_buffers {} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "eco_repair: no master BUFx4_ASAP7_75t_L for port buffers"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set core  [$::block getCoreArea]
  set count 0
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports ||
        [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    # A port held by case analysis (scan_en, scan_mode) does not switch.
    set pin [sta::get_port_pin [get_ports [$bterm getName]]]
    if {[sta::pin_case_logic_value $pin] in {0 1}} {
      continue
    }
    set loads {}
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set name [[[$iterm getInst] getMaster] getName]
        if {![string match BUFx* $name] && ![string match HB*x* $name]} {
          set bare 1
        }
      }
    }
    if {!$bare} {
      continue
    }
    set stem   [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $::block $master "${stem}_eco_port_buffer"]
    set output [odb::dbNet_create $::block "${stem}_eco_buffered"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "ECO: port [$bterm getName] buffered by [$buffer getName] ([llength $loads] loads)"
    incr count
  }
  puts "ECO: $count input ports given a port buffer"
  return $count
}

# A cell made outside the resizer leaves its parasitics estimate
# inconsistent (EST-0104 in repair_design on the fifteenth pass), so the
# estimate and the extracted parasitics are read again after a port buffer.
if {!$size_only} {
  if {[eco_port_buffers] > 0} {
    if {$estimate eq "global_routing"} {
      log_cmd global_route {*}$global_args
      log_cmd estimate_parasitics -global_routing
    } else {
      log_cmd estimate_parasitics -placement
    }
    if {[dict size $spefs] > 0} {
      eco_read_spef $spefs
    }
    eco_constraints
    eco_timing buffered
  }
  eco_start_incremental
  log_cmd repair_design -verbose
}
log_cmd repair_timing -setup -setup_margin $setup_margin {*}$setup_args -verbose

# Hold by threshold voltage: with ECO_HOLD_SWAPS (set by ECO_SIZE_ONLY), a
# path under the hold margin first gets its cells, the launching register included and the capturing one
# left out, swapped for their twin of the next higher threshold voltage (SL
# to L, L to R), nearest the endpoint first. A twin has the pins of its cell,
# so every wire stays. A swap is kept only if the endpoint's hold slack rises,
# no output of the cell falls below the lower of the setup margin and its
# setup slack before, the worst setup slack stays at or above the lower of
# the setup margin and its value before the swaps, and no slew or capacitance
# violation is added; otherwise the cell goes back. The platform's unusable
# cells are named by drive and family, never by threshold voltage, so a twin
# of a usable cell is usable. What the swaps leave under the margin goes to
# the hold repair below, which adds buffers and so stops a size-only ECO;
# in an ECO that reroutes, a swapped twin keeps its wires and only the
# buffers' nets are routed again.
proc eco_slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
    return ""
  }
  set twin [expr {$vt eq "SL" ? "${stem}L" : "${stem}R"}]
  if {![eco_same_footprint $master $twin] || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

proc eco_output_slacks {cell} {
  return [lmap pin [get_pins -of_objects $cell -filter "direction == output"] {get_property $pin slack_max}]
}

proc eco_hold_swaps {margin setup_margin} {
  set floor [expr {min($setup_margin, [sta::worst_slack -max])}]
  set slew0 [sta::max_slew_violation_count]
  set cap0  [sta::max_capacitance_violation_count]
  set kept 0
  set undone 0
  for {set round 0} {$round < 4} {incr round} {
    # Path objects do not outlive a change of the netlist, so every path
    # is read into names before the first swap.
    set work {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      # Cells by the names of their pins on the path: a hierarchical pin
      # names a module instance, which has no twin and is passed over.
      set endname [get_full_name [get_property $end endpoint]]
      set endcell [file dirname $endname]
      set cells {}
      foreach point [get_property $end points] {
        set name [file dirname [get_full_name [get_property $point pin]]]
        if {$name ne "." && $name ne $endcell && $name ni $cells} {
          lappend cells $name
        }
      }
      lappend work [list $endname $cells]
    }
    if {[llength $work] == 0} {
      break
    }
    set progress 0
    foreach item $work {
      lassign $item endname cells
      set endpin [sta::find_pin $endname]
      foreach name [lreverse $cells] {
        set before [get_property $endpin slack_min]
        if {$before >= $margin} break
        set cell [sta::find_instance $name]
        if {$cell eq "NULL" || $cell eq ""} continue
        set master [get_property $cell ref_name]
        set twin [eco_slower_twin $master]
        if {$twin eq ""} continue
        set outputs [eco_output_slacks $cell]
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        set after [get_property $endpin slack_min]
        set ok [expr {$after > $before && [sta::worst_slack -max] >= $floor &&
                      [sta::max_slew_violation_count] <= $slew0 &&
                      [sta::max_capacitance_violation_count] <= $cap0}]
        foreach old $outputs new [eco_output_slacks $cell] {
          if {$new < min($setup_margin, $old)} {
            set ok 0
          }
        }
        if {$ok} {
          puts [format "ECO hold swap: %s %s to %s, %s slack %.2f to %.2f" $name $master $twin \
                  [get_full_name $endpin] $before $after]
          incr kept
          set progress 1
        } else {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          incr undone
        }
      }
    }
    if {!$progress} {
      break
    }
  }
  puts "ECO hold swaps: $kept kept, $undone undone"
}
if {$hold_swaps && [sta::worst_slack -min] < $hold_margin} {
  eco_hold_swaps $hold_margin $setup_margin
  eco_timing swapped
}
if {!$size_only || [sta::worst_slack -min] < $hold_margin} {
  eco_start_incremental
  log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_args -verbose
}
if {!$size_only} {
  eco_timing repaired
}

# ==============================================================================
# Legalization of new and resized cells
# ==============================================================================
# Every other cell is LOCKED while the placer runs, so that only the repair's
# own cells move.
set added   0
set resized 0
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "ECO cells: $added added, $resized resized, $removed removed"
set added_masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    dict incr added_masters [[$inst getMaster] getName]
  }
}
dict for {master count} $added_masters {
  puts [format "ECO added %6d %s" $count $master]
}

# Sizing alone: if every change is a swap for a twin, the swaps are written
# out and applied to the routed input in a session of their own
# (flow/eco_swap.tcl), which keeps every wire. Anything else stops the ECO.
if {$size_only} {
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    set old [lindex [dict get $cells_before $name] 0]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {![eco_same_footprint $old $new]} {
      error "eco_repair: size-only ECO resized $name from $old to $new, which is no twin"
    }
    lappend swaps [list $name $old $new]
  }
  if {$added > 0 || $removed > 0} {
    error "eco_repair: size-only ECO added $added and removed $removed cells"
  }
  set channel [open $::env(ECO_SWAPS) w]
  foreach swap $swaps {
    puts $channel $swap
  }
  close $channel
  eco_timing repaired
  puts "ECO result: [llength $swaps] cells swapped for a twin, written to $::env(ECO_SWAPS)"
  exit
}

# A new cell that abuts an untouched one can cover that cell's only pin
# access (the router then stops with DRT-1231 on an SE pin of the scan
# enable tree beside a new hold buffer), so new cells keep a free site on
# either side. Resized cells keep their place where it is legal.
set moved {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend moved [$inst getName]
  }
}
# Each instance is found by its own name: get_cells reads a list of names
# with escaped brackets as patterns and misses them.
if {[llength $moved] > 0} {
  set_placement_padding -instances [lmap name $moved {sta::find_instance $name}] -left 1 -right 1
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==============================================================================
# Routing
# ==============================================================================
# A net is rerouted where its pins changed or any of its cells moved or
# changed master, except for a master of the same size whose every pin has
# the same shapes (a twin of another threshold voltage).
set cells_after [eco_cells]
set touched [dict create]
set twins 0
dict for {name cell} $cells_after {
  if {[dict exists $cells_before $name]} {
    set before [dict get $cells_before $name]
    if {[lrange $before 1 end] eq [lrange $cell 1 end] && [lindex $before 0] ne [lindex $cell 0] &&
        [eco_same_footprint [lindex $before 0] [lindex $cell 0]]} {
      incr twins
      continue
    }
  }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for {name pins} [eco_net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}

# A new, moved or resized cell can sit where another net's wire runs on the cell's
# own layers (ECO_NEAR_LAYERS: M1, its vias to M2 and M2 by default), in the
# sites that the fillers held. The router cannot move a net that it does not
# reroute, so such a net's wires are taken off and it is routed again too.
# Nets with a non-default rule (the clock tree's) are kept and counted.
proc eco_near_nets {cells layers margin} {
  set block $::block
  set bucket 2000
  set grid [dict create]
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [$box yMin]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [$box yMax]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        dict lappend grid "$bx,$by" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  proc eco_hits {grid bucket x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        if {![dict exists $grid "$bx,$by"]} continue
        foreach b [dict get $grid "$bx,$by"] {
          lassign $b a0 b0 a1 b1
          if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
            return 1
          }
        }
      }
    }
    return 0
  }
  set near {}
  set rule_nets 0
  set decoder [odb::dbWireDecoder]
  set half 30
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $::touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set prev {}
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
          $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set prev {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $prev] == 2 && $layer in $layers} {
          lassign $prev px py
          lassign $point qx qy
          set hit [eco_hits $grid $bucket [expr {min($px, $qx) - $half}] [expr {min($py, $qy) - $half}] \
                     [expr {max($px, $qx) + $half}] [expr {max($py, $qy) + $half}]]
        }
        set prev $point
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {[llength $prev] == 2 && ($bottom in $layers || $top in $layers)} {
          lassign $prev px py
          set hit [eco_hits $grid $bucket [expr {$px - 2 * $half}] [expr {$py - 2 * $half}] \
                     [expr {$px + 2 * $half}] [expr {$py + 2 * $half}]]
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
    if {$hit} {
      if {[$net getNonDefaultRule] ne "NULL"} {
        incr rule_nets
      } else {
        lappend near [$net getName]
      }
    }
  }
  return [list $near $rule_nets]
}

set near_layers [eco_env ECO_NEAR_LAYERS {M1 M2}]
if {[llength $near_layers] > 0} {
  set placed {}
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
      lappend placed $name
    }
  }
  lassign [eco_near_nets $placed $near_layers 54] near rule_near
  foreach name $near {
    dict set touched $name 1
  }
  puts "ECO nets: [llength $near] nets with wires on [join $near_layers {, }] over [llength $placed] new or moved cells rerouted; $rule_near rule nets there kept"
}

# A net of two or more pins that the incremental global route left without
# a wire is routed again too.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set touched [$net getName] 1
  }
}

proc eco_unroute {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "ECO nets: [dict size $touched] touched, [eco_unroute [dict keys $touched]] wires removed; $twins cells swapped for a twin in place"

if {[dict size $touched] > 0} {
  if {$incremental} {
    log_cmd global_route -end_incremental {*}$global_args
  } elseif {$estimate eq "placement"} {
    # On the routed top this route ended in congestion (GRT-0116) after 30
    # minutes on one thread, so it keeps its guides despite the overflow and
    # leaves the rest to the detailed router.
    log_cmd global_route {*}$global_args -congestion_iterations 10 -allow_congestion -verbose
  }

  # The fresh global route above gave every net a guide, and the detailed
  # router then routed the whole level again. Only the touched nets keep
  # theirs, and the clock nets with a non-default rule keep their wires
  # through a copy (flow/ite/keep_wires.tcl).
  source [file join [file dirname [info script]] ite keep_wires.tcl]

  set detail_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $route_passes -verbose 1]
  foreach {variable flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[env_var_exists_and_non_empty $variable]} {
      lappend detail_args $flag $::env($variable)
    }
  }

  # The router can stop on a pin without access (DRT-1231) on a net that the
  # repair never touched. That net's wires go too, and the route runs again.
  # The error that Tcl catches holds only the message's code, so the pins are
  # read from the run's own log (ECO_LOG, the flow's log of this session).
  proc eco_route_log_tail {} {
    if {![env_var_exists_and_non_empty ECO_LOG] || ![file exists $::env(ECO_LOG)]} {
      return ""
    }
    flush stdout
    after 2000
    set channel [open $::env(ECO_LOG)]
    set text [read $channel]
    close $channel
    # Only what this route printed: from its last start on
    set start [string last "detailed_route" $text]
    return [string range $text [expr {max($start, 0)}] end]
  }

  proc eco_route {} {
    for {set round 0} {1} {incr round} {
      set kept [keep_wires_save $::touched]
      set failed [catch {log_cmd detailed_route {*}$::detail_args} message]
      keep_wires_restore $kept
      if {!$failed} {
        return
      }
      if {![string match *DRT-1231* $message] || $round >= $::route_retries} {
        error $message
      }
      set names {}
      foreach {match name} [regexp -all -inline {net (\S+?)\.?(?:\s|$)} $message] {
        lappend names $name
      }
      append message "\n" [eco_route_log_tail]
      foreach {match inst pin} [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $message] {
        set instance [$::block findInst $inst]
        if {$instance eq "NULL"} {
          set instance [$::block findInst [string map {\\ {}} $inst]]
        }
        if {$instance eq "NULL"} {
          continue
        }
        set iterm [$instance findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
      if {[llength $names] == 0} {
        error "eco_repair: no net named in: $message"
      }
      puts "ECO route: DRT-1231, wires of [join $names] removed, round [expr {$round + 2}]"
      eco_unroute $names
    }
  }
  eco_route

  source [file join [file dirname [info script]] ite drc_markers.tcl]
  set route_markers [drc_markers $::env(REPORTS_DIR)/eco_route_drc.rpt eco_repair]
  set ours [keep_wires_own_markers $route_markers $touched]
  puts "ECO route: [llength $route_markers] markers, $ours naming a rerouted net"

  # Rerouted long nets can break the antenna rules again.
  for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
    if {[repair_antennas]} {
      eco_route
    }
  }

} else {
  puts "ECO route: no net touched, the routing stands"
}

if {![design_is_routed]} {
  error "eco_repair: unrouted nets after the ECO"
}

# ==============================================================================
# Fill, supplies and result
# ==============================================================================
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  log_cmd filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
write_db $output
write_sdc -no_timestamp [file rootname $output].sdc

# Timing after the ECO, from the new wires
if {[env_var_exists_and_non_empty RCX_RULES]} {
  set spef [file rootname $output].spef
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  set spefs {}
  foreach corner [expr {[llength $corners] ? $corners : {all}}] {
    dict set spefs $corner $spef
  }
  eco_read_spef $spefs
} else {
  log_cmd estimate_parasitics -global_routing
}
eco_constraints
eco_timing after
puts "ECO result: $added cells added, $resized resized, $removed removed, [dict size $touched] nets rerouted"
