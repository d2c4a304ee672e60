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
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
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

# The core's M7 straps run over each slice and drop onto its M6 supply pins
define_pdn_grid -name slice -macro -cells ite_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Node cache SRAMs
# ------------------------------------------------------------------------------

# As in the slice, the core's M5 straps cross the fakerams' M4 supply bars
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "ite_slice" && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
