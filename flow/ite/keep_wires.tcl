# ------------------------------------------------------------------------------
# keep_wires.tcl : an incremental detailed route that keeps the other nets
# ------------------------------------------------------------------------------

# Sourced by the stages that reroute a few nets of a routed database
# (route_fix.tcl, the re-key ECO). The detailed router routes only the nets
# that have a global route (guides) and keeps the wires of the others. It
# reads a net's wires with the net's non-default rule, though, and so its
# clock nets' tapered vias at the pins (which the rule does not cover) show
# it spacing markers that are not there; it cannot clear them, since those
# nets have no guides, and it writes those nets back without their taper.
# Tried on the kit's small example design (one net rerouted, 3 passes):
# with the other nets' guides cleared, the router left 4 such markers on the
# one rule net and wrote both rule nets without taper; with their wires
# kept as below, every other net came back exactly as it was (same DEF) and
# the router's checker found the same 5 markers before and after.
#
# So each rule net that is not rerouted has its wire detached into a copy
# before the route (the router then sees the net as routed only where it is,
# through the original, which stays on the net), and the original comes back
# after it.

# Clears the guides of every net outside reroute (a dict of names), and keeps
# a copy of the wire of each such net that has a non-default rule.
# Returns the copies, for keep_wires_restore.
proc keep_wires_save {reroute} {
  set block [ord::get_db_block]
  set kept {}
  set cleared 0
  foreach net [$block getNets] {
    if {[dict exists $reroute [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      set scratch [odb::dbNet_create $block "keep_wires_[$net getId]"]
      if {$scratch eq "NULL"} {
        error "keep_wires: cannot make a scratch net for [$net getName]"
      }
      set copy [odb::dbWire_create $scratch]
      $copy append [$net getWire]
      $copy detach
      odb::dbNet_destroy $scratch
      lappend kept [list $net $copy [[$net getWire] length]]
    }
  }
  puts "keep_wires: guides cleared on $cleared nets, wires of [llength $kept] rule nets kept"
  return $kept
}

# Puts every kept wire back on its net in place of what the router wrote
proc keep_wires_restore {kept} {
  foreach entry $kept {
    lassign $entry net copy length
    if {[$copy length] != $length} {
      error "keep_wires: the copy of [$net getName] has [$copy length] entries, the original had $length"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
  }
  puts "keep_wires: wires of [llength $kept] rule nets put back"
}

# Names of the nets in a router report's markers that the route did not
# touch; markers that name only such nets and instances are the rule nets'
# own (see above) or were there before
proc keep_wires_own_markers {markers reroute} {
  set own 0
  foreach marker $markers {
    set ours 0
    foreach source [dict get $marker sources] {
      lassign $source kind name
      if {$kind eq "net" && ([dict exists $reroute $name] || [dict exists $reroute [string map {\\ {}} $name]])} {
        set ours 1
      }
    }
    incr own $ours
  }
  return $own
}
