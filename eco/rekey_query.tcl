# ------------------------------------------------------------------------------
# rekey_query.tcl : netlist queries and edits for the re-key ECO
# ------------------------------------------------------------------------------

# ==============================================================================
# Names
# ==============================================================================
# The database escapes brackets in names (u_reg_port/hold_addr\[3\]$_DFFE_PP_),
# and a register's name ends in the cell type that synthesis gave it. The
# procedures below take plain names (u_reg_port/hold_addr[3]).
proc rekey_plain {name} {
  return [string map {\\ {}} $name]
}

proc rekey_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# ==============================================================================
# Handles
# ==============================================================================
# Synthesis names the driver of every net that the ECO reads or gates after
# the net (u_lock_table/lock_table_handles/entry_merge[3]_driver), because
# the placement's repair renames the nets themselves. A handle is found as
# its driver's output, or by the net's own name in a netlist without them.
proc rekey_handle {scope name} {
  set block [ord::get_db_block]
  set net [lindex [split $name /] end]
  set driver [$block findInst [rekey_escaped "$scope/${net}_driver"]]
  if {$driver ne "NULL"} {
    set output [rekey_output_net $driver]
    if {$output eq "NULL"} {
      error "rekey_eco: [$driver getName] drives no net"
    }
    return $output
  }
  foreach candidate [list $name [rekey_escaped $name]] {
    set found [$block findNet $candidate]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "rekey_eco: no driver $scope/${net}_driver and no net $name"
}

# A kept net whose named driver (a buffer that synthesis put on it) is gone:
# the timing-driven global placement removes synthesis buffers, so the net
# is the output of the gate that fed that buffer, found in the synthesis
# netlist and required to keep its function. A net found by its driver or
# name, as in rekey_handle, is returned first.
proc rekey_kept_net {scope name netlist} {
  if {![catch {rekey_handle $scope $name} net]} {
    return $net
  }
  set net_name [lindex [split $name /] end]
  set driver_name ${net_name}_driver
  if {![file readable $netlist]} {
    error "rekey_eco: no driver $scope/$driver_name, and no synthesis netlist $netlist"
  }
  set channel [open $netlist r]
  set text [read $channel]
  close $channel
  set at [string first " $driver_name (" $text]
  if {$at < 0 || [string first " $driver_name (" $text [expr {$at + 1}]] >= 0} {
    error "rekey_eco: $netlist has no single instance $driver_name"
  }
  set start [string last "\nmodule " $text $at]
  set end [string first "\nendmodule" $text $at]
  set statement [string range $text $at [string first ";" $text $at]]
  if {![regexp {\.A\(([^()]+)\)} $statement -> input] || ![regexp {\.Y\(([^()]+)\)} $statement -> output]} {
    error "rekey_eco: $driver_name in $netlist has no A and Y"
  }
  if {[string trim $output] ne $net_name} {
    error "rekey_eco: $driver_name in $netlist drives [string trim $output], not $net_name"
  }
  set found {}
  foreach statement [split [string range $text $start $end] ";"] {
    if {[string first ".Y($input)" $statement] >= 0 &&
        [regexp {^\s*(?:\(\*[^*]*\*\)\s*)*(\S+)\s+(\\\S+|\S+)\s*\(} $statement -> master instance]} {
      lappend found [list $master [string trimleft $instance \\]]
    }
  }
  if {[llength $found] != 1} {
    error "rekey_eco: $netlist has [llength $found] drivers of [string trim $input], the input of $driver_name"
  }
  lassign [lindex $found 0] master instance
  set inst [[ord::get_db_block] findInst [rekey_escaped "$scope/$instance"]]
  if {$inst eq "NULL"} {
    error "rekey_eco: no driver $scope/$driver_name, and no $scope/$instance, which fed it in $netlist"
  }
  regsub {x[0-9p]+(f)?_ASAP7_75t_\w+$} $master {} function
  if {[lindex [rekey_function $inst] 0] ne $function} {
    error "rekey_eco: $scope/$instance is [rekey_master $inst], not the $master that fed $driver_name in $netlist"
  }
  set output_net [rekey_output_net $inst]
  if {$output_net eq "NULL"} {
    error "rekey_eco: $scope/$instance drives no net"
  }
  puts "rekey_eco: $name is [rekey_plain [$output_net getName]], the output of $scope/$instance, which fed $driver_name in synthesis"
  return $output_net
}

# Registers, ports and blocks that a net reaches through logic. A clock gate
# is followed to the registers that it clocks.
proc rekey_reached {net} {
  set reached [dict create]
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set reached "port [$bterm getName]" 1
      }
    }
    foreach iterm [rekey_loads $current] {
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [rekey_master $inst]]} {
        regsub {\$.*$} [rekey_plain [$inst getName]] {} plain
        dict set reached $plain 1
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        dict set reached [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $reached]
}

# A cell's function without its drive strength and threshold voltage, and
# its input nets in no order
proc rekey_function {inst} {
  regsub {x[0-9p]+(f)?_ASAP7_75t_\w+$} [rekey_master $inst] {} function
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  return [list $function [lsort $inputs]]
}

# A net that the ECO gates must reach exactly the registers that it decides
# in the RTL. One that misses some was built again beside the handle, and
# gating it would leave those registers ungated. One that reaches others
# would gate them too. A copy of its driver on the same inputs, as a repair
# clones a gate, can share the registers with it and is looked for apart;
# one that drives nothing decides nothing.
proc rekey_check_reach {name net registers} {
  set driver [[rekey_driver $net] getInst]
  set function [rekey_function $driver]
  foreach input [lindex $function 1] {
    foreach iterm [rekey_loads [[ord::get_db_block] findNet $input]] {
      set inst [$iterm getInst]
      set copy_net [rekey_output_net $inst]
      if {$copy_net eq "NULL" || [llength [rekey_loads $copy_net]] == 0} {
        continue
      }
      if {$inst ne $driver && [rekey_function $inst] eq $function} {
        error "rekey_eco: $name has a copy of its driver [$driver getName]: [$inst getName]"
      }
    }
  }
  set reached [rekey_reached $net]
  set missing {}
  foreach register $registers {
    if {$register ni $reached} {
      lappend missing $register
    }
  }
  set extra {}
  foreach register $reached {
    if {$register ni $registers} {
      lappend extra $register
    }
  }
  if {[llength $missing] == 0 && [llength $extra] == 0} {
    return
  }
  set line "rekey_eco: $name reaches [expr {[llength $registers] - [llength $missing]}] of the\
 [llength $registers] registers it decides"
  if {[llength $missing] > 0} {
    append line ", not [lindex $missing 0] and [expr {[llength $missing] - 1}] more"
  }
  if {[llength $extra] > 0} {
    append line ", and [llength $extra] others ([lindex $extra 0] first)"
  }
  error $line
}

# A bad input for the checks: the handle's function built a second time for
# one of its loads, as the mapper did without a handle module. The copy
# reads its first input through a buffer of its own, so it is no clone of
# the driver (rekey_merge_copies leaves it), and the handle then misses that
# load's register.
proc rekey_break_handle {net} {
  set block  [ord::get_db_block]
  set driver [[rekey_driver $net] getInst]
  set copy   [odb::dbInst_create $block [$driver getMaster] rekey_break_copy]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$buffer_master eq "NULL"} {
    error "rekey_eco: no master BUFx2_ASAP7_75t_R for the bad input"
  }
  set buffered 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
      if {!$buffered} {
        set buffer [odb::dbInst_create $block $buffer_master rekey_break_buffer]
        set buffered_net [odb::dbNet_create $block rekey_break_buffer]
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $buffered_net
        set input $buffered_net
        set buffered 1
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $input
    }
  }
  set copy_net [odb::dbNet_create $block rekey_break_copy]
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  set load [lindex [rekey_loads $net] 0]
  $load disconnect
  $load connect $copy_net
  puts "rekey_eco: bad input, [[$load getInst] getName] takes a copy of [$driver getName]"
}

# A repair's gate cloning leaves a clone of a handle's driver: a cell of the
# same function with the same net on each input pin, which drives some of
# the handle's loads. The clone's loads go back onto the handle, which
# changes no function, and the gates that the ECO puts on the handle then
# drive every load. The clone stays in its place with its output net
# removed, as no cell of the base may go. A copy on other nets or pins is
# left for rekey_check_reach, which stops on it. Returns the clones' names.
proc rekey_merge_copies {net} {
  set driver [[rekey_driver $net] getInst]
  set function [lindex [rekey_function $driver] 0]
  set pins [dict create]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [[$iterm getNet] getId]
    }
  }
  set clones [dict create]
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [rekey_loads [$iterm getNet]] {
      set inst [$load getInst]
      if {$inst eq $driver || [dict exists $clones [$inst getName]]} {
        continue
      }
      if {[lindex [rekey_function $inst] 0] ne $function} {
        continue
      }
      set same 1
      set count 0
      foreach copy_iterm [$inst getITerms] {
        if {[$copy_iterm isInputSignal] && [$copy_iterm getNet] ne "NULL"} {
          incr count
          set pin [[$copy_iterm getMTerm] getName]
          if {![dict exists $pins $pin] || [dict get $pins $pin] != [[$copy_iterm getNet] getId]} {
            set same 0
          }
        }
      }
      if {$same && $count == [dict size $pins]} {
        dict set clones [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $clones {
    set clone_net [rekey_output_net $inst]
    if {$clone_net ne "NULL"} {
      if {[llength [$clone_net getBTerms]] > 0} {
        error "rekey_eco: clone $name of [$driver getName] drives a port"
      }
      foreach load [rekey_loads $clone_net] {
        $load disconnect
        $load connect $net
      }
      odb::dbNet_destroy $clone_net
    }
  }
  return [dict keys $clones]
}

# The registers that the merge term decides: the count and holder flops of
# entry e for entry_merge[e], and slice s's grant flop for merge_ok[s]
proc rekey_entry_registers {entry hosts} {
  set registers {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend registers "u_lock_table/entry_count\[[expr {32 * $entry + $bit}]\]"
  }
  for {set host 0} {$host < $hosts} {incr host} {
    lappend registers "u_lock_table/entry_holders\[[expr {$hosts * $entry + $host}]\]"
  }
  return $registers
}

proc rekey_grant_register {host} {
  foreach name [list "u_lock_table/grant_q\[$host\]" "u_lock_table/grant\[$host\]"] {
    if {[rekey_has_register $name]} {
      return $name
    }
  }
  error "rekey_eco: no grant register of slice $host"
}

proc rekey_index_registers {} {
  array unset ::rekey_registers
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    regsub {\$.*$} [rekey_plain [$inst getName]] {} plain
    set ::rekey_registers($plain) $inst
  }
}

proc rekey_has_register {name} {
  return [info exists ::rekey_registers($name)]
}

proc rekey_register {name} {
  if {![info exists ::rekey_registers($name)]} {
    error "rekey_eco: no register $name"
  }
  return $::rekey_registers($name)
}

proc rekey_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "rekey_eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc rekey_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "rekey_eco: no instance $name"
  }
  return $inst
}

# ==============================================================================
# Connectivity
# ==============================================================================
proc rekey_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc rekey_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc rekey_master {inst} {
  return [[$inst getMaster] getName]
}

proc rekey_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [rekey_master $inst]]
}

proc rekey_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net that an inverter makes of a net
proc rekey_inverse {net} {
  foreach iterm [rekey_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(INV|CKINV)} [rekey_master $inst]] && [rekey_output_net $inst] ne "NULL"} {
      return [rekey_output_net $inst]
    }
  }
  error "rekey_eco: no inverter on [rekey_plain [$net getName]]"
}

proc rekey_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc rekey_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rekey_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The same signal as net, taken from whichever buffer of its tree (or the
# net itself) is driven nearest to a place
proc rekey_nearest_copy {net place} {
  set best $net
  set best_distance [rekey_distance [rekey_centre [[rekey_driver $net] getInst]] $place]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [rekey_loads $current] {
      set inst [$iterm getInst]
      if {![rekey_is_buffer $inst]} {
        continue
      }
      set copy [rekey_output_net $inst]
      if {$copy eq "NULL"} {
        continue
      }
      lappend queue $copy
      set distance [rekey_distance [rekey_centre $inst] $place]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# ==============================================================================
# Cells and nets
# ==============================================================================
# Every cell that the ECO makes or takes is kept by name, for the report and
# the legalization. ::rekey_added holds new cells, ::rekey_reused spares, and
# ::rekey_roles the new gate that each spare stands in for.
set ::rekey_added  {}
set ::rekey_reused {}
set ::rekey_nets   {}
set ::rekey_roles  [dict create]

proc rekey_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "rekey_eco: cannot create net $name"
  }
  lappend ::rekey_nets $name
  return $net
}

proc rekey_dont_use {master_name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

proc rekey_new_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "rekey_eco: no master $master_name"
  }
  if {[rekey_dont_use $master_name]} {
    error "rekey_eco: $master_name is in DONT_USE_CELLS"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "rekey_eco: cannot create $name"
  }
  lappend ::rekey_added [$inst getName]
  return $inst
}

# A new gate. pins is a list of pin and net; the output pin gets a new net of
# the gate's name unless given. Its place, size and perhaps a spare in its
# stead are chosen once the whole ECO is connected.
proc rekey_gate {master_name name pins {output Y}} {
  set inst [rekey_new_cell $master_name $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "rekey_eco: $master_name has no pin $pin"
    }
    $iterm connect $net
  }
  set out [$inst findITerm $output]
  if {[$out getNet] ne "NULL"} {
    return [$out getNet]
  }
  set net [rekey_new_net ${name}_net]
  $out connect $net
  return $net
}

proc rekey_is_flop {inst} {
  return [regexp {^(SDF|DFF)} [rekey_master $inst]]
}

# New gates, flops left out
proc rekey_new_gates {} {
  set gates {}
  foreach name $::rekey_added {
    if {![rekey_is_flop [rekey_instance $name]]} {
      lappend gates $name
    }
  }
  return $gates
}

# A first place for a new cell, on a row near the point. The legalization
# that follows finds it a free site.
proc rekey_place {inst place} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set master [$inst getMaster]
  lassign $place x y
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set best ""
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {$best eq "" || abs($row_y - $y) < abs([lindex [$best getOrigin] 1] - $y)} {
      set best $row
    }
  }
  set site [[$best getSite] getWidth]
  set row_x [lindex [$best getOrigin] 0]
  set x [expr {$row_x + ($x - $row_x) / $site * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [lindex [$best getOrigin] 1]
  $inst setPlacementStatus PLACED
}

# ==============================================================================
# Placement of new gates
# ==============================================================================
# A gate goes to the centroid of its loads, or of its inputs' drivers where
# none of its loads is placed (a port). With mode all it goes to the
# centroid of both. New gates drive each other, so the centroids are taken
# a few times over, and a gate with no placed neighbour yet waits for the
# next round.
proc rekey_placed_centres {iterms} {
  set places {}
  foreach iterm $iterms {
    if {$iterm ne "" && [[$iterm getInst] getPlacementStatus] ne "NONE"} {
      lappend places [rekey_centre [$iterm getInst]]
    }
  }
  return $places
}

proc rekey_neighbours {inst mode} {
  set loads {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend loads {*}[rekey_loads $net]
    } elseif {[$iterm isInputSignal]} {
      lappend drivers [rekey_driver $net]
    }
  }
  set places [rekey_placed_centres $loads]
  if {$mode eq "all" || [llength $places] == 0} {
    lappend places {*}[rekey_placed_centres $drivers]
  }
  return $places
}

proc rekey_place_gates {names {mode loads}} {
  for {set round 0} {$round < 6} {incr round} {
    foreach name [lreverse $names] {
      set inst [rekey_instance $name]
      set places [rekey_neighbours $inst $mode]
      if {[llength $places] == 0} {
        continue
      }
      set sx 0
      set sy 0
      foreach place $places {
        incr sx [lindex $place 0]
        incr sy [lindex $place 1]
      }
      rekey_place $inst [list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]]
    }
  }
  foreach name $names {
    if {[[rekey_instance $name] getPlacementStatus] eq "NONE"} {
      error "rekey_eco: $name has no placed neighbour"
    }
  }
}

# A gate whose net has more loads than the limit is built again for each
# further group of loads, the loads taken in order of place.
proc rekey_split {name limit} {
  set inst  [rekey_instance $name]
  set net   [rekey_output_net $inst]
  set loads [rekey_loads $net]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  if {$groups < 2} {
    return {}
  }
  set ordered {}
  foreach iterm $loads {
    lassign [rekey_centre [$iterm getInst]] x y
    lappend ordered [list $x $y $iterm]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
  set size [expr {([llength $ordered] + $groups - 1) / $groups}]
  set copies {}
  for {set group 1} {$group < $groups} {incr group} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set copy_name "${name}_$group"
    set copy_net [rekey_gate [rekey_master $inst] $copy_name $pins]
    foreach item [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend copies $copy_name
  }
  return $copies
}

# ==============================================================================
# Drive strength
# ==============================================================================
# A gate takes the weakest master of its function and threshold voltage
# whose drive resistance times its load stays within tau, or the strongest
# where none does. Sizes go from the last gates to the first, since a gate's
# size is its driver's load.
proc rekey_drive {master_name} {
  set drive 0
  foreach pin [get_lib_pins -quiet */$master_name/*] {
    if {[get_property $pin direction] eq "output"} {
      set drive [expr {max($drive, [get_property $pin drive_resistance])}]
    }
  }
  if {$drive == 0} {
    error "rekey_eco: no drive resistance for $master_name"
  }
  return $drive
}

proc rekey_function_name {master_name} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_\w+$} $master_name -> function]} {
    error "rekey_eco: no function in the name $master_name"
  }
  return $function
}

proc rekey_family {master_name} {
  regexp {(_ASAP7_75t_\w+)$} $master_name -> suffix
  set function [rekey_function_name $master_name]
  set masters [dict create]
  foreach cell [get_lib_cells -quiet */${function}x*$suffix] {
    set name [get_name $cell]
    if {[rekey_function_name $name] eq $function && ![rekey_dont_use $name]} {
      dict set masters $name [rekey_drive $name]
    }
  }
  set family {}
  dict for {name drive} $masters {
    lappend family [list $name $drive]
  }
  return [lmap item [lsort -real -decreasing -index 1 $family] {lindex $item 0}]
}

# Load of a net at the slow corner, in fF
proc rekey_load {net} {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "rekey_eco: timing graph has no net [$net getName]"
  }
  return [expr {[$sta_net capacitance [sta::find_scene [rekey_slow_scene]] max] * 1e15}]
}

proc rekey_slow_scene {} {
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 0} {
    return [lindex $::env(CORNERS) 0]
  }
  return [sta::cmd_scene]
}

# Gates whose worst setup slack is below margin (ps)
proc rekey_tight_gates {names margin} {
  set tight {}
  foreach name $names {
    set pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $margin} {
      lappend tight $name
    }
  }
  return $tight
}

proc rekey_sized_master {inst tau} {
  set load [rekey_load [rekey_output_net $inst]]
  set family [rekey_family [rekey_master $inst]]
  foreach master $family {
    if {[rekey_drive $master] * $load <= $tau} {
      return $master
    }
  }
  return [lindex $family end]
}

proc rekey_size_gates {names tau} {
  foreach round {1 2} {
    foreach name [lreverse $names] {
      set inst [rekey_instance $name]
      set master [rekey_sized_master $inst $tau]
      if {$master ne [rekey_master $inst]} {
        replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master] 0]
      }
    }
  }
}

# ==============================================================================
# Spares
# ==============================================================================
# A new gate moves onto a free spare of its function where the spare's drive
# is at least the size chosen for the gate's load, the spare lies within
# reach of the gate's place, and the gate's worst setup slack is at least
# margin (ps). A spare keeps its threshold voltage and size, so a gate on a
# tight path stays a new cell that the repair can still change. A free
# spare drives nothing and has its inputs on ties. Spare gates and their tie
# nets are dont_touch, and the database refuses to reconnect them until that
# is cleared.
proc rekey_free_spares {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![rekey_is_flop $inst] &&
        [$inst getName] ni $::rekey_reused && [rekey_output_net $inst] eq "NULL" &&
        ![string match TIE* [rekey_master $inst]]} {
      lappend spares $inst
    }
  }
  return $spares
}

proc rekey_claim_spare {spare} {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  lappend ::rekey_reused [$spare getName]
}

proc rekey_use_spares {names reach margin} {
  set taken {}
  foreach name $names {
    set inst [rekey_instance $name]
    set master [rekey_master $inst]
    set pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $margin} {
      continue
    }
    set place [rekey_centre $inst]
    set best ""
    set best_distance 0
    foreach spare [rekey_free_spares] {
      set spare_master [rekey_master $spare]
      if {[rekey_function_name $spare_master] ne [rekey_function_name $master] ||
          [rekey_drive $spare_master] > [rekey_drive $master]} {
        continue
      }
      set distance [rekey_distance [rekey_centre $spare] $place]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    rekey_claim_spare $best
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$best findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    set index [lsearch -exact $::rekey_added $name]
    set ::rekey_added [lreplace $::rekey_added $index $index]
    dict set ::rekey_roles [$best getName] $name
    lappend taken $name
  }
  return $taken
}

# ==============================================================================
# Cone copy
# ==============================================================================
# The gates that feed a register's D pin and nothing else, back to leaves:
# flop outputs, named stops, and nets that also feed other logic. Each new
# bit of a register copies bit 0's cone with the leaves in substitute
# (old net name to new net) replaced.
proc rekey_cone {net stops} {
  set gates {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[$current getName] in $stops} {
      continue
    }
    set driver [rekey_driver $current]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|TIE)} [rekey_master $inst]] || $inst in $gates} {
      continue
    }
    set inside 1
    foreach load [rekey_loads $current] {
      if {[$load getInst] ni $gates && $current ne $net} {
        set inside 0
      }
    }
    if {$current ne $net && !$inside} {
      continue
    }
    lappend gates $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $gates
}

proc rekey_copy_cone {gates output substitute prefix place} {
  set map $substitute
  foreach inst $gates {
    set net [rekey_output_net $inst]
    if {$net eq "NULL"} {
      error "rekey_eco: [$inst getName] of a cone drives nothing"
    }
    if {![dict exists $map [$net getName]]} {
      dict set map [$net getName] [rekey_new_net "${prefix}_[llength $::rekey_nets]"]
    }
  }
  foreach inst $gates {
    set copy [rekey_new_cell [rekey_master $inst] "${prefix}_[llength $::rekey_added]"]
    rekey_place $copy $place
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$net getName]
      if {[dict exists $map $name]} {
        set net [dict get $map $name]
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  return [dict get $map [$output getName]]
}

# ==============================================================================
# Clock
# ==============================================================================
# The clock port behind a net, through the tree's buffers and inverters, and
# whether a clock gate stands on the way
proc rekey_clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [rekey_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [rekey_master $inst]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[rekey_input $inst] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}

proc rekey_clock_root {net} {
  lassign [rekey_clock_source $net] root gated
  if {$root eq "" || $gated} {
    error "rekey_eco: [$net getName] is not on an ungated clock"
  }
  return $root
}

# The leaf net of a clock's tree whose buffer lies nearest a place. A leaf
# is a net of the tree builder's (clknet_*leaf*) driven by a buffer with no
# clock gate between it and the port.
proc rekey_clock_leaf {root place} {
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_*leaf* [$net getName]]} {
      continue
    }
    set driver [rekey_driver $net]
    if {$driver eq "" || ![rekey_is_buffer [$driver getInst]]} {
      continue
    }
    if {[rekey_clock_source $net] ne [list $root 0]} {
      continue
    }
    set distance [rekey_distance [rekey_centre [$driver getInst]] $place]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "rekey_eco: no leaf net of $root"
  }
  return $best
}

proc rekey_on_leaf {inst root} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![string match clknet_*leaf* [$net getName]]} {
    return 0
  }
  set driver [rekey_driver $net]
  return [expr {$driver ne "" && [rekey_is_buffer [$driver getInst]] && [rekey_clock_source $net] eq [list $root 0]}]
}

# ==============================================================================
# Scan chains
# ==============================================================================
# The chain file that flow/scan_stitch.tcl writes: a line for each chain
# (chain INDEX CLOCK LENGTH), then a line for each stage in shift order
# (INDEX POSITION INVERSION INSTANCE). Chains are kept as a dict of index to
# clock and stage names.
proc rekey_read_chains {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set chains [dict create]
  set header {}
  set lengths [dict create]
  foreach line $lines {
    if {[string match "#*" $line]} {
      lappend header $line
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    if {[lindex $line 0] eq "chain"} {
      lassign $line - index clock length
      dict set chains $index [list $clock {}]
      dict set lengths $index $length
      continue
    }
    if {[regexp {^(\d+) (\d+) ([01]) (\S+)$} $line -> index position inversion name]} {
      if {![dict exists $chains $index]} {
        error "rekey_eco: stage before its chain in $file: $line"
      }
      lassign [dict get $chains $index] clock stages
      if {$position != [llength $stages]} {
        error "rekey_eco: chain $index out of order in $file at $line"
      }
      lappend stages [list $name $inversion]
      dict set chains $index [list $clock $stages]
      continue
    }
    error "rekey_eco: unparsed line in $file: $line"
  }
  dict for {index chain} $chains {
    if {[llength [lindex $chain 1]] != [dict get $lengths $index]} {
      error "rekey_eco: chain $index of $file is not [dict get $lengths $index] stages long"
    }
  }
  return [list $header $chains]
}

proc rekey_write_chains {file header chains} {
  set channel [open $file w]
  foreach line $header {
    puts $channel $line
  }
  dict for {index chain} $chains {
    lassign $chain clock stages
    puts $channel "chain $index $clock [llength $stages]"
    set position 0
    foreach stage $stages {
      puts $channel "$index $position [lindex $stage 1] [lindex $stage 0]"
      incr position
    }
  }
  close $channel
}

# Whether a net reaches a pin's net through buffers alone
proc rekey_reaches {from to} {
  set net $to
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $from} {
      return 1
    }
    set driver [rekey_driver $net]
    if {$driver eq "" || ![rekey_is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[rekey_input [$driver getInst]] getNet]
  }
  return 0
}

# New flops go in between two stages of a chain of their clock, at the pair
# nearest their place: the first's QN leads (through any hold buffers) to
# the first new SI, and the last new QN to the second stage's SI. Every SDFH
# stage inverts, so the inversions after the new stages alternate again.
proc rekey_stitch {chains clock flops place} {
  set block [ord::get_db_block]
  set best ""
  set best_cost 0
  dict for {index chain} $chains {
    lassign $chain chain_clock stages
    if {$chain_clock ne $clock} {
      continue
    }
    for {set k 0} {$k + 1 < [llength $stages]} {incr k} {
      set first  [$block findInst [lindex $stages $k 0]]
      set second [$block findInst [lindex $stages [expr {$k + 1}] 0]]
      if {$first eq "NULL" || $second eq "NULL"} {
        error "rekey_eco: chain $index names a missing stage near position $k"
      }
      set cost [expr {[rekey_distance [rekey_centre $first] $place] + [rekey_distance $place [rekey_centre $second]]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $k $first $second]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "rekey_eco: no chain on $clock"
  }
  lassign $best index k first second
  set qn [rekey_pin_net $first QN]
  set si [$second findITerm SI]
  set link [$si getNet]
  if {$link eq "NULL" || ![rekey_reaches $qn $link]} {
    error "rekey_eco: [$second getName]/SI does not follow [$first getName]/QN"
  }
  set se [rekey_pin_net $first SE]

  lassign [dict get $chains $index] chain_clock stages
  set inversion [lindex $stages $k 1]
  set inserted {}
  foreach flop $flops {
    [$flop findITerm SE] connect $se
    [$flop findITerm SI] connect $link
    set link [rekey_pin_net $flop QN]
    set inversion [expr {1 - $inversion}]
    lappend inserted [list [$flop getName] $inversion]
  }
  $si disconnect
  $si connect $link
  set after {}
  foreach stage [lrange $stages [expr {$k + 1}] end] {
    set inversion [expr {1 - $inversion}]
    lappend after [list [lindex $stage 0] $inversion]
  }
  set stages [concat [lrange $stages 0 $k] $inserted $after]
  dict set chains $index [list $chain_clock $stages]
  puts [format "rekey_eco: %d flops into chain %d after %s, before %s" \
    [llength $flops] $index [$first getName] [$second getName]]
  return $chains
}

# Chain and position of an instance, or an empty list
proc rekey_chain_place {chains name} {
  dict for {index chain} $chains {
    set position [lsearch -exact -index 0 [lindex $chain 1] $name]
    if {$position >= 0} {
      return [list $index $position]
    }
  }
  return {}
}

# ==============================================================================
# Logic check
# ==============================================================================
# The ECO's gates, from the pins that it drives back to the nets that it
# reads, are written as a netlist (module eco) whose ports are the roles of
# those nets and pins. roles maps each net that the ECO reads to its port,
# outputs each port to the instance and pin whose net it checks. A net that
# the gates read and that has no role stops the check.
proc rekey_logic_netlist {roles outputs file} {
  set block [ord::get_db_block]
  set own [dict create]
  foreach name [concat $::rekey_added $::rekey_reused] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![rekey_is_flop $inst]} {
      dict set own $name 1
    }
  }

  set ids [dict create]
  dict for {net_name port} $roles {
    dict set ids $net_name $port
  }
  set queue {}
  set assigns {}
  dict for {port pin} $outputs {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      error "rekey_eco: logic check: no net on $inst_name/$pin_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    lappend queue $net
    lappend assigns $port [$net getName]
  }

  set cells {}
  set wires {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $ids [$net getName]]} {
      continue
    }
    set driver [rekey_driver $net]
    if {$driver eq "" || ![dict exists $own [[$driver getInst] getName]]} {
      error "rekey_eco: logic check: the ECO's gates read [rekey_plain [$net getName]], which has no role"
    }
    set id "n[dict size $ids]"
    dict set ids [$net getName] $id
    lappend wires $id
    set inst [$driver getInst]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }

  set ports {}
  foreach port [lsort [dict values $roles]] {
    lappend ports "input wire $port"
  }
  foreach port [lsort [dict keys $outputs]] {
    lappend ports "output wire $port"
  }
  set channel [open $file w]
  puts $channel "module eco ("
  puts $channel "  [join $ports ",\n  "]"
  puts $channel ");"
  foreach id $wires {
    puts $channel "  wire $id;"
  }
  set count 0
  foreach inst $cells {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend connections ".[[$iterm getMTerm] getName]([dict get $ids [$net getName]])"
    }
    puts $channel "  [rekey_master $inst] cell_[incr count] ([join $connections {, }]);"
  }
  foreach {port net_name} $assigns {
    puts $channel "  assign $port = [dict get $ids $net_name];"
  }
  puts $channel "endmodule"
  close $channel
  return [llength $cells]
}

# Yosys proves the netlist equal to the reference (module reference, the same
# ports) with the cells' functions from the slow corner's Liberty files. A
# proof that fails or does not run stops the stage.
proc rekey_prove {netlist reference log} {
  set libs {}
  foreach key {SLOW_LIB_FILES LIB_FILES} {
    if {[info exists ::env($key)]} {
      set libs [lsearch -all -inline -regexp $::env($key) {asap7sc7p5t_(AO|OA|INVBUF|SIMPLE)_}]
      break
    }
  }
  if {[llength $libs] == 0} {
    error "rekey_eco: logic check: no standard cell Liberty files"
  }
  set script "read_liberty -ignore_miss_func [join $libs]; read_verilog $netlist $reference;\
 miter -equiv -flatten -make_assert reference eco miter; hierarchy -top miter; flatten; opt_clean;\
 sat -verify -prove-asserts -show-ports miter"
  if {[catch {exec $::env(YOSYS_EXE) -q -l $log -p $script} message]} {
    error "rekey_eco: logic check: the ECO's gates differ from the revision, or the proof did not run ($log)"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![string match "*SAT proof finished - no model found: SUCCESS!*" $text]} {
    error "rekey_eco: logic check: no proof in $log"
  }
}

# ==============================================================================
# Route markers
# ==============================================================================
proc rekey_markers {file} {
  if {![file exists $file]} {
    error "rekey_eco: no router report $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
