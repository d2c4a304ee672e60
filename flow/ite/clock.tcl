# ------------------------------------------------------------------------------
# clock.tcl : ite trunk to the slices and the band's clusters
# ------------------------------------------------------------------------------

# The tree builder builds the band's register tree alone. The slices get a
# trunk of their own from the clock pin after it, and the node cache SRAMs
# join the register tree's leaves.
clock_tree_release_srams {fakeram7_64x256 fakeram7_64x28}
clock_tree_release_blocks {ite_slice}

# The tree and the repair after it estimate with the top's wire model.
source $::env(DESIGN_DIR)/level_rc.tcl

# The tree's legalization keeps the lock table's padding.
source $::env(DESIGN_DIR)/padding.tcl
source $::env(DESIGN_DIR)/repair.tcl

# The lock table gates clk_core for each entry's registers through its own
# ICGx1, 18 clock gates with 10 to 16 registers each. The tree builder gave
# each a root and two first-level buffers, all BUFx16f, at the centre of its
# registers; the 18 groups overlap, so about 54 of the largest buffers and
# their rule nets stood in one 10 um square of the lock table's region, where
# the eleventh pass's detailed route left 120 of its 140 markers after ten
# passes (Clock tree runs, section 12). An ICGx1 alone drives its registers
# with 119 to 271 ps of slew, so each gated clock gets one buffer at its
# registers' centre instead, and the tree builder leaves both nets alone.
# The band's balance after the tree then sets their delay as for any other
# register.
proc clock_gate_buffers {pattern max_sinks buffer} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "clock_gate_buffers: no master $buffer"
  }
  set skip {}
  set index 0
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]] ||
        [llength $sinks] == 0 || [llength $sinks] > $max_sinks} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $sinks] - [$master getWidth] / 2.0}]
    set y [expr {$y / [llength $sinks] - [$master getHeight] / 2.0}]
    set inst [clock_tree_new_buffer $master clock_gate_buffer_$index $x $y]
    set output [clock_tree_new_net clock_gate_buffer_${index}_net]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    lappend skip [$net getName] [$output getName]
    incr index
  }
  if {$index == 0} {
    error "clock_gate_buffers: no clock gate with at most $max_sinks sinks matches $pattern"
  }
  set_cts_config -skip_nets $skip
  puts "clock_gate_buffers: one $buffer for each of $index clock gates ($pattern), the tree builder skips their [llength $skip] nets"
}
clock_gate_buffers u_lock_table/* 16 BUFx8_ASAP7_75t_SL

# After the tree: the trunk, the slices matched to each other, then the
# band's registers brought to the slices' registers at SS and FF
proc clock_tree_level_after {} {
  clock_long_wires 100.0
  clock_tree_build_trunk BUFx16f_ASAP7_75t_SL
  clock_input_buffer clk_core
  scan_enable_repair
  clock_tree_match_blocks BUFx8_ASAP7_75t_SL
  set target [clock_tree_block_target]
  set step [clock_tree_delay_root {*}$target BUFx8_ASAP7_75t_SL]
  clock_mend_far_registers clk_core
  clock_tree_align {*}$target {*}$step BUFx8_ASAP7_75t_SL
  clock_balance_registers
  clock_tree_report_band {*}$target
}

# The tree builder's own repair split only two clock wires (RSZ-0047), and
# the fifteenth pass kept 19 clock nets over 100 um of half perimeter, up to
# 260 um on the trees of the memory chain's first stage, whose two clock
# gates drive 302 registers each along the band. One such net read 50.2 ps
# of wire delay at FF on the tree's estimate and 93.0 ps on its global
# route, which put the stage's capture clock 80 ps later there, and the
# global route's hold repair met 3,994 endpoints at -52.2 ps that the
# tree's repair had closed. On the same placement, clock wires split at
# 100 um (16 buffers) moved the global route's reading of the tree from
# -58.9 to -46.1 ps hold (TNS -37.9 to -27.8 ns) and from -41.9 to -11.1 ps
# setup, with the band's registers at 519.7 to 576.6 ps at SS (517.0 to
# 572.3 before); split at 60 um (57 buffers) the band's latest register
# came to 592.4 ps, with 21 outside the balance's window (Routing of both
# levels, section 22).
proc clock_long_wires {length} {
  set before [llength [get_cells -hierarchical *]]
  repair_clock_nets -max_wire_length $length
  puts [format "clock_long_wires: clock wires split at %.0f um, %d buffers" \
    $length [expr {[llength [get_cells -hierarchical *]] - $before}]]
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

# The outer slices are fed through seven trunk buffers over 365 um and the
# inner ones through three over 179 um. The inner slices get delay buffers
# at their clock pins, one at a time, while each brings the pin nearer the
# latest slice pin at SS and FF together (the FF error scaled to SS). The
# band's registers are then brought to the slices, not the slices to the
# band, which keeps the outer slices' insertion at the trunk's own.
proc clock_tree_match_blocks {{buffer BUFx8_ASAP7_75t_SL} {limit 12}} {
  global clock_tree_blocks
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latest_ss 0.0
  set latest_ff 0.0
  foreach entry $clock_tree_blocks {
    lassign [clock_tree_arrivals [get_pins [lindex $entry 0]/clk_core]] late early
    if {$late > $latest_ss} {
      set latest_ss $late
      set latest_ff $early
    }
  }
  set scale [expr {$latest_ss / $latest_ff}]
  foreach entry $clock_tree_blocks {
    set inst [lindex $entry 0]
    set pin [get_pins $inst/clk_core]
    # A BUFx8 at a slice pin. The guess decides only the first buffer and
    # each later step is measured: 20.5 to 21.3 ps at SS and 12.0 to 12.3 ps
    # at FF in the tenth pass.
    set step_ss 20.5
    set step_ff 12.0
    for {set added 0} {1} {incr added} {
      lassign [clock_tree_arrivals $pin] late early
      if {$added > 0} {
        set step_ss [expr {$late - $last_ss}]
        set step_ff [expr {$early - $last_ff}]
      }
      set last_ss $late
      set last_ff $early
      puts [format "clock_tree: %s pin at %.1f ps SS and %.1f ps FF, latest pin %.1f and %.1f ps, %d delay buffers" \
        $inst $late $early $latest_ss $latest_ff $added]
      set error [expr {max(abs($late - $latest_ss), abs($early - $latest_ff) * $scale)}]
      set next  [expr {max(abs($late + $step_ss - $latest_ss), abs($early + $step_ff - $latest_ff) * $scale)}]
      if {$next >= $error || $added >= $limit} {
        break
      }
      set name clock_tree_block_delay_${inst}_$added
      insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
    }
  }
}

# ==============================================================================
# Band registers against the slices
# ==============================================================================
# The slice's registers after its clock pin come from the window file that
# the Makefile measures on the routed slice (make slice-window): late
# arrivals at SS and early ones at FF, since the flow's two corners give the
# latest arrival at SS and the earliest at FF. The slice's slow and fast
# views give 229.4 and 133.1 ps (max_clock_tree_path), 87 and 74 ps short of
# its latest registers, and the ninth pass's band was balanced against them.
#
# The step stops before the tree when the file is missing, was measured for
# other views than this run reads, or is older than a slice file that it
# records. Its checksums are not compared, since a rebuilt slice's
# parasitics carry a new date line.
proc clock_tree_read_slice_window {} {
  global clock_tree_slice_window clock_tree_slice_files
  if {[info exists ::env(SLICE_WINDOW)] && $::env(SLICE_WINDOW) ne ""} {
    set window $::env(SLICE_WINDOW)
  } else {
    set window [file join $::env(WORK_HOME) slice_window.tcl]
  }
  if {![file isfile $window]} {
    error "slice window: $window is missing; run make slice-window"
  }
  unset -nocomplain clock_tree_slice_window clock_tree_slice_files
  source $window
  if {![info exists clock_tree_slice_window] || ![info exists clock_tree_slice_files]} {
    error "slice window: $window sets no window or slice files; run make slice-window"
  }
  foreach corner {SS FF} {
    if {[catch {lassign [dict get $clock_tree_slice_window $corner] first last}]
        || ![string is double -strict $first] || ![string is double -strict $last] || $first >= $last} {
      error "slice window: $window gives no $corner window in '$clock_tree_slice_window'"
    }
  }
  set roles [lmap {role recorded checksum} $clock_tree_slice_files {set role}]
  if {[lsort $roles] ne {database fast lef parasitics slow}} {
    error "slice window: $window records '$roles', not the database, parasitics and views"
  }

  set readers {lef BLOCK_LEFS slow BLOCK_SLOW_LIBS fast BLOCK_FAST_LIBS}
  set differ {}
  foreach {role recorded checksum} $clock_tree_slice_files {
    if {[dict exists $readers $role]} {
      set variable [dict get $readers $role]
      if {![info exists ::env($variable)] || [llength $::env($variable)] != 1} {
        error "slice window: $variable must name one file"
      }
      if {[file normalize $::env($variable)] ne [file normalize $recorded]} {
        lappend differ "$role: this run reads $::env($variable), the window was measured with $recorded"
        continue
      }
    }
    if {![file isfile $recorded]} {
      lappend differ "$role: $recorded is missing"
    } elseif {[file mtime $recorded] > [file mtime $window]} {
      lappend differ "$role: $recorded is newer than the window"
    }
  }
  if {[llength $differ] > 0} {
    foreach line $differ {
      puts "clock_tree: slice window: $line"
    }
    error "slice window: $window does not belong to the slice that this run reads; run make slice-window"
  }
  puts "clock_tree: slice window $clock_tree_slice_window ps from $window"
}
clock_tree_read_slice_window

# Band target at each corner. The skew limit allows the band's registers
# from the slices' latest register less 100 ps up to their earliest plus
# 100 ps (and at SS the insertion limit). The band's median goes half its
# spread (90 ps at SS in the first trial on the ninth pass's placement, 53 ps
# in the last) above the earliest time allowed, since the slices' outputs
# into the band (the memory requests into the memory chain) are short: a
# band centred in the window left 3,859 paths from the slices short of hold
# at FF. FF takes the same place in its window, with the limit scaled by the
# slices' own ratio of FF to SS. The spread stays a setting, since the
# band's spread is known only after the alignment that this target steers
# (91.0 ps at SS in the tenth pass).
proc clock_tree_block_target {{skew 100.0} {spread 90.0} {insertion 595.0}} {
  global clock_tree_blocks clock_tree_slice_window
  set late  0.0
  set early 0.0
  foreach entry $clock_tree_blocks {
    set pin [get_pins [lindex $entry 0]/clk_core]
    set late  [expr {$late + [get_property $pin arrival_max_rise] / [llength $clock_tree_blocks]}]
    set early [expr {$early + [get_property $pin arrival_min_rise] / [llength $clock_tree_blocks]}]
  }
  lassign [dict get $clock_tree_slice_window SS] ss_first ss_last
  lassign [dict get $clock_tree_slice_window FF] ff_first ff_last
  set lower_ss  [expr {$late + $ss_last - $skew}]
  set upper_ss  [expr {min($late + $ss_first + $skew, $insertion)}]
  set target_ss [expr {min($lower_ss + $spread / 2.0, ($lower_ss + $upper_ss) / 2.0)}]
  set skew_ff   [expr {$skew * ($ff_first + $ff_last) / ($ss_first + $ss_last)}]
  set lower_ff  [expr {$early + $ff_last - $skew_ff}]
  set upper_ff  [expr {$early + $ff_first + $skew_ff}]
  set target_ff [expr {$lower_ff + ($target_ss - $lower_ss) / ($upper_ss - $lower_ss) * ($upper_ff - $lower_ff)}]
  puts [format "clock_tree: slice pins at %.1f ps SS and %.1f ps FF, band target %.1f ps SS (%.1f to %.1f) and %.1f ps FF (%.1f to %.1f)" \
    $late $early $target_ss $lower_ss $upper_ss $target_ff $lower_ff $upper_ff]
  return [list $target_ss $target_ff]
}

# Every net of the clock port's tree with its clock gate domain and its
# register clock pins. The trunks, the slices' delay buffers and the SRAM
# buffers are left out.
proc clock_tree_walk {root} {
  set records {}
  set queue [list [list $root ungated]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net domain
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^clock_tree_(trunk|block_delay|sram)_} [$inst getName]]} continue
      if {[string match ICG* [$master getName]]} {
        set output [[$inst findITerm GCLK] getNet]
        if {[[$iterm getMTerm] getName] eq "CLK" && $output ne "NULL"} {
          lappend queue [list $output [$inst getName]]
          incr buffers
        }
      } elseif {[clock_tree_is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $domain]
            incr buffers
          }
        }
      } elseif {[clock_tree_is_sink $iterm] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    lappend records [list $net $domain $sinks $buffers]
  }
  return $records
}

proc clock_tree_arrivals {pin} {
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc clock_tree_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# Late arrivals at SS and early ones at FF of a list of register clock pins
proc clock_tree_sink_arrivals {iterms} {
  set result {}
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/CLK"]
    lassign [clock_tree_arrivals $pin] late early
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    lappend result [list $late $early]
  }
  return $result
}

proc clock_tree_percentile {values fraction} {
  set values [lsort -real $values]
  set index [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]
  return [lindex $values $index]
}

proc clock_tree_band_arrivals {} {
  set root [[ord::get_db_block] findNet clock_tree_input_net]
  set arrivals {}
  foreach record [clock_tree_walk $root] {
    lappend arrivals {*}[clock_tree_sink_arrivals [lindex $record 2]]
  }
  return $arrivals
}

proc clock_tree_report_band {target_ss target_ff} {
  set arrivals [clock_tree_band_arrivals]
  foreach corner {SS FF} index {0 1} target [list $target_ss $target_ff] {
    set values {}
    foreach arrival $arrivals {
      lappend values [lindex $arrival $index]
    }
    puts [format "clock_tree: band %s %d registers, %.1f / %.1f / %.1f / %.1f / %.1f ps (min, 1%%, median, 99%%, max), target %.1f" \
      $corner [llength $values] [clock_tree_percentile $values 0] [clock_tree_percentile $values 0.01] \
      [clock_tree_percentile $values 0.5] [clock_tree_percentile $values 0.99] [clock_tree_percentile $values 1] $target]
  }
}

# Delay buffers ahead of every load of the pin buffer but the trunks, one at
# a time, while each brings the band's median register nearer the target at
# SS and FF together. The step each buffer gives at SS and FF is returned for
# the alignment below.
proc clock_tree_delay_root {target_ss target_ff {buffer BUFx8_ASAP7_75t_SL} {limit 12}} {
  set block [ord::get_db_block]
  set root  [$block findNet clock_tree_input_net]
  set scale [expr {$target_ss / $target_ff}]
  # A root delay buffer on the ninth pass's tree. The guess decides only the
  # first buffer, and the mean measured step is returned once one is in
  # (22.0 and 12.1 ps in the tenth pass). With none added, the alignment's
  # delay buffers are counted with the guess.
  set step_ss 22.9
  set step_ff 12.5
  set steps {}
  for {set added 0} {1} {incr added} {
    set late {}
    set early {}
    foreach arrival [clock_tree_band_arrivals] {
      lappend late  [lindex $arrival 0]
      lappend early [lindex $arrival 1]
    }
    set median_ss [clock_tree_percentile $late 0.5]
    set median_ff [clock_tree_percentile $early 0.5]
    puts [format "clock_tree: band median %.1f ps SS, %.1f ps FF, %d root delay buffers" $median_ss $median_ff $added]
    if {$added > 0} {
      set step_ss [expr {$median_ss - $last_ss}]
      set step_ff [expr {$median_ff - $last_ff}]
      lappend steps [list $step_ss $step_ff]
    }
    set last_ss $median_ss
    set last_ff $median_ff
    set error [expr {max(abs($median_ss - $target_ss), abs($median_ff - $target_ff) * $scale)}]
    set next  [expr {max(abs($median_ss + $step_ss - $target_ss), abs($median_ff + $step_ff - $target_ff) * $scale)}]
    if {$next >= $error || $added >= $limit} {
      break
    }
    set loads {}
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [string match clock_tree_trunk_* [$inst getName]]} continue
      lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    set name clock_tree_root_delay_$added
    insert_buffer -buffer_cell $buffer -load_pins $loads -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
  }
  if {[llength $steps] > 0} {
    set step_ss [expr {[tcl::mathop::+ {*}[lmap step $steps {lindex $step 0}]] / [llength $steps]}]
    set step_ff [expr {[tcl::mathop::+ {*}[lmap step $steps {lindex $step 1}]] / [llength $steps]}]
  }
  puts [format "clock_tree: a delay buffer adds %.1f ps at SS and %.1f ps at FF" $step_ss $step_ff]
  return [list $step_ss $step_ff]
}

# Each clock gate with every register below it, and then each leaf buffer
# with its registers, is brought to the target at both corners. A late one
# moves its input to an earlier net of the same gate's tree (or of the
# ungated tree) within reach. Only buffer nets that drive no register serve
# as taps, so that no unit is hung below itself and no clock gate (ICGx1)
# drives more than the builder gave it, and each tap takes at most three
# units a round. The lock table's 18 clock gates sit behind the builder's
# delay buffers within 60 um of each other, so the gates take two rounds.
# An early one gets delay buffers at its input, as many as leave the least
# error at SS and FF together, with the FF error scaled to SS. They are made
# in the database, as the trunk's are, since after insert_buffer at the clock
# gates' pins the next parasitics estimate stopped (EST-0104).
proc clock_tree_align {target_ss target_ff step_ss step_ff {buffer BUFx8_ASAP7_75t_SL}
                       {tolerance 10.0} {reach 60.0} {gain 5.0} {limit 8} {per_tap 3}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set scale  [expr {$target_ss / $target_ff}]
  set index  0
  foreach level {gates gates leaves leaves} {
    estimate_parasitics -placement
    set records [clock_tree_walk [$block findNet clock_tree_input_net]]

    # Taps by domain, and each unit's registers
    set domains [dict create]
    set taps    [dict create]
    set units   {}
    set below   [dict create]
    foreach record $records {
      lassign $record net domain sinks buffers
      dict set domains [$net getName] $domain
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set output [clock_tree_output_pin $inst]
      lassign [$inst getLocation] x y
      if {[llength $sinks] == 0} {
        if {[clock_tree_is_buffer $inst]} {
          dict lappend taps $domain [list $net {*}[clock_tree_arrivals $output] $x $y]
        }
        continue
      }
      set arrivals [clock_tree_sink_arrivals $sinks]
      if {$domain ne "ungated"} {
        dict lappend below $domain {*}$arrivals
      }
      if {$level eq "leaves" && [clock_tree_is_buffer $inst] && [llength $arrivals] > 0} {
        lappend units [list [$inst findITerm A] $domain $arrivals [expr {$buffers == 0 ? $net : ""}]]
      }
    }
    if {$level eq "gates"} {
      dict for {gate arrivals} $below {
        set input [[$block findInst $gate] findITerm CLK]
        lappend units [list $input [dict get $domains [[$input getNet] getName]] $arrivals ""]
      }
    }

    set off 0
    set left {}
    set taken [dict create]
    set moved 0
    set delayed 0
    set added 0
    foreach unit $units {
      lassign $unit input domain arrivals own
      set late  [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 0}]] / [llength $arrivals]}]
      set early [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 1}]] / [llength $arrivals]}]
      set error_ss [expr {$late - $target_ss}]
      set error_ff [expr {($early - $target_ff) * $scale}]
      set error [expr {max(abs($error_ss), abs($error_ff))}]
      if {$error <= $tolerance} continue
      incr off
      set inst [$input getInst]
      set pin [get_pins "[$inst getName]/[[$input getMTerm] getName]"]
      lassign [clock_tree_arrivals $pin] input_ss input_ff

      if {$error_ss + $error_ff > 0} {
        # Late: an earlier tap of the same tree within reach
        if {($own eq "" && $level eq "leaves") || ![dict exists $taps $domain]} continue
        lassign [$inst getLocation] ix iy
        set best ""
        set best_cost [expr {$error - $gain}]
        foreach tap [dict get $taps $domain] {
          lassign $tap net tap_ss tap_ff tx ty
          if {$net eq [$input getNet] || ($own ne "" && $net eq $own)} continue
          if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $per_tap} continue
          set distance [expr {(abs($tx - $ix) + abs($ty - $iy)) / double($dbu)}]
          if {$distance > $reach} continue
          set new_ss [expr {$error_ss + $tap_ss - $input_ss}]
          set new_ff [expr {$error_ff + ($tap_ff - $input_ff) * $scale}]
          set cost [expr {max(abs($new_ss), abs($new_ff)) + 0.1 * $distance}]
          if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
          }
        }
        if {$best eq ""} continue
        dict incr taken [$best getName]
        lappend left [[$input getNet] getName]
        $input disconnect
        $input connect $best
        incr moved
      } else {
        # Early: delay buffers at the input
        set count 0
        set least $error
        for {set k 1} {$k <= $limit} {incr k} {
          set rest [expr {max(abs($error_ss + $k * $step_ss), abs($error_ff + $k * $step_ff * $scale))}]
          if {$rest < $least} {
            set least $rest
            set count $k
          }
        }
        lassign [$inst getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
          set delay [clock_tree_new_buffer $master clock_tree_align_$index $x $y]
          set output [clock_tree_new_net clock_tree_align_${index}_net]
          set net [$input getNet]
          $input disconnect
          [$delay findITerm A] connect $net
          [$delay findITerm Y] connect $output
          $input connect $output
          incr index
        }
        if {$count > 0} {
          incr delayed
          incr added $count
        }
      }
    }
    # A buffer left driving nothing stays as a dummy load, as the builder's
    # own dummy loads do.
    set idle 0
    foreach name [lsort -unique $left] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm getIoType}] INPUT]] == 0} {
        incr idle
      }
    }
    puts [format "clock_tree: %s, %d units off target, %d moved to an earlier net (%d buffers left as dummy loads), %d delayed by %d buffers" \
      $level $off $moved $idle $delayed $added]
  }
  estimate_parasitics -placement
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
