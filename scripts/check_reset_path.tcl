# ------------------------------------------------------------------------------
# check_reset_path.tcl : reset assertion from rst_core_n to every register
# ------------------------------------------------------------------------------

# One corner a session, in func mode:
#
#   level alone:  RESET_ODB=<odb> RESET_SPEF=<spef>
#                 openroad -exit -no_init scripts/check_reset_path.tcl
#   hierarchy:    RESET_NETLIST=<top.v> RESET_BLOCK_NETLIST=<ite_slice.v>
#                 RESET_SPEF=<top.spef> RESET_BLOCK_SPEF=<ite_slice.spef>
#                 sta -exit -no_init scripts/check_reset_path.tcl
#
# RESET_CORNER is SS, FF or TT, and RESET_SDC defaults to
# constraints/<design>.sdc. Times are in ps.

set root   [file dirname [file dirname [file normalize [info script]]]]
set passed 0
set failed 0

proc report {ok name text} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $name $text]
  }
}

proc note {name text} {
  puts [format "NOTE  %-22s %s" $name $text]
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc stop {text} {
  report 0 read $text
  finish
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_parasitics {spef args} {
  if {[catch {read_spef {*}$args $spef} message]} {
    stop "$spef: $message"
  }
}

proc input_file {name} {
  set path [setting $name]
  if {$path eq ""} {
    stop "$name is not set"
  }
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$name: $path is missing or empty"
  }
  return $path
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# The synchronizers' flops clear asynchronously, and OpenSTA stops a path at
# a clear pin unless this is set before the first timing update. It belongs
# in this measurement only, since in the SDC it would let the raw reset's
# bound reach every register behind a synchronizer.
set sta_preset_clear_arcs_enabled 1

# ==============================================================================
# Corner and libraries
# ==============================================================================
set corner [setting RESET_CORNER]
if {$corner ni {SS FF TT}} {
  stop "RESET_CORNER '$corner' is not SS, FF or TT"
}
set ::env(SIGNOFF_MODE) func
set flat [expr {[setting RESET_NETLIST] ne ""}]

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach pattern [list AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz \
                        SEQ_%_220123.lib SIMPLE_%_211120.lib.gz] {
    lappend libraries $nldm/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $pattern]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
  lappend libraries $nldm/$macro.lib
}
if {!$flat} {
  define_corners $corner
}
foreach library $libraries {
  if {![file exists $library]} {
    stop "no Liberty $library"
  }
  if {$flat} {
    read_liberty $library
  } else {
    read_liberty -corner $corner $library
  }
}

# ==============================================================================
# Design, constraints and parasitics
# ==============================================================================
set spef [input_file RESET_SPEF]
if {$flat} {
  set netlist       [input_file RESET_NETLIST]
  set block_netlist [input_file RESET_BLOCK_NETLIST]
  set block_spef    [input_file RESET_BLOCK_SPEF]
  read_verilog $block_netlist
  read_verilog $netlist
  if {![link_design ite]} {
    stop "ite does not link from $netlist and $block_netlist"
  }
  set design ite
} else {
  set odb [input_file RESET_ODB]
  read_db $odb
  set design [[ord::get_db_block] getName]
}
puts "READ  corner $corner, design $design"
puts "READ  [expr {$flat ? "$netlist, $block_netlist" : $odb}]"

set sdc [setting RESET_SDC [file join $root constraints $design.sdc]]
if {![file isfile $sdc]} {
  stop "no SDC $sdc"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "SDC $sdc: $message"
}
set_propagated_clock [all_clocks]
puts "READ  $sdc"

if {$flat} {
  set blocks [get_cells -quiet -filter "ref_name == ite_slice" *]
  if {[llength $blocks] != 4} {
    stop "[llength $blocks] ite_slice instances, expected 4"
  }
  read_parasitics $spef -name hierarchy
  foreach block $blocks {
    read_parasitics $block_spef -name hierarchy -path [get_full_name $block]
  }
  define_scene $corner -liberty $libraries -spef hierarchy
  puts "READ  $spef, $block_spef for [llength $blocks] ite_slice copies"
} else {
  read_parasitics $spef -corner $corner
  puts "READ  $spef"
}

# Every driver with a load must carry parasitics. Unused inputs and the
# tree's dummy loads have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
  stop "no parasitic annotation report"
}
set missing {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      lappend missing $name
      continue
    }
    set pin [sta::get_port_pin $port]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
report [expr {[llength $missing] == 0}] parasitics \
  [format "%d drivers without parasitics and %d partly without, %d of them with loads%s" \
    $unannotated $partly [llength $missing] \
    [expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]]

# ==============================================================================
# Reset timed to clk_core
# ==============================================================================
# The SDC bounds rst_core_n by a path delay from the pin. Here the pin is
# timed as an input of clk_core instead, so that each register's own setup,
# clock uncertainty and clock arrival count, and rst_core_n falls at the
# clock's edge at its port.
set reset_port [get_ports -quiet rst_core_n]
set clock      [get_clocks -quiet clk_core]
if {$reset_port eq "" || $clock eq ""} {
  stop "no rst_core_n port or clk_core clock in $design"
}
set period [get_property $clock period]
unset_path_exceptions -setup -from $reset_port
set_input_delay 0 -clock $clock $reset_port

foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}

# Every input that the reset reaches, by its worst path
set path_limit 1000000
set ends [find_timing_paths -from $reset_port -path_delay max -sort_by_slack \
            -group_path_count $path_limit -endpoint_path_count 1]
if {[llength $ends] == 0} {
  stop "no timed path from rst_core_n"
}
if {[llength $ends] >= $path_limit} {
  stop "$path_limit paths from rst_core_n, more than the search keeps"
}

# A synchronizer is a register that the path crosses from an input to an
# output, which is its clear arc. A register that the reset clears this way
# keeps no setup endpoint here: its D input is cleared with it.
set cleared {}
set entries {}
set unsynchronized {}
set ports {}
foreach end $ends {
  set endpoint [get_property $end endpoint]
  set points [get_property $end points]
  if {[$end is_output_delay]} {
    lappend ports [list [get_full_name $endpoint] \
      [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]]
    continue
  }
  set start [get_property [lindex $points 0] arrival]
  set clear ""
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set instance [file dirname [get_full_name $pin]]
    if {$previous ne "" && [lindex $previous 0] eq $instance && [dict exists $registers $instance]} {
      set clear [list $instance [lindex $previous 1] [get_property $point arrival]]
    }
    set previous [list $instance [get_property $point arrival]]
  }
  set role [$end check_role]
  if {$role in {recovery removal}} {
    dict set cleared [file dirname [get_full_name $endpoint]] 1
    continue
  }
  if {!([$end is_check] || [$end is_gated_clock]) || [$end is_path_delay] || [$end is_unconstrained]} {
    stop "[get_full_name $endpoint] is not held to clk_core alone ($role)"
  }
  if {$clear eq ""} {
    lappend unsynchronized [get_full_name $endpoint]
    continue
  }
  lappend entries [list $end $endpoint $start $clear]
}

# ==============================================================================
# Assertion path per synchronizer
# ==============================================================================
# The total runs from the pin to the register's D input, plus its setup and
# the clock uncertainty, less its clock arrival. Within one period every
# register takes the reset by the second rising edge of clk_core after
# rst_core_n falls, and each further period costs one edge.
set synchronizers {}
set counts {}
foreach entry $entries {
  lassign $entry end endpoint start clear
  lassign $clear flop clear_arrival output_arrival
  set synchronizer [file dirname $flop]
  if {$synchronizer eq "."} {
    set synchronizer $flop
  }
  if {[dict exists $cleared [file dirname [get_full_name $endpoint]]]} {
    continue
  }
  set arrival    [sta::time_sta_ui [$end data_arrival_time]]
  set required   [sta::time_sta_ui [$end data_required_time]]
  set setup      [sta::time_sta_ui [$end margin]]
  set clock_time [sta::time_sta_ui [$end target_clk_delay]]
  set total [expr {$arrival - $required + $period}]
  set uncertainty [expr {$period + $clock_time - $setup - $required}]
  if {![finite $total] || ![finite $clock_time] || $uncertainty < 0 || $uncertainty > $period / 2} {
    stop [format "%s is no single-cycle check of clk_core (arrival %s, required %s)" \
      [get_full_name $endpoint] $arrival $required]
  }
  set figures [dict create endpoint [get_full_name $endpoint] total $total \
    to_clear [expr {$clear_arrival - $start}] clear [expr {$output_arrival - $clear_arrival}] \
    to_input [expr {$arrival - $output_arrival}] setup $setup uncertainty $uncertainty \
    clock_arrival $clock_time]
  dict incr counts $synchronizer
  if {![dict exists $synchronizers $synchronizer] || $total > [dict get $synchronizers $synchronizer total]} {
    dict set synchronizers $synchronizer $figures
  }
}

if {[dict size $synchronizers] == 0} {
  stop "no register input behind a synchronizer's clear arc"
}
if {$flat} {
  foreach block $blocks {
    set name [get_full_name $block]
    if {[llength [lsearch -all -glob [dict keys $synchronizers] $name/*]] == 0} {
      stop "no register input of $name behind a synchronizer"
    }
  }
}
report [expr {[llength $unsynchronized] == 0}] synchronizers \
  [format "%d synchronizers, %d register inputs behind them, %d reached without one%s" \
    [dict size $synchronizers] [tcl::mathop::+ {*}[dict values $counts]] \
    [llength $unsynchronized] [expr {[llength $unsynchronized] ? ": [lrange $unsynchronized 0 4]" : ""}]]
# An output that the reset reaches through logic is held by its output delay
# and the sign-off's own timing, and is listed here by its arrival from the pin
if {[llength $ports]} {
  set ports [lsort -real -decreasing -index 1 $ports]
  note ports [format "%d outputs reached, latest %s" [llength $ports] \
    [join [lmap port [lrange $ports 0 3] {format "%s %.1f ps" {*}$port}] {, }]]
}

# The constraints leave each synchronizer 76 ps from clear to output
set clear_budget 76
set worst ""
foreach synchronizer [lsort [dict keys $synchronizers]] {
  set figures [dict get $synchronizers $synchronizer]
  dict with figures {
    report [expr {$total <= $period}] $synchronizer \
      [format "%.1f ps to %s, limit %.0f (%d register inputs)" $total $endpoint $period \
        [dict get $counts $synchronizer]]
    note $synchronizer [format "pin to clear %.1f, clear to output %.1f, output to register %.1f ps" \
      $to_clear $clear [expr {$to_input + $setup + $uncertainty - $clock_arrival}]]
    note $synchronizer [format "output to D %.1f, setup %.1f, uncertainty %.1f, less clock arrival %.1f ps" \
      $to_input $setup $uncertainty $clock_arrival]
    if {$clear > $clear_budget} {
      note $synchronizer [format "clear to output %.1f ps, over the %d ps that the constraints leave it" \
        $clear $clear_budget]
    }
    if {$worst eq "" || $total > [dict get $worst total]} {
      set worst $figures
      dict set worst synchronizer $synchronizer
    }
  }
}

# ==============================================================================
# Guaranteed edge
# ==============================================================================
set total [dict get $worst total]
set edge [expr {max(1, int(ceil($total / $period)) + 1)}]
set ordinals {1 first 2 second 3 third 4 fourth 5 fifth}
set edge_name [expr {[dict exists $ordinals $edge] ? [dict get $ordinals $edge] : "${edge}th"}]
report [expr {$total <= $period}] reset/$corner \
  [format "%.1f ps through %s to %s, limit %.0f: every register takes the reset by the %s rising edge of clk_core after rst_core_n falls" \
    $total [dict get $worst synchronizer] [dict get $worst endpoint] $period $edge_name]

finish
