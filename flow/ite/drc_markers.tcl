# ------------------------------------------------------------------------------
# drc_markers.tcl : the detailed router's marker report, read strictly
# ------------------------------------------------------------------------------

# Sourced by the stages that act on the router's last markers
# (supply_via_fix.tcl, route_fix.tcl). who names the stage in messages.
# Each marker is three lines: type, sources, box. Any other line stops the
# stage, so that a report in another format never reads as clean.
proc drc_markers {file who} {
  if {![file exists $file]} {
    error "$who: no DRC report $file"
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set markers {}
  set expect type
  set number 0
  foreach line $lines {
    incr number
    if {$line eq "" && $number == [llength $lines]} {
      break
    }
    switch $expect {
      type {
        if {![regexp {^violation type: (.+)$} $line -> type]} {
          error "$who: $file line $number: cannot parse '$line'"
        }
        set expect srcs
      }
      srcs {
        if {![regexp {^\s+srcs:(.*)$} $line -> text]} {
          error "$who: $file line $number: cannot parse '$line'"
        }
        set sources {}
        foreach item [regexp -all -inline {\S+} $text] {
          if {![regexp {^(net|inst):(.+)$} $item -> kind name]} {
            error "$who: $file line $number: cannot parse source '$item'"
          }
          lappend sources [list $kind $name]
        }
        set expect bbox
      }
      bbox {
        set number_pattern {(-?[0-9]+\.?[0-9]*)}
        set pattern "^\\s+bbox = \\($number_pattern, $number_pattern\\) - \\($number_pattern, $number_pattern\\) on Layer (\\S+)\$"
        if {![regexp $pattern $line -> x1 y1 x2 y2 layer]} {
          error "$who: $file line $number: cannot parse '$line'"
        }
        lappend markers [dict create type $type sources $sources box [list $x1 $y1 $x2 $y2] layer $layer line [expr {$number - 2}]]
        set expect type
      }
    }
  }
  if {$expect ne "type"} {
    error "$who: $file ends inside a marker"
  }
  return $markers
}
