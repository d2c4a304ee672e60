# ------------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across the hierarchy
# ------------------------------------------------------------------------------

# One corner and one mode a session, since the SDC picks its mode when read:
#
#   FLAT_CORNER=SS FLAT_MODE=func FLAT_NETLIST=<ite.v>
#   FLAT_BLOCK_NETLIST=<ite_slice.v> FLAT_SPEF=<ite.spef>
#   FLAT_BLOCK_SPEF=<ite_slice.spef> sta -exit -no_init scripts/flat_timing.tcl
#
# The slice's netlist and SPEF serve each of its copies. FLAT_SDC defaults to
# constraints/ite.sdc. Times are in ps.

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

# A SPEF that does not parse stops the run with the reader's message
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

# ==============================================================================
# Corner, mode and libraries
# ==============================================================================
set corner [setting FLAT_CORNER]
set mode   [setting FLAT_MODE]
if {$mode ni {func shift}} {
  stop "FLAT_MODE '$mode' is not func or shift"
}
if {$corner ni {SS FF}} {
  stop "FLAT_CORNER '$corner' is not SS or FF"
}
set ::env(SIGNOFF_MODE) $mode

set netlist       [input_file FLAT_NETLIST]
set block_netlist [input_file FLAT_BLOCK_NETLIST]
set spef          [input_file FLAT_SPEF]
set block_spef    [input_file FLAT_BLOCK_SPEF]
set sdc           [setting FLAT_SDC [file join $root constraints ite.sdc]]
if {![file isfile $sdc]} {
  stop "no SDC $sdc"
}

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
foreach library $libraries {
  if {![file exists $library]} {
    stop "no Liberty $library"
  }
  read_liberty $library
}
puts "READ  corner $corner, mode $mode, [llength $libraries] Liberty files from $nldm"

# ==============================================================================
# Netlists, constraints and parasitics
# ==============================================================================
read_verilog $block_netlist
read_verilog $netlist
if {![link_design ite]} {
  stop "ite does not link from $netlist and $block_netlist"
}
set blocks [get_cells -quiet -filter "ref_name == ite_slice" *]
if {[llength $blocks] != 4} {
  stop "[llength $blocks] ite_slice instances in $netlist, expected 4"
}
puts "READ  $netlist and $block_netlist: [llength $blocks] ite_slice copies,\
  [sta::network_leaf_instance_count] leaf cells"

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "SDC $sdc: $message"
}
set_propagated_clock [all_clocks]
puts "READ  $sdc, clocks [lmap clock [all_clocks] {get_name $clock}]"

# The files go into one set of parasitics for the corner, since each further
# read for a corner would replace the last.
read_parasitics $spef -name hierarchy
foreach block $blocks {
  read_parasitics $block_spef -name hierarchy -path [get_full_name $block]
}
define_scene $corner -liberty $libraries -spef hierarchy
puts "READ  $spef for ite, $block_spef for [join [lmap block $blocks {get_full_name $block}] {, }]"

# Every driver with a load must carry parasitics. Unused inputs and the
# tree's dummy loads have none. A name that cannot be found again counts as
# missing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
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
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
report [expr {[llength $missing] == 0}] parasitics \
  [format "%d drivers without parasitics, %d of them with loads%s" $unannotated [llength $missing] \
    [expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]]

# ==============================================================================
# Setup and hold
# ==============================================================================
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    report 0 $check/$mode/$corner "no constrained path"
    continue
  }
  report [expr {$worst >= 0}] $check/$mode/$corner [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
  if {$worst < 0} {
    report_checks -path_delay $side -group_path_count 5 -format end
    report_checks -path_delay $side -fields {slew capacitance} -digits 1
  }
}

finish
