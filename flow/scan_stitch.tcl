# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# ------------------------------------------------------------------------------

# Sourced as PRE_RESIZE_TCL on both levels, ahead of the placement's repair,
# which then buffers scan_en and the new scan nets. A chain is made for every
# scan_out bit that synthesis left on a tie cell, and starts at the scan_in bit
# of the same index. SDFH has QN only, so every stage of a chain inverts.

# ==============================================================================
# Netlist helpers
# ==============================================================================
proc scan_is_iterm {object} {
  return [string match "*_p_odb__dbITerm" $object]
}

proc scan_driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc scan_master {pin} {
  if {![scan_is_iterm $pin]} {
    return ""
  }
  return [[[$pin getInst] getMaster] getName]
}

proc scan_is_buffer {master} {
  return [expr {[string match BUFx* $master] || [string match HB*x* $master]}]
}

proc scan_is_inverter {master} {
  return [expr {[string match INVx* $master] || [string match CKINV* $master]}]
}

proc scan_is_tie {pin} {
  return [string match TIE* [scan_master $pin]]
}

proc scan_is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

proc scan_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc scan_reconnect {pin net} {
  $pin disconnect
  $pin connect $net
}

# The net that a port reaches, through its port buffer if it feeds only one.
# The global placement buffers only ports with a load, and the top's own
# chains' scan_in ports have none before the stitch, so such a port gets its
# buffer here: without it the port drove its first register's SI straight.
proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [string map {[ _ ] {}} $name]]
    $bterm connect $net
  }
  set loads [scan_loads $net]
  if {[llength $loads] == 0} {
    return [scan_input_buffer $bterm $net]
  }
  if {[llength $loads] == 1 && [scan_is_buffer [scan_master [lindex $loads 0]]]} {
    set buffered [scan_output_net [[lindex $loads 0] getInst]]
    if {$buffered ne "NULL"} {
      return $buffered
    }
  }
  return $net
}

# Whether a net carries an input port's signal, through buffers
proc scan_carries {net port} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return 0
    }
    if {![scan_is_iterm $driver]} {
      return [expr {[$driver getName] eq $port}]
    }
    if {![scan_is_buffer [scan_master $driver]]} {
      return 0
    }
    set net [[scan_input [$driver getInst]] getNet]
  }
  return 0
}

# The pin behind an output port that joins a tie cell, found back through
# buffers that drive nothing else. Empty when the port is not tied.
proc scan_tied_pin {bterm} {
  set pin $bterm
  while 1 {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [scan_driver $net]
    if {[scan_is_tie $driver]} {
      return $pin
    }
    if {![scan_is_buffer [scan_master $driver]]} {
      return ""
    }
    set input [scan_input [$driver getInst]]
    if {[llength [scan_loads $net]] != 1} {
      # a buffer shared with other constant loads is cut below
      return [expr {[scan_is_tie [scan_driver [$input getNet]]] ? $pin : ""}]
    }
    set pin $input
  }
}

# Tie cells and buffers left without loads go, with their nets. Nets are
# passed by name, since one may be destroyed while another copy of it waits.
proc scan_sweep {names} {
  set block [ord::get_db_block]
  while {[llength $names] > 0} {
    set next {}
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [scan_loads $net]] > 0} {
        continue
      }
      set driver [scan_driver $net]
      if {[scan_is_tie $driver] || [scan_is_buffer [scan_master $driver]]} {
        set inst [$driver getInst]
        set input [scan_input $inst]
        if {$input ne "" && [$input getNet] ne "NULL"} {
          lappend next [[$input getNet] getName]
        }
        odb::dbInst_destroy $inst
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set names $next
  }
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates, with /fall added where the pin sees the falling edge. Roots are
# kept in ::scan_clock by net.
proc scan_clock_of {pin} {
  set edge [expr {[string match SDFL* [scan_master $pin]] ? "/fall" : ""}]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return "unclocked"
  }
  set key [$net getId]
  if {![info exists ::scan_clock($key)]} {
    set ::scan_clock($key) [scan_clock_root $net]
  }
  set clock $::scan_clock($key)
  if {$edge ne ""} {
    set clock [expr {[string match */fall $clock] ? [string range $clock 0 end-5] : "$clock/fall"}]
  }
  return $clock
}

proc scan_clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return "undriven"
    }
    if {![scan_is_iterm $driver]} {
      return "[$driver getName][expr {$inverted ? {/fall} : {}}]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_is_buffer $master]} {
      set net [[scan_input $inst] getNet]
    } elseif {[scan_is_inverter $master]} {
      set inverted [expr {!$inverted}]
      set net [[scan_input $inst] getNet]
    } else {
      return "logic"
    }
  }
  return "unclocked"
}

proc scan_clock_pin {inst} {
  foreach name {CLK clk clk_core} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return ""
}

# Clocks of the registers and macros whose outputs reach a net through
# logic, kept in ::scan_cone by net.
proc scan_sources {net} {
  set key [$net getId]
  if {[info exists ::scan_cone($key)]} {
    return $::scan_cone($key)
  }
  set ::scan_cone($key) {}
  set driver [scan_driver $net]
  set clocks {}
  if {[scan_is_iterm $driver]} {
    set inst [$driver getInst]
    if {[scan_is_sequential $inst]} {
      set clock_pin [scan_clock_pin $inst]
      if {$clock_pin ne ""} {
        set clocks [list [scan_clock_of $clock_pin]]
      }
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend clocks {*}[scan_sources [$iterm getNet]]
        }
      }
    }
  }
  set ::scan_cone($key) [lsort -unique $clocks]
  return $::scan_cone($key)
}

# Registers that a flop's QN reaches through logic, up to a few levels
proc scan_fanout_registers {net depth} {
  set found {}
  foreach pin [scan_loads $net] {
    if {![scan_is_iterm $pin]} {
      lappend found port
      continue
    }
    set inst [$pin getInst]
    if {[scan_is_sequential $inst]} {
      lappend found [$inst getName]
    } elseif {$depth > 0 && [scan_output_net $inst] ne "NULL"} {
      lappend found {*}[scan_fanout_registers [scan_output_net $inst] [expr {$depth - 1}]]
    } else {
      lappend found logic
    }
  }
  return [lsort -unique $found]
}

# A buffer between a chain's last stage and its scan_out port, placed at the
# port and left for the placement's legalization
proc scan_port_buffer {bterm net index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "scan_stitch: no master BUFx4_ASAP7_75t_L for the scan_out\[$index\] buffer"
  }
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  set core [$block getCoreArea]
  set box  [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan: scan_out\[$index\] buffered by [$buffer getName]"
}

# A port buffer for an input port without a load, placed at the port
proc scan_input_buffer {bterm net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "scan_stitch: no master BUFx4_ASAP7_75t_L for the [$bterm getName] buffer"
  }
  set stem   [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "${stem}_port_buffer"]
  set output [odb::dbNet_create $block "${stem}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output

  set core [$block getCoreArea]
  set box  [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan: [$bterm getName] buffered by [$buffer getName]"
  return $output
}

# Centre of a cell or pin, with x and y swapped where the chains run from
# the west or east edge
proc scan_centre {object} {
  set box [$object getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$::scan_transposed ? [list $y $x] : [list $x $y]}]
}

# A strip is walked up one half in bands that turn at each end, and back
# down the other half, so that the chain starts and ends at one edge. It
# starts in the half nearer the scan_in pin.
proc scan_order {flops row_height pin_x start_low} {
  set count [llength $flops]
  if {$count <= 2} {
    return $flops
  }
  set points {}
  set sum 0
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    lappend points [list $inst $x $y]
    incr sum $x
  }
  if {$pin_x > $sum / $count} {
    set points [lmap point $points {lreplace $point 1 1 [expr {-[lindex $point 1]}]}]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width  [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set y_low  [lindex $ys 0]
  set height [expr {max(1, [lindex $ys end] - $y_low)}]

  # A band of sqrt(3 A / n) balances the run along the bands against the
  # climb within them.
  set band [expr {sqrt(3.0 * $width * $height / $count)}]
  set band [expr {max($row_height, round($band / $row_height) * $row_height)}]
  set bands [expr {int($height / $band) + 1}]

  set points [lsort -integer -index 1 $points]
  set half [expr {$count / 2}]
  set order {}
  foreach side {west east} part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set rising [expr {($side eq "west") == $start_low}]
    set binned [dict create]
    foreach point $part {
      dict lappend binned [expr {min($bands - 1, int(([lindex $point 2] - $y_low) / $band))}] $point
    }
    set indices [lsort -integer [dict keys $binned]]
    if {!$rising} {
      set indices [lreverse $indices]
    }
    set eastward [expr {$side eq "west"}]
    foreach index $indices {
      set row [lsort -integer -index 1 [dict get $binned $index]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap point $row {lindex $point 0}]
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# ==============================================================================
# Chain ports
# ==============================================================================
array unset ::scan_clock
array unset ::scan_cone
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set chain_ports [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    set pin [scan_tied_pin $bterm]
    if {$pin ne ""} {
      dict set chain_ports $index $pin
    }
  }
}
if {[dict size $chain_ports] == 0} {
  error "scan_stitch: no scan_out bit on a tie cell, nothing to stitch"
}
set scan_enable [scan_port_net scan_en]

# ==============================================================================
# Scan flops by clock
# ==============================================================================
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [scan_clock_of [$inst findITerm CLK]] $inst
  }
}
if {[dict size $domains] == 0} {
  error "scan_stitch: no scan flops"
}
foreach clock [dict keys $domains] {
  if {$clock in {undriven logic unclocked}} {
    error "scan_stitch: [llength [dict get $domains $clock]] scan flops with a clock that is $clock"
  }
}

# ==============================================================================
# Synchronizer first stages
# ==============================================================================
# A flop fed by another clock whose QN reaches just one register is a
# synchronizer's first stage. It must feed its second stage and nothing else,
# so it leaves the chains and goes back to a plain flop. Synthesis does not
# keep every first stage's name, so they are found by structure.
set first_stages {}
dict for {clock flops} $domains {
  foreach inst $flops {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      continue
    }
    set sources [scan_sources $data]
    if {[llength [lsearch -all -inline -not -exact $sources $clock]] == 0} {
      continue
    }
    set qn [[$inst findITerm QN] getNet]
    if {$qn ne "NULL" && [llength [scan_fanout_registers $qn 3]] == 1} {
      lappend first_stages $inst
    }
  }
}

foreach inst $first_stages {
  set name [$inst getName]
  set clock [scan_clock_of [$inst findITerm CLK]]
  dict set domains $clock [lsearch -all -inline -not -exact [dict get $domains $clock] $inst]

  regsub {^SDFH(x\d)} [[$inst getMaster] getName] {DFFHQN\1} plain_name
  regsub {^DFFHQNx4} $plain_name DFFHQNx3 plain_name
  set plain [[ord::get_db] findMaster $plain_name]
  if {$plain eq "NULL"} {
    error "scan_stitch: no master $plain_name for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $plain $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "Scan: $name is a synchronizer first stage, left out as $plain_name"
}
dict for {clock flops} $domains {
  if {[llength $flops] == 0} {
    dict unset domains $clock
  }
}

# ==============================================================================
# Chains for each clock
# ==============================================================================
# Flops of different clocks never share a chain, since there are no lockup
# latches. Each clock gets chains in proportion to its flops, at least one.
set chain_count [dict size $chain_ports]
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
if {[dict size $domains] > $chain_count} {
  error "scan_stitch: [dict size $domains] clocks ([dict keys $domains]) for $chain_count chains"
}
set sorted [lsort -integer -decreasing -index 1 \
  [lmap clock [dict keys $domains] {list $clock [llength [dict get $domains $clock]]}]]
set shares [dict create]
set left $chain_count
foreach entry [lrange $sorted 1 end] {
  set share [expr {max(1, round(double([lindex $entry 1]) * $chain_count / $total))}]
  dict set shares [lindex $entry 0] $share
  incr left -$share
}
if {$left < 1} {
  error "scan_stitch: too many small clock domains for $chain_count chains"
}
dict set shares [lindex $sorted 0 0] $left

# Strips run across the edge that holds the scan pins, in the order of the
# scan_in pins along it. A chain starts at the end of its strip nearer its
# scan_in pin. Below, x runs along that edge and y away from it.
set die [$block getDieArea]
set first_pin [$block findBTerm "scan_in\[[lindex [dict keys $chain_ports] 0]\]"]
set ::scan_transposed 0
lassign [scan_centre $first_pin] x y
set edges [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] \
                [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
set ::scan_transposed [expr {[lsearch $edges [tcl::mathfunc::min {*}$edges]] < 2}]

set core [$block getCoreArea]
set core_middle [expr {$::scan_transposed ? ([$core xMin] + [$core xMax]) / 2 : ([$core yMin] + [$core yMax]) / 2}]
set by_x {}
set start_low [dict create]
set pin_x [dict create]
foreach index [dict keys $chain_ports] {
  lassign [scan_centre [$block findBTerm "scan_in\[$index\]"]] x y
  dict set pin_x $index $x
  lappend by_x [list $index $x]
  dict set start_low $index [expr {$y < $core_middle}]
}
set free_ports [lmap entry [lsort -integer -index 1 $by_x] {lindex $entry 0}]

set chains {}
foreach entry $sorted {
  set clock  [lindex $entry 0]
  set strips [dict get $shares $clock]
  set ports  [lsort -integer [lrange $free_ports 0 [expr {$strips - 1}]]]
  set free_ports [lrange $free_ports $strips end]

  set flops [lmap inst [dict get $domains $clock] {list $inst [lindex [scan_centre $inst] 0]}]
  set flops [lmap pair [lsort -integer -index 1 $flops] {lindex $pair 0}]
  set count [llength $flops]
  set first 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set last  [expr {($strip + 1) * $count / $strips - 1}]
    set index [lindex $ports $strip]
    lappend chains [list $index $clock \
      [scan_order [lrange $flops $first $last] $row_height [dict get $pin_x $index] \
        [dict get $start_low $index]]]
    set first [expr {$last + 1}]
  }
}
set chains [lsort -integer -index 0 $chains]

# ==============================================================================
# Stitching
# ==============================================================================
set swept {}
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set handle [open $chain_file w]
puts $handle "# chain INDEX CLOCK LENGTH, then one line a stage: INDEX POSITION INVERSION INSTANCE"
puts $handle "# INVERSION is 1 where the stage's QN holds the complement of the bit shifted in"

foreach chain $chains {
  lassign $chain index clock order
  puts $handle "chain $index $clock [llength $order]"
  set previous [scan_port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $order {
    foreach {pin net} [list SE $scan_enable SI $previous] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        lappend swept [[$iterm getNet] getName]
      }
      scan_reconnect $iterm $net
    }
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_qn_${index}_$position"]
      $qn connect $previous
    }
    puts $handle "$index $position [expr {($position + 1) % 2}] [$inst getName]"
    incr position
  }

  # The last QN replaces the tie behind scan_out. Where the tie met the port
  # itself, the port gets a buffer of its own, as the placement gave the
  # other outputs, so that no flop drives a pin straight.
  set pin [dict get $chain_ports $index]
  lappend swept [[$pin getNet] getName]
  if {[scan_is_iterm $pin]} {
    scan_reconnect $pin $previous
  } else {
    scan_port_buffer $pin $previous $index
  }
  puts [format "Scan chain %2d  %-12s %5d flops, scan_out %s" $index $clock [llength $order] \
    [expr {[llength $order] % 2 ? "inverted" : "true"}]]
}
close $handle

# ==============================================================================
# Clock gate test enables
# ==============================================================================
# Inferred gates come with SE tied low, and every gate must be open in shift
# mode.
set gates  0
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net ne $scan_enable && ($net eq "NULL" || [scan_is_tie [scan_driver $net]])} {
    if {$net ne "NULL"} {
      lappend swept [$net getName]
    }
    scan_reconnect $se $scan_enable
    incr joined
  }
}

# Ties whose loads have all moved to scan_en or a chain
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [scan_output_net $inst]
    if {$net ne "NULL"} {
      lappend swept [$net getName]
    }
  }
}
scan_sweep $swept

# ==============================================================================
# Checks
# ==============================================================================
# Each SE is on scan_en, each SI on a scan flop's QN or on scan_in, and each
# clock gate's SE on scan_en.
set faults 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    puts "scan_stitch: [$inst getName]/SE is not on scan_en"
    incr faults
  }
  set net [[$inst findITerm SI] getNet]
  set driver [expr {$net eq "NULL" ? "" : [scan_driver $net]}]
  set master [scan_master $driver]
  if {$driver eq "" || [scan_is_iterm $driver] && ![string match SDF* $master] && ![scan_is_buffer $master]} {
    puts "scan_stitch: [$inst getName]/SI is not on a chain"
    incr faults
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne $scan_enable && ![scan_carries $net scan_en]} {
      puts "scan_stitch: [$inst getName]/SE is not on scan_en"
      incr faults
    }
  }
}
if {$faults > 0} {
  error "scan_stitch: $faults scan connection faults"
}
puts "Scan: [llength $chains] chains, $total flops, [llength $first_stages] first stages left out,\
 $gates clock gates ($joined joined to scan_en)"
puts "Scan: chain file $chain_file"

# ==============================================================================
# Scan enable tree
# ==============================================================================
# Both modes hold scan_en constant, so the placement's repair leaves its net
# alone, and it reached every SE and clock gate test pin unbuffered (6,754
# pins and 202 ns of slew in the slice). Its loads are split here by
# location, halving the longer side of their box until a group holds at most
# scan_tree_fanout loads, and each group gets a buffer at its centre. The
# buffers are grouped again the same way until the port drives no more than
# that many. The repair that follows sizes the buffers on the longer wires.
set scan_tree_fanout 16

proc scan_split {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [scan_split [lrange $sorted $half end] $fanout]]
}

proc scan_enable_tree {net fanout} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend items [list $iterm $x $y]
    }
  }
  set level 0
  set count 0
  while {[llength $items] > $fanout} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
    set next {}
    set index 0
    foreach group [scan_split $items $fanout] {
      set name "scan_en_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block "${name}_net"]
      set sx 0
      set sy 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $leaf
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {round($sx / double([llength $group])) - [$master getWidth] / 2}]
      set y [expr {round($sy / double([llength $group])) - [$master getHeight] / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $leaf
      [$buffer findITerm A] connect $net
      set input [$buffer findITerm A]
      lappend next [list $input [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
      incr index
      incr count
    }
    puts "Scan: scan_en tree level $level, [llength $items] loads in $index groups"
    set items $next
    incr level
  }
  puts "Scan: scan_en tree of $count buffers in $level levels, [llength $items] loads on the port"
}
scan_enable_tree $scan_enable $scan_tree_fanout

# Supplies for the port and tree buffers made above
global_connect
