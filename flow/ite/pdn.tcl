# ------------------------------------------------------------------------------
# pdn.tcl : top power grid, M8/M9 mesh over the slices' M6 pins
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails and M5/M6 straps for the band's own cells, M7 straps that also cross
# the slices, and the M8/M9 mesh that the bumps feed. M7 carries signals too,
# so its straps take only a tenth of its tracks. The M9 pitch of 8 um puts two
# straps of each rail under every 16 um bump pad. The M9 straps are also the
# block's supply pins.
#
# The band's M5 and M6 straps stand three and two times further apart than
# the slice's. Every M5 strap drops a via stack onto each rail it crosses, and
# at the slice's 2.16 um pitch those stacks cut the M3 and M4 tracks that the
# band's west to east buses need. The band draws far less current per area
# than a slice, and its IR share is 2.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 6.48 -offset 1.08
# Two M6 pairs are placed by the floorplan: one just below the slices' keep-out,
# since the band's top row under the slices reached its M6 strap 7.5 um away
# through thin M5 alone (3.0% of VDD at the fourth pass), and one across the
# middle of the 6 um tall tag SRAMs, which no pair crossed. The pitch is the
# largest on the M6 track grid, up to 8.64 um, that puts both in place.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set keep_out_bottom ""
set tag_middle      ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ite_slice"} {
    set bottom [expr {[[$inst getBBox] yMin] - [[$inst getHalo] yMin]}]
    if {$keep_out_bottom eq "" || $bottom < $keep_out_bottom} {
      set keep_out_bottom $bottom
    }
  } elseif {[$master isBlock] && [$master getHeight] < round(10.0 * $dbu)} {
    set tag_middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  }
}
if {$keep_out_bottom eq "" || $tag_middle eq ""} {
  error "pdn.tcl: no slice keep-out ($keep_out_bottom) or tag SRAM ($tag_middle) found"
}
set m6_track  [expr {round(0.064 * $dbu)}]
set m6_top    [expr {$keep_out_bottom - round((0.2 + 0.528) * $dbu)}]
set m6_tag    [expr {$tag_middle - round(0.192 * $dbu)}]
set m6_steps  [expr {int(ceil(($m6_top - $m6_tag) / (8.64 * $dbu)))}]
set m6_pitch  [expr {($m6_top - $m6_tag) / $m6_steps / $m6_track * $m6_track}]
set m6_offset [expr {($m6_tag - $core_bottom) % $m6_pitch}]
puts [format "pdn.tcl: M6 pitch %.3f um, offset %.3f um, pairs at %.3f and %.3f um" \
  [expr {$m6_pitch / double($dbu)}] [expr {$m6_offset / double($dbu)}] \
  [expr {$m6_tag / double($dbu)}] [expr {($m6_tag + $m6_steps * $m6_pitch) / double($dbu)}]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch [expr {$m6_pitch / double($dbu)}] -offset [expr {$m6_offset / double($dbu)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0

# The default via arrays break the cut spacing rules above M6, so V6 and V8
# take explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# The core's M7 straps run over each slice and drop onto its M6 supply pins.
# The grid takes the slices' keep-out less one row at the bottom: with the
# full keep-out the band's M5 straps stopped 0.5 um short of the top row's
# VDD rail, which lies on the keep-out's edge, and that rail was fed only
# from the gaps between the slices (6.29% of VDD at sign-off on the eleventh
# pass, at slice 1's clock pin buffers).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slice_halo {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ite_slice" && [$inst getHalo] ne "NULL"} {
    set halo [$inst getHalo]
    set slice_halo [lmap value [list [$halo xMin] [expr {[$halo yMin] - $row_height}] [$halo xMax] [$halo yMax]] \
      {expr {$value / double($dbu)}}]
    break
  }
}
if {$slice_halo eq ""} {
  error "pdn.tcl: no keep-out on the slices"
}
define_pdn_grid -name slice -macro -cells ite_slice -voltage_domains CORE -halo $slice_halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Node cache SRAMs
# ------------------------------------------------------------------------------

# As in the slice, the core's M5 straps cross the fakerams' M4 supply bars.
# A tag SRAM is 14.6 um wide, and the band's 6.48 um M5 pitch left two straps
# across it (3.66% of VSS at the fourth pass), so the narrow SRAMs get M5
# straps of their own at the slice's 2.16 um pitch.
set sram_masters {}
set narrow_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![$master isBlock] || $name eq "ite_slice" || $name in [concat $sram_masters $narrow_masters]} {
    continue
  }
  if {[$master getWidth] < round(20.0 * $dbu)} {
    lappend narrow_masters $name
  } else {
    lappend sram_masters $name
  }
}
if {[llength $narrow_masters] == 0 || [llength $sram_masters] == 0} {
  error "pdn.tcl: SRAM masters wide {$sram_masters}, narrow {$narrow_masters}"
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# With one M6 pair and one M7 pair across each, the tag SRAMs still stood at
# 3.04% of VSS at sign-off on the eleventh pass, so they get two M6 pairs
# of their own in place of the band's one, and M7 pairs at a 5.4 um pitch
# down from the M8 mesh.
define_pdn_grid -name narrow_sram -macro -cells $narrow_masters -voltage_domains CORE
add_pdn_stripe -grid narrow_sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid narrow_sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.0  -offset 0.9
add_pdn_stripe -grid narrow_sram -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 3.78
add_pdn_connect -grid narrow_sram -layers {M4 M5}
add_pdn_connect -grid narrow_sram -layers {M5 M6}
add_pdn_connect -grid narrow_sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid narrow_sram -layers {M7 M8}
