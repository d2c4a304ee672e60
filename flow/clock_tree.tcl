# ------------------------------------------------------------------------------
# clock_tree.tcl : SRAM clock pins around the tree builder
# ------------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own and clocks them
# well before the registers that they talk to, which costs hold buffers at
# every SRAM input. Their clock pins are taken off before the tree is built,
# and each is hung afterwards on the register leaf nearest to it.

proc clock_tree_release_srams {patterns} {
  global clock_tree_srams
  set clock_tree_srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern [$master getName]]} { set hit 1 }
    }
    if {!$hit} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "SRAM [$inst getName] has no clock net"
    }
    lappend clock_tree_srams [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "clock_tree: [llength $clock_tree_srams] SRAM clock pins taken off the tree"
}

# Register sinks: flops and clock gates
proc clock_tree_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
}

proc clock_tree_is_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]
}

# Leaf nets below a root net, each with its driver's location
proc clock_tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[clock_tree_is_sink $iterm]} {
        incr sinks
      } elseif {[clock_tree_is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_tree_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# Earliest clock arrival, over all corners, at the registers that launch into
# an instance's inputs
proc clock_tree_launch_arrival {inst} {
  set earliest ""
  set block [ord::get_db_block]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    lappend queue [list [$iterm getNet] 0]
  }

  # A few gates back from each input to the launching registers
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || $depth > 4} continue
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set clock [$source findITerm CLK]
      if {$clock ne "NULL"} {
        set arrival [get_property [get_pins "[$source getName]/CLK"] arrival_min_rise]
        if {$arrival ne "" && $arrival ne "INF" && ($earliest eq "" || $arrival < $earliest)} {
          set earliest $arrival
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          lappend queue [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $earliest
}

# Every net of the tree that no clock gate sits above
proc clock_tree_free_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![clock_tree_is_buffer $inst] || [regexp {^clock_tree_(sram|trunk)_} [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Each SRAM gets a buffer at its clock pin, fed from the tree net nearest to
# it among those that arrive between margin and margin + window ahead of the
# SRAM's launching registers. The SRAM then samples its inputs before the
# next launch, which holds its 50 ps hold time with few buffers. The window
# keeps the read data from arriving too early at their capturing registers:
# taken from the nearest net alone, the top's tag SRAMs were clocked 240 ps
# ahead of their registers, and each read bit needed about ten hold buffers.
# Where no net arrives inside the window, the latest early enough is taken.
proc clock_tree_hang_srams {{margin 30} {buffer BUFx4_ASAP7_75t_L} {window 60}} {
  global clock_tree_srams
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set index 0
  foreach entry $clock_tree_srams {
    lassign $entry inst_name root_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $root_name]
    set iterm [$inst findITerm clk]
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set target [clock_tree_launch_arrival $inst]

    set best ""
    set best_distance -1
    set best_arrival ""
    set latest ""
    set latest_distance -1
    set latest_arrival ""
    foreach net [clock_tree_free_nets $root] {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} {
        set arrival 0
        set location [list $pin_x 0]
        foreach bterm [$net getBTerms] {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          set location [list [$box xMin] [$box yMin]]
        }
      } else {
        set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_min_rise]
        set location [lrange [$driver getAvgXY] 1 2]
      }
      if {$target ne "" && $arrival > $target - $margin} continue
      lassign $location x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$latest eq "" || $arrival > $latest_arrival + 5.0 ||
          (abs($arrival - $latest_arrival) <= 5.0 && $distance < $latest_distance)} {
        set latest $net
        set latest_distance $distance
        set latest_arrival $arrival
      }
      if {$target ne "" && $arrival < $target - $margin - $window} continue
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      set best $latest
      set best_distance $latest_distance
      set best_arrival $latest_arrival
    }
    if {$best eq ""} {
      set best $root
      set best_arrival 0
    }

    set name clock_tree_sram_$index
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set driver [odb::dbInst_create $block $master ${name}_buf]
    $driver setLocation [expr {round($pin_x) - [$master getWidth]}] [expr {round($pin_y)}]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $best
    [$driver findITerm Y] connect $net
    $iterm connect $net
    incr index

    puts [format "clock_tree: %s clk from %s (%.1f ps, launch %s ps), %.1f um away" $inst_name \
      [$best getName] $best_arrival $target [expr {$best_distance / double($dbu)}]]
  }
}

# ==============================================================================
# Top trunk to the partitions
# ==============================================================================
# The tree builder treats the partitions and the clock gates alike as macro
# sinks and delays the whole register tree to the partitions' stated
# insertion, which put the top's registers near 690 ps at SS. The partitions'
# clock pins are therefore taken off as well, and fed afterwards by a trunk of
# their own from the clock pin, while the register tree's root is delayed
# until the top's registers arrive with the partitions' registers.
proc clock_tree_release_blocks {masters} {
  global clock_tree_blocks
  set clock_tree_blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set iterm [$inst findITerm clk_core]
    lappend clock_tree_blocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "clock_tree: [llength $clock_tree_blocks] partition clock pins taken off the tree"
}

proc clock_tree_new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_tree_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A chain of buffers, at most step um apart, from the clock pin along the
# south edge and then up to each partition's clock pin
proc clock_tree_build_trunk {{buffer BUFx16f_ASAP7_75t_L} {step 60.0}} {
  global clock_tree_blocks
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set index  0
  foreach entry $clock_tree_blocks {
    lassign $entry inst_name root_name
    set root [$block findNet $root_name]
    set bterm [lindex [$root getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {[$box yMax] + 2 * $dbu}]
    set iterm [[$block findInst $inst_name] findITerm clk_core]
    lassign [lrange [$iterm getAvgXY] 1 2] x1 y1
    set y1 [expr {$y1 - 3 * $dbu}]

    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count  [expr {max(1, int(ceil($length / $step)))}]
    set net $root
    for {set i 1} {$i <= $count} {incr i} {
      # Along the south edge first, then straight up
      set along [expr {$i * $length / $count * $dbu}]
      set run   [expr {abs($x1 - $x0)}]
      if {$along <= $run} {
        set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($along - $run)}]
      }
      set name clock_tree_trunk_${index}_$i
      set inst [clock_tree_new_buffer $master $name $x $y]
      [$inst findITerm A] connect $net
      set net [clock_tree_new_net ${name}_net]
      [$inst findITerm Y] connect $net
    }
    $iterm connect $net
    puts [format "clock_tree: %s fed through %d buffers over %.0f um" $inst_name $count $length]
    incr index
  }
}
