# ------------------------------------------------------------------------------
# clock.tcl : ite trunk to the slices and the band's clusters
# ------------------------------------------------------------------------------

# The tree builder builds the band's register tree alone. The slices get a
# trunk of their own from the clock pin after it, and the node cache SRAMs
# join the register tree's leaves.
clock_tree_release_srams {fakeram7_64x256 fakeram7_64x28}
clock_tree_release_blocks {ite_slice}

# The tree's legalization keeps the lock table's padding.
source $::env(DESIGN_DIR)/padding.tcl
source $::env(DESIGN_DIR)/repair.tcl

# After the tree: the trunk, then the register tree's root delayed to the
# slices' own insertion at SS, read from their slow view, less 40 ps for
# the spread of their registers below their latest one
proc clock_tree_level_after {} {
  clock_tree_build_trunk BUFx16f_ASAP7_75t_SL
  clock_input_buffer clk_core
  set library [get_property [get_libs ite_slice_slow] filename]
  set insertion [clock_tree_block_insertion $library clk_core 40]
  clock_tree_balance_root $insertion BUFx8_ASAP7_75t_SL
  clock_tree_balance_blocks $insertion BUFx8_ASAP7_75t_SL
  clock_mend_far_registers clk_core
  clock_balance_registers
  scan_enable_repair
}

# The clock port's net ran 44 fF, 30 of them wire, to the trunk's first
# buffers and the tree's roots up to 75 um from the pin, and sign-off drives
# every input with a BUFx4: the fifth pass read 70 to 103 ps of delay and
# 185 to 206 ps of slew at SS before the first buffer. A buffer at the pin
# takes that load, so the port drives one input. The trunk and the root's
# balance then start from its output.
proc clock_input_buffer {port {buffer BUFx16f_ASAP7_75t_SL}} {
  global clock_tree_blocks
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock_input_buffer: no port $port"
  }
  set net    [$bterm getNet]
  set master [[ord::get_db] findMaster $buffer]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {[$box yMax] + $dbu}]
  set inst [clock_tree_new_buffer $master clock_tree_input $x $y]
  set output [clock_tree_new_net clock_tree_input_net]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    $iterm disconnect
    $iterm connect $output
    incr moved
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set entries {}
  foreach entry $clock_tree_blocks {
    lappend entries [list [lindex $entry 0] [$output getName]]
  }
  set clock_tree_blocks $entries
  puts "clock_tree: $buffer at the $port pin drives its $moved loads"
}

# scan_en and scan_mode are constant in both modes, so the repair of the
# placement and of the tree skips their nets, as it skips any constant net.
# The top's scan enable tree (flow/scan_stitch.tcl) spans the whole band: in
# the fourth pass the port's net and the tree's upper levels ran up to 1.65 ns
# of slew at sign-off against 0.32 ns (347 pins over at SS). Its nets are
# repaired here with the constants lifted for the repair alone; the flow runs
# func, so both are held at 0 again after it.
proc scan_enable_repair {} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# The root's balance compares the top's registers with the partitions' mean,
# but the trunks differ: the outer slices are fed through seven buffers over
# 365 um and the inner ones through three over 179 um, so that the inner
# slices' clock pins saw their clock up to 190 ps before the outer ones', and
# the tree builder's own latency balance across the band's clock gates left
# the top's registers 100 to 140 ps after the inner slices' registers in the
# fourth pass. Each
# slice whose registers (its pin's arrival plus its own insertion) come more
# than 10 ps before the top's registers gets delay buffers at its clock pin,
# one at a time. A slice later than the top's registers is left as it is.
proc clock_tree_balance_blocks {block_insertion {buffer BUFx8_ASAP7_75t_L} {limit 12}} {
  global clock_tree_blocks
  estimate_parasitics -placement
  set target [clock_tree_mean_register_arrival]
  foreach entry $clock_tree_blocks {
    set inst [lindex $entry 0]
    for {set added 0} {1} {incr added} {
      set arrival [expr {[get_property [get_pins $inst/clk_core] arrival_max_rise] + $block_insertion}]
      puts [format "clock_tree: %s registers at %.1f ps, top's registers at %.1f ps, %d delay buffers" \
        $inst $arrival $target $added]
      if {$arrival >= $target - 10 || $added >= $limit} {
        break
      }
      set name clock_tree_block_delay_${inst}_$added
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $inst/clk_core] -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
    }
  }
}

# The tree builder clusters sinks at most 24 um apart (CTS_ARGS), but a few
# registers of the top's
# fourth pass still hung on a leaf buffer 40 to 86 um away: a lock table
# register at x 518 um on a leaf of the crypto arbiter's registers at x 412 to
# 447 um read 801 ps of insertion and 239 ps of clock slew in the flat clock
# tree check, the latest sink of the whole engine. Each register farther than
# the limit from its leaf buffer moves to the nearest other leaf of the same
# tree within the limit, whose buffer the builder balanced to the same level.
# Clock gates stay, since their nets carry the builder's latency balance.
proc clock_mend_far_registers {root_name {limit 40.0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set root  [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock_mend_far_registers: no net $root_name"
  }
  # The builder names each leaf clknet_leaf_<n>_<its tree's root net>, and a
  # register moves only between leaves of one tree: the register tree's
  # root (clk_core_regs) runs behind delay buffers that the gates' tree
  # (clk_core) has not.
  set leaves {}
  foreach net [clock_tree_leaves $root] {
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
      lappend leaves [list $net $tree {*}[clock_tree_driver_location $net]]
    }
  }
  if {[llength $leaves] == 0} {
    error "clock_mend_far_registers: no leaf nets below $root_name"
  }
  set moved 0
  set left  0
  foreach entry $leaves {
    lassign $entry net tree dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![clock_tree_is_sink $iterm]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] sx sy
      set distance [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}]
      if {$distance <= $limit} continue
      set best ""
      set best_distance $distance
      foreach other $leaves {
        lassign $other other_net other_tree ox oy
        set d [expr {(abs($sx - $ox) + abs($sy - $oy)) / double($dbu)}]
        if {$other_tree eq $tree && $other_net ne $net && $d < $best_distance} {
          set best $other_net
          set best_distance $d
        }
      }
      if {$best ne "" && $best_distance <= $limit} {
        puts [format "clock_mend: %s from %s (%.1f um) to %s (%.1f um)" \
          [$inst getName] [$net getName] $distance [$best getName] $best_distance]
        $iterm disconnect
        $iterm connect $best
        incr moved
      } else {
        puts [format "clock_mend: %s stays on %s (%.1f um), no leaf within %.0f um" \
          [$inst getName] [$net getName] $distance $limit]
        incr left
      }
    }
  }
  puts "clock_mend: $moved registers moved to a nearer leaf, $left left"
}

# The band's registers spread from 382 to 563 ps at SS after the sixth pass's
# tree (1% to 99%: 430 to 515 ps), against 100 ps of skew across the
# hierarchy. Each register more than the window from the median moves to a
# leaf of the same clock gate's tree (or of the ungated trees) within reach,
# whose registers arrive nearest the median, if that gains 10 ps. A leaf
# takes at most four such registers, which keeps its slew.
proc clock_tree_gate_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ungated
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![clock_tree_is_buffer $inst]} {
      return ungated
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

proc clock_tree_register_pin {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} {
    return ""
  }
  if {[string match ICG* $master] || [[$inst getMaster] isBlock] || [string match u_reg_* [$inst getName]]} {
    return ""
  }
  return [get_pins "[$inst getName]/CLK"]
}

proc clock_balance_registers {{window 35.0} {reach 60.0} {gain 10.0} {per_leaf 4}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set leaves {}
  set arrivals {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_tree_is_buffer [$driver getInst]]} continue
    set sum 0.0
    set count 0
    set sinks {}
    foreach iterm [$net getITerms] {
      set pin [clock_tree_register_pin $iterm]
      if {$pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      set sum [expr {$sum + $arrival}]
      incr count
      lappend sinks [list $iterm $arrival]
      lappend arrivals $arrival
    }
    if {$count == 0} continue
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net [clock_tree_gate_of $net] $x $y [expr {$sum / $count}] $sinks]
  }
  if {[llength $arrivals] == 0} {
    error "clock_balance_registers: no register clock arrivals"
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

  set added [dict create]
  set moved 0
  set left  0
  foreach leaf $leaves {
    lassign $leaf net gate lx ly mean sinks
    foreach sink $sinks {
      lassign $sink iterm arrival
      if {abs($arrival - $median) <= $window} continue
      lassign [[$iterm getInst] getLocation] sx sy
      set best ""
      set best_error [expr {abs($arrival - $median) - $gain}]
      foreach other $leaves {
        lassign $other other_net other_gate ox oy other_mean
        if {$other_gate ne $gate || $other_net eq $net} continue
        if {[dict exists $added [$other_net getName]] && [dict get $added [$other_net getName]] >= $per_leaf} continue
        set distance [expr {(abs($sx - $ox) + abs($sy - $oy)) / double($dbu)}]
        if {$distance > $reach} continue
        set error [expr {abs($other_mean - $median)}]
        if {$error < $best_error} {
          set best $other_net
          set best_error $error
        }
      }
      if {$best eq ""} {
        incr left
        continue
      }
      puts [format "clock_balance: %s from %s (%.1f ps) to %s (its registers %.1f ps off the median)" \
        [[$iterm getInst] getName] [$net getName] $arrival [$best getName] [expr {$best_error}]]
      $iterm disconnect
      $iterm connect $best
      dict incr added [$best getName]
      incr moved
    }
  }
  puts [format "clock_balance: median %.1f ps, %d registers moved, %d outside %.0f ps left" \
    $median $moved $left $window]
}
