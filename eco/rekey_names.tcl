# ------------------------------------------------------------------------------
# rekey_names.tcl : drivers of the kept nets, from the floorplan
# ------------------------------------------------------------------------------

# Run as: REKEY_NAMES_INPUT=<floorplan .odb> REKEY_NAMES_OUTPUT=<.tcl> \
#           openroad -exit -no_init eco/rekey_names.tcl
# Synthesis keeps the merge term's nets and the register port's nets whole,
# but the placement's repair renames most of them (none of pick[3:0] kept
# its name in the sixth pass). Their driving cells keep their names, so the
# ECO finds each net as the output of the cell that drove it here, and
# checks that every cell it fed here still hangs on that output.
read_db $::env(REKEY_NAMES_INPUT)
set block [ord::get_db_block]

set pattern {^u_lock_table/(pick|merge_ok|entry_merge)\[\d+\]$|^u_reg_port/(access|read_value\[\d+\])$}

set channel [open $::env(REKEY_NAMES_OUTPUT) w]
puts $channel "# Kept nets and their drivers in [file tail $::env(REKEY_NAMES_INPUT)], written by eco/rekey_names.tcl"
set found 0
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {![regexp $pattern $name]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {$driver eq ""} {
    continue
  }
  puts $channel [list set ::rekey_kept($name) $driver]
  puts $channel [list set ::rekey_kept_loads($name) [lsort -unique $loads]]
  incr found
}
close $channel
if {$found == 0} {
  error "rekey_names: no kept net in $::env(REKEY_NAMES_INPUT)"
}
puts "rekey_names: $found kept nets and their drivers in $::env(REKEY_NAMES_OUTPUT)"
