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
      if {![clock_tree_is_buffer $inst] || [string match clock_tree_sram_* [$inst getName]]} continue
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
# it among those that arrive a margin ahead of the SRAM's launching
# registers. The SRAM then samples its inputs before the next launch, which
# holds its 50 ps hold time with few buffers, and its read data gain the same
# margin towards their capturing registers.
proc clock_tree_hang_srams {{margin 30} {buffer BUFx4_ASAP7_75t_L}} {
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
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_arrival $arrival
      }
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
