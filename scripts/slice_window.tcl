# ------------------------------------------------------------------------------
# slice_window.tcl : slice register clock arrivals after its clock pin
# ------------------------------------------------------------------------------

# One corner a session. WINDOW_ODB and WINDOW_SPEF name the routed slice,
# WINDOW_CORNER is SS, FF or TT, and WINDOW_DRIVER is the cell that drives
# the clock pin. Every failure ends the session with a nonzero status and a
# line that starts with FAIL.

proc stop {text} {
  puts "FAIL  $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$name: $path is missing or empty"
  }
  return $path
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# ==============================================================================
# Corner and libraries
# ==============================================================================
set root   [file dirname [file dirname [file normalize [info script]]]]
set corner [setting WINDOW_CORNER]
if {$corner ni {SS FF TT}} {
  stop "WINDOW_CORNER '$corner' is not SS, FF or TT"
}
set driver [setting WINDOW_DRIVER BUFx16f_ASAP7_75t_SL]
set odb    [input_file WINDOW_ODB]
set spef   [input_file WINDOW_SPEF]
set sdc    [setting WINDOW_SDC [file join $root constraints ite_slice.sdc]]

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
define_corners $corner
foreach library $libraries {
  if {![file exists $library]} {
    stop "no Liberty $library"
  }
  read_liberty -corner $corner $library
}

# ==============================================================================
# Slice, constraints and parasitics
# ==============================================================================
if {[catch {read_db $odb} message]} {
  stop "$odb: $message"
}
set design [[ord::get_db_block] getName]
if {$design ne "ite_slice"} {
  stop "$odb holds $design, not ite_slice"
}

# The sign-off constraints in func mode, with their derates. In the engine
# a trunk buffer of the top drives the clock pin, not the sign-off's BUFx4,
# so that buffer takes the pin here.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "SDC $sdc: $message"
}
if {[llength [get_lib_cells -quiet */$driver]] == 0} {
  stop "no library cell $driver"
}
set_driving_cell -lib_cell $driver -pin Y [get_ports clk_core]
set_propagated_clock [all_clocks]

if {[catch {read_spef -corner $corner $spef} message]} {
  stop "$spef: $message"
}

# Every driver in the clock network must have parasitics, the clock pin's
# among them
set drivers [dict create clk_core 1]
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical] || ![sta::is_clock $pin] || [get_property $pin direction] ne "output"} continue
  if {[$pin net] ne "NULL"} {
    dict set drivers [get_full_name $pin] 1
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation]} {
  stop "no parasitic annotation report"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match " *" $line] && [dict exists $drivers $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  stop "[llength $missing] clock drivers without parasitics: [lrange $missing 0 4]"
}
puts "READ   $odb, $spef, [dict size $drivers] clock drivers with parasitics"

# ==============================================================================
# Register arrivals after the pin
# ==============================================================================
# SRAM clock pins hang ahead of the registers on purpose and are left out.
set port  [sta::get_port_pin [get_ports clk_core]]
set pin_late  [get_property $port arrival_max_rise]
set pin_early [get_property $port arrival_min_rise]
if {![finite $pin_late] || ![finite $pin_early]} {
  stop "clk_core has no clock arrival"
}

set late  {}
set early {}
set srams 0
set unclocked {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
    incr srams
    continue
  }
  set name [get_full_name $pin]
  set max  [get_property $pin arrival_max_rise]
  set min  [get_property $pin arrival_min_rise]
  if {![finite $max] || ![finite $min]} {
    lappend unclocked $name
    continue
  }
  lappend late  [list $name [expr {$max - $pin_late}]]
  lappend early [list $name [expr {$min - $pin_early}]]
}
if {[llength $unclocked] > 0} {
  stop "[llength $unclocked] register clock pins without an arrival: [lrange $unclocked 0 4]"
}
if {[llength $late] == 0} {
  stop "no register clock pin on clk_core"
}
set late  [lsort -real -index 1 $late]
set early [lsort -real -index 1 $early]

puts [format "PIN    %s driver %s arrival %.1f / %.1f ps slew %.1f ps" $corner $driver \
  $pin_late $pin_early [get_property $port slew_max]]
foreach side {late early} {
  set values [set $side]
  puts [format "WINDOW %s %s %.1f %.1f registers %d srams %d first %s last %s" $corner $side \
    [lindex $values 0 1] [lindex $values end 1] [llength $values] $srams \
    [lindex $values 0 0] [lindex $values end 0]]
}
