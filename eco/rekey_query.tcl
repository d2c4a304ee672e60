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
# clones a gate, can share the registers with it and is looked for apart.
proc rekey_check_reach {name net registers} {
  set driver [[rekey_driver $net] getInst]
  set function [rekey_function $driver]
  foreach input [lindex $function 1] {
    foreach iterm [rekey_loads [[ord::get_db_block] findNet $input]] {
      set inst [$iterm getInst]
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
# one of its loads, as the mapper did without a handle module
proc rekey_break_handle {net} {
  set block  [ord::get_db_block]
  set driver [[rekey_driver $net] getInst]
  set copy   [odb::dbInst_create $block [$driver getMaster] rekey_break_copy]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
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

# Mean place of the cells on a set of nets, drivers and loads alike
proc rekey_mean_place {nets} {
  set sx 0
  set sy 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
        lassign [rekey_centre [$iterm getInst]] x y
        incr sx $x
        incr sy $y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "rekey_eco: no placed pin on [lmap net $nets {$net getName}]"
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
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
# the legalization. ::rekey_added holds new cells, ::rekey_reused spares.
set ::rekey_added  {}
set ::rekey_reused {}
set ::rekey_nets   {}

proc rekey_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "rekey_eco: cannot create net $name"
  }
  lappend ::rekey_nets $name
  return $net
}

proc rekey_new_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "rekey_eco: no master $master_name"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master_name]} {
      error "rekey_eco: $master_name is in DONT_USE_CELLS"
    }
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "rekey_eco: cannot create $name"
  }
  lappend ::rekey_added [$inst getName]
  return $inst
}

# A spare of the master, its inputs taken off their tie. Spare gates and
# their tie nets are dont_touch, and the database refuses to reconnect them
# until that is cleared.
proc rekey_take_spare {master_name} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [rekey_master $inst] ne $master_name ||
        $name in $::rekey_reused} {
      continue
    }
    if {[rekey_output_net $inst] ne "NULL"} {
      continue
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
    lappend ::rekey_reused $name
    return $inst
  }
  return ""
}

# A gate from the spares where one of its master is left and the spares lie
# within reach of its place, else a new cell. pins is a list of pin and net;
# the output pin gets a new net of the gate's name unless given.
proc rekey_gate {master_name name place pins {output Y}} {
  set inst ""
  if {[info exists ::rekey_spare_place] &&
      [rekey_distance $place $::rekey_spare_place] <= $::rekey_spare_reach} {
    set inst [rekey_take_spare $master_name]
  }
  if {$inst eq ""} {
    set inst [rekey_new_cell $master_name $name]
    rekey_place $inst $place
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "rekey_eco: $master_name has no pin $pin"
    }
    $iterm disconnect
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
# Route markers
# ==============================================================================
proc rekey_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
