# ------------------------------------------------------------------------------
# check_clock_tree.tcl : clock insertion, skew and slew budgets
# ------------------------------------------------------------------------------

# One corner and one mode a session, since the SDC picks its mode when read.
#
#   level alone:  CLOCK_ODB=<odb> [CLOCK_SPEF=<spef>] [CLOCK_SPEF_OUT=<spef>]
#                 openroad -exit -no_init scripts/check_clock_tree.tcl
#   hierarchy:    CLOCK_NETLIST=<top.v> CLOCK_BLOCK_NETLIST=<ite_slice.v>
#                 CLOCK_SPEF=<top.spef> CLOCK_BLOCK_SPEF=<ite_slice.spef>
#                 sta -exit -no_init scripts/check_clock_tree.tcl
#
# CLOCK_CORNER is SS, FF or TT, CLOCK_MODE func or shift, and
# CLOCK_SDC defaults to constraints/<design>.sdc. Without CLOCK_SPEF a level
# alone is estimated from its placement, and CLOCK_SPEF_OUT keeps that
# estimate for a later hierarchy run. Times are in ps.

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

# Anything that stops the script fails it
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

# A SPEF that does not parse stops the run with the reader's message. The
# hierarchy's files go into one set of parasitics, since each further read
# for a corner would replace the last.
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
# Budgets
# ==============================================================================
# Insertion and skew per the specification's clock tree budgets. The
# hierarchy run also holds every slice copy to the slice's own skew.
set budgets {
  ite_slice {insertion 350 skew 80}
  ite       {insertion 595 skew 100 block_skew 80}
}

# ==============================================================================
# Corner, mode and libraries
# ==============================================================================
set corner [setting CLOCK_CORNER]
set mode   [setting CLOCK_MODE]
if {$corner ni {SS FF TT}} {
  stop "CLOCK_CORNER '$corner' is not SS, FF or TT"
}
if {$mode ni {func shift}} {
  stop "CLOCK_MODE '$mode' is not func or shift"
}
set ::env(SIGNOFF_MODE) $mode
set flat [expr {[setting CLOCK_NETLIST] ne ""}]

# The kit's cell views by the platform's file names, and the SRAM views,
# which are typical only and serve every corner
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
# Design and parasitics
# ==============================================================================
if {$flat} {
  set netlist       [input_file CLOCK_NETLIST]
  set block_netlist [input_file CLOCK_BLOCK_NETLIST]
  set spef          [input_file CLOCK_SPEF]
  set block_spef    [input_file CLOCK_BLOCK_SPEF]
  read_verilog $block_netlist
  read_verilog $netlist
  if {![link_design ite]} {
    stop "ite does not link from $netlist and $block_netlist"
  }
  set design ite
} else {
  set odb [input_file CLOCK_ODB]
  read_db $odb
  set design [[ord::get_db_block] getName]
}
puts "READ  corner $corner, mode $mode, design $design"
puts "READ  [expr {$flat ? "$netlist, $block_netlist" : $odb}]"

set sdc [setting CLOCK_SDC [file join $root constraints $design.sdc]]
if {![file isfile $sdc]} {
  stop "no SDC $sdc"
}

# Clock-path slew limits are kept as the SDC sets them. A limit on a clock
# without -data_path holds on its clock paths as well.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  sdc_set_max_transition {*}$args
  set words [lsearch -all -inline -not -regexp $args {^-(rise|fall)$}]
  if {"-data_path" in $words} {
    return
  }
  set words [lsearch -all -inline -not -exact $words -clock_path]
  lassign $words value objects
  foreach object $objects {
    if {![catch {sta::object_type $object} type] && $type eq "Clock"} {
      dict set clock_slew_limits [get_name $object] $value
    }
  }
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "SDC $sdc: $message"
}
puts "READ  $sdc"
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose test enable is held at
# 1, which would leave every gated register without a clock in shift mode.
# The case analysis on scan_en is lifted, so the gates are timed as open.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  note shift "scan_en left free, since held at 1 it stops the clock at every gate"
}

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
} elseif {[setting CLOCK_SPEF] ne ""} {
  set spef [input_file CLOCK_SPEF]
  read_parasitics $spef -corner $corner
  puts "READ  $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[setting CLOCK_SPEF_OUT] ne ""} {
    estimate_parasitics -placement -spef_file [setting CLOCK_SPEF_OUT]
  } else {
    estimate_parasitics -placement
  }
  note parasitics "estimated from placement"
}

# Every pin of the clock network: the tree's buffers and gates, and the
# registers' and SRAMs' clock pins
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![$pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
if {[llength $clock_pins] == 0} {
  stop "no pin carries a clock"
}

# Every clock net must have its parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
# Dummy loads of the tree drive nothing and have no parasitics
foreach pin $clock_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    dict set clock_names [get_full_name $pin] 1
  }
}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match " *" $line] && [dict exists $clock_names $name]} {
    lappend missing $name
  }
}
if {![regexp {Found (\d+) unannotated} $annotation]} {
  stop "no parasitic annotation report"
}
report [expr {[llength $missing] == 0}] parasitics \
  [format "%d clock network pins, %d drivers among them without parasitics%s" [llength $clock_pins] \
    [llength $missing] [expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]]

# ==============================================================================
# Sinks
# ==============================================================================
# Sinks are the clock pins of registers and SRAMs on clk_core, which carries
# the budgets. Clock gates feed the tree and are no sinks. Each arrival counts
# from the clock's arrival at its port, and the rising edge is the active one
# of every register in this design.
proc arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set clock_port [sta::get_port_pin [get_ports clk_core]]
set origin_late  [arrival $clock_port max]
set origin_early [arrival $clock_port min]
if {![finite $origin_late] || ![finite $origin_early]} {
  stop "clk_core has no clock arrival"
}

foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  dict set on_core [get_full_name $pin] 1
}
set sinks {}
set unclocked {}
set other 0
foreach pin [all_registers -clock_pins] {
  set name  [get_full_name $pin]
  set late  [arrival $pin max]
  set early [arrival $pin min]
  if {![finite $late] || ![finite $early]} {
    lappend unclocked $name
  } elseif {[info exists on_core] && [dict exists $on_core $name]} {
    lappend sinks [list $name [expr {$late - $origin_late}] [expr {$early - $origin_early}]]
  } else {
    incr other
  }
}
if {[llength $sinks] == 0} {
  stop "no register clock pin has an arrival from clk_core"
}
report [expr {[llength $unclocked] == 0}] sinks \
  [format "%d register and SRAM clock pins on clk_core, %d on other clocks, %d without a clock%s" \
    [llength $sinks] $other [llength $unclocked] \
    [expr {[llength $unclocked] ? ": [lrange $unclocked 0 4]" : ""}]]

# Insertion is the latest late arrival. Skew is the spread of the late
# arrivals, or of the early ones if wider, so that the 5% derates widen it no
# further than within one side.
proc tree_figures {sinks} {
  set late  [lsort -real -index 1 $sinks]
  set early [lsort -real -index 2 $sinks]
  set late_spread  [expr {[lindex $late end 1] - [lindex $late 0 1]}]
  set early_spread [expr {[lindex $early end 2] - [lindex $early 0 2]}]
  if {$late_spread >= $early_spread} {
    set side [list late [lindex $late end 0] [lindex $late end 1] [lindex $late 0 0] [lindex $late 0 1]]
  } else {
    set side [list early [lindex $early end 0] [lindex $early end 2] [lindex $early 0 0] [lindex $early 0 2]]
  }
  return [dict create \
    insertion [lindex $late end 1] latest [lindex $late end 0] \
    earliest [lindex $late 0 0] minimum [lindex $late 0 1] \
    skew [expr {max($late_spread, $early_spread)}] count [llength $sinks] spread $side]
}

proc check_tree {name sinks insertion_limit skew_limit {skewed ""}} {
  set figures [tree_figures $sinks]
  dict with figures {
    if {$insertion_limit ne ""} {
      report [expr {$insertion <= $insertion_limit}] $name/insertion \
        [format "%.1f ps at %s, limit %d (%d sinks)" $insertion $latest $insertion_limit $count]
    }
  }
  if {$skewed ne ""} {
    set figures [tree_figures $skewed]
  }
  dict with figures {
    report [expr {$skew <= $skew_limit}] $name/skew \
      [format "%.1f ps, %.1f to %.1f ps (earliest %s), limit %d" $skew $minimum $insertion \
        $earliest $skew_limit]
  }
}

# Skew over every sink, SRAMs included, named by the side that sets it
proc check_all_sinks {name sinks skew_limit} {
  global sram_names
  set figures [tree_figures $sinks]
  set srams 0
  foreach sink $sinks {
    if {[dict exists $sram_names [lindex $sink 0]]} {
      incr srams
    }
  }
  lassign [dict get $figures spread] side latest latest_time earliest earliest_time
  report [expr {[dict get $figures skew] <= $skew_limit}] $name/skew_all \
    [format "%.1f ps over %d sinks (%d SRAMs), limit %d: latest %s %.1f ps, earliest %s %.1f ps, %s arrivals" \
      [dict get $figures skew] [llength $sinks] $srams $skew_limit $latest $latest_time \
      $earliest $earliest_time $side]
}

# ==============================================================================
# Insertion and skew
# ==============================================================================
# The flow hangs each SRAM ahead of the registers that launch into it, which
# holds its hold time without buffers, so the SRAMs are useful skew and not
# part of the registers' skew. Each must still arrive within the skew budget
# before the earliest register and no later than the latest one. The skew
# over all sinks, SRAMs included, is held to the same budget as well.
set budget [dict get $budgets $design]
set registers {}
set srams {}
set sram_names {}
foreach sink $sinks {
  set cell [get_cells -quiet [file dirname [lindex $sink 0]]]
  if {$cell ne "" && [string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
    lappend srams $sink
    dict set sram_names [lindex $sink 0] 1
  } else {
    lappend registers $sink
  }
}
check_tree $design $sinks [dict get $budget insertion] [dict get $budget skew] $registers
check_all_sinks $design $sinks [dict get $budget skew]
if {[llength $srams] > 0} {
  set figures [tree_figures $registers]
  set low  [expr {[dict get $figures minimum] - [dict get $budget skew]}]
  set high [dict get $figures insertion]
  set outside {}
  set earliest ""
  foreach sram $srams {
    set late [lindex $sram 1]
    if {$earliest eq "" || $late < $earliest} {
      set earliest $late
    }
    if {$late < $low || $late > $high} {
      lappend outside [format "%s %.1f" [lindex $sram 0] $late]
    }
  }
  report [expr {[llength $outside] == 0}] $design/sram_offset \
    [format "%d SRAMs from %.1f ps, allowed %.1f to %.1f ps%s" [llength $srams] $earliest $low $high \
      [expr {[llength $outside] ? ": [join [lrange $outside 0 3] {, }]" : ""}]]
}

# Each slice copy in the hierarchy. Its insertion is counted from the output
# of the top's trunk buffer that drives its clock pin, so it includes the
# top's wire to the pin and is shown only.
if {$flat} {
  foreach block $blocks {
    set name [get_full_name $block]
    set own {}
    foreach sink $registers {
      if {[string first "$name/" [lindex $sink 0]] == 0} {
        lappend own $sink
      }
    }
    if {[llength $own] == 0} {
      report 0 $name/skew "no sink inside $name"
      continue
    }
    check_tree $name $own "" [dict get $budget block_skew]
    set own_all {}
    foreach sink $sinks {
      if {[string first "$name/" [lindex $sink 0]] == 0} {
        lappend own_all $sink
      }
    }
    check_all_sinks $name $own_all [dict get $budget block_skew]
    set net [get_nets -of_objects [get_pins $name/clk_core]]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver ne ""} {
      set trunk [expr {[arrival $driver max] - $origin_late}]
      set figures [tree_figures $own]
      note $name/trunk [format "%.1f ps to %s, then %.1f ps to the latest sink" $trunk \
        [get_full_name $driver] [expr {[dict get $figures insertion] - $trunk}]]
    }
  }
}

# ==============================================================================
# Clock-path slew
# ==============================================================================
set worst_slew 0
set worst_pin ""
set over {}
# The tightest clock's limit holds at every clock pin
set limit ""
if {[dict size $clock_slew_limits]} {
  set limit [tcl::mathfunc::min {*}[dict values $clock_slew_limits]]
}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {![finite $slew]} {
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [format "%s %.1f" [get_full_name $pin] $slew]
  }
}
if {$limit eq ""} {
  note clock_slew [format "no clock-path set_max_transition in %s, worst %.1f ps at %s on %d pins" \
    [file tail $sdc] $worst_slew $worst_pin [llength $clock_pins]]
} else {
  report [expr {[llength $over] == 0}] clock_slew \
    [format "worst %.1f ps at %s, limit %s, %d of %d clock pins over%s" $worst_slew $worst_pin \
      $limit [llength $over] [llength $clock_pins] \
      [expr {[llength $over] ? ": [join [lrange $over 0 4] {, }]" : ""}]]
}

finish
