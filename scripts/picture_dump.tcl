# ------------------------------------------------------------------------------
# picture_dump.tcl : outline, macros, cells and pins of a database, as boxes
# ------------------------------------------------------------------------------

read_db $::env(SHOT_DB)
set block [ord::get_db_block]
set out [open $::env(SHOT_TXT) w]
proc box {out kind b} { puts $out "$kind [$b xMin] [$b yMin] [$b xMax] [$b yMax]" }
box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set bb [$inst getBBox]
  if {[$m isBlock]} {
    box $out macro $bb
    set h [$inst getHalo]
    if {$h ne "NULL"} { puts $out "halo [expr {[$bb xMin]-[$h xMin]}] [expr {[$bb yMin]-[$h yMin]}] [expr {[$bb xMax]+[$h xMax]}] [expr {[$bb yMax]+[$h yMax]}]" }
  } elseif {[string match TAPCELL* [$m getName]]} {
    box $out tap $bb
  } elseif {[string match *DFF* [$m getName]] || [string match SDF* [$m getName]]} {
    box $out flop $bb
  } else {
    box $out cell $bb
  }
}
foreach bt [$block getBTerms] {
  if {[$bt getSigType] in {POWER GROUND}} continue
  foreach bp [$bt getBPins] { foreach b [$bp getBoxes] {
    set n [$bt getName]
    set k pin_other
    foreach {pat kind} {host* pin_host mem* pin_mem crypto* pin_crypto lock* pin_lock clk* pin_clk cfg* pin_cfg scan* pin_scan reg* pin_reg rst* pin_clk} { if {[string match $pat $n]} { set k $kind; break } }
    box $out $k $b } }
}
if {[info exists ::env(SHOT_POWER)]} {
  foreach net {VDD VSS} { foreach sw [[$block findNet $net] getSWires] { foreach b [$sw getWires] {
    if {[$b isVia]} continue
    set l [[$b getTechLayer] getName]
    if {$l in {M5 M6 M7 M8 M9}} { box $out "pwr_$l" $b }
  } } }
}
close $out
