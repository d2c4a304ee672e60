# ------------------------------------------------------------------------------
# scan_swap.tcl : scan flops and clock gate test enables
# ------------------------------------------------------------------------------

set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

proc drives_constant {net} {
  foreach pin [$net getITerms] {
    if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# ==============================================================================
# Clock gate test enables
# ==============================================================================
# Synthesis ties SE of the gates it infers low. Shift mode needs every gate
# open, so SE joins scan_en as it does on the gates written in the RTL.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getName] ne "scan_en" && [drives_constant $net]} {
    $pin disconnect
    $pin connect $scan_enable
    incr gates
  }
}

# ==============================================================================
# Flops
# ==============================================================================
# DFFHQNx<n> becomes SDFHx<n> of the same Vt. The synchronizers' first stages
# stay plain, so no chain runs through them, and the reset synchronizers'
# flops have an asynchronous reset that no scan flop offers.
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_} [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}

set swapped 0
set kept    0
foreach inst $plain {
  set name [$inst getName]
  set keep 0
  foreach pattern $::env(SCAN_KEEP_PLAIN) {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept
    continue
  }

  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::report "Scan: $swapped flops swapped, $kept kept plain, $gates clock gates joined to scan_en."
