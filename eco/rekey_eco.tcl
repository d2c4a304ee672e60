# ------------------------------------------------------------------------------
# rekey_eco.tcl : re-key revision as a functional ECO on the routed top
# ------------------------------------------------------------------------------

# Runs in the flow's environment (make run), on files that eco/rekey_eco.mk
# names in REKEY_* variables. Every object is found by query, and a missing
# one stops the stage before any edit. An input without detailed routes (a
# placed or tree database, for a trial) is edited, sized, repaired and
# legalized but not routed, and its timing is estimated from the placement.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] rekey_query.tcl]

set input      $::env(REKEY_INPUT)
set output     $::env(REKEY_OUTPUT)
set chains_in  $::env(REKEY_CHAINS_IN)
set chains_out $::env(REKEY_CHAINS_OUT)
set report     $::env(REKEY_REPORT)
set drc_report $::env(REKEY_DRC)

set hosts   4
set entries 16
set scope   u_lock_table/lock_table_handles
set route_iterations [expr {[env_var_exists_and_non_empty REKEY_ROUTE_ITERATIONS] ? $::env(REKEY_ROUTE_ITERATIONS) : 4}]

# ==============================================================================
# Database and timing
# ==============================================================================
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set corners [expr {[env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : {}}]
set routed [expr {[file exists [file rootname $input].spef] && [design_is_routed]}]

proc rekey_read_spef {spef} {
  if {[llength $::corners] == 0} {
    log_cmd read_spef $spef
    return
  }
  foreach corner $::corners {
    log_cmd read_spef -corner $corner $spef
  }
}

proc rekey_parasitics {spef} {
  if {$::routed} {
    rekey_read_spef $spef
  } else {
    log_cmd estimate_parasitics -placement
  }
}

# Setup at the slow corner and hold at the fast one, for each group of the
# ECO's endpoints: the lock table's merge registers (holders, counts and
# grants, which the merge term feeds), the REKEY flops, core_rdata[0], and
# after the edit the new read-back flops and the paths through new gates
proc rekey_scene {which} {
  if {[llength $::corners] == 0} {
    return {}
  }
  return [list -scenes [expr {$which eq "slow" ? [lindex $::corners 0] : [lindex $::corners end]}]]
}

proc rekey_slack {scene args} {
  set path [lindex [find_timing_paths {*}[rekey_scene $scene] {*}$args -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.1f [get_property $path slack]]
}

proc rekey_d_pins {names} {
  set cells [lmap name $names {sta::find_instance $name}]
  return [get_pins -of_objects $cells -filter "direction == input && name == D"]
}

proc rekey_timing {stage} {
  set groups [list "lock table merge registers" \
    [get_pins -of_objects [get_cells -hierarchical {u_lock_table/entry_holders* u_lock_table/entry_count* u_lock_table/grant*}] \
       -filter "direction == input && name == D"] \
    "REKEY flops" [rekey_d_pins $::rekey_flop_names] \
    "core_rdata\[0\]" [rekey_d_pins [list [$::core_template getName]]]]
  if {$stage eq "after"} {
    lappend groups "read-back flops, bits 1 to 3" [rekey_d_pins $::readback_names]
  }
  foreach {label pins} $groups {
    if {[llength $pins] == 0} {
      error "rekey_eco: no endpoints for $label"
    }
    lappend ::timing_rows [list $stage $label [rekey_slack slow -path_delay max -to $pins] \
      [rekey_slack fast -path_delay min -to $pins]]
  }
  if {$stage eq "after"} {
    set names [rekey_new_gates]
    foreach name $::rekey_reused {
      if {![rekey_is_flop [rekey_instance $name]]} {
        lappend names $name
      }
    }
    set pins [get_pins -of_objects [lmap name $names {sta::find_instance $name}] -filter "direction == output"]
    lappend ::timing_rows [list $stage "paths through the ECO's gates" \
      [rekey_slack slow -path_delay max -through $pins] [rekey_slack fast -path_delay min -through $pins]]
  }
  lappend ::timing_rows [list $stage "every endpoint" [rekey_slack slow -path_delay max] [rekey_slack fast -path_delay min]]
  foreach row $::timing_rows {
    if {[lindex $row 0] eq $stage} {
      puts [format "rekey_eco: timing %-6s %-34s setup %8s ps  hold %8s ps" {*}$row]
    }
  }
}

# ==============================================================================
# Objects
# ==============================================================================
rekey_index_registers
foreach name {u_reg_port/core_rdata[1] u_reg_port/reg_rdata[1]} {
  if {[rekey_has_register $name]} {
    error "rekey_eco: $name exists already, so this database has the re-key revision"
  }
}

# With REKEY_BREAK set, entry_merge[0]'s function is built a second time for
# one of its loads, and the stage must stop here.
if {[env_var_exists_and_non_empty REKEY_BREAK] && $::env(REKEY_BREAK)} {
  rekey_break_handle [rekey_handle $scope "u_lock_table/entry_merge\[0\]"]
}

# Every object the ECO needs is looked up before any edit. What is missing
# or unusable is collected, written to the report, and stops the stage.
set blockers {}
set merged_clones {}
set merged_nets {}
proc rekey_unclone {name net} {
  set clones [rekey_merge_copies $net]
  if {[llength $clones] > 0} {
    lappend ::merged_clones {*}$clones
    lappend ::merged_nets [$net getName]
    puts "rekey_eco: $name: the loads of [join $clones {, }], a clone of its driver, moved back onto it"
  }
}
proc rekey_need {script} {
  if {[catch {uplevel 1 $script} message]} {
    lappend ::blockers $message
    return 0
  }
  return 1
}

# Lock table. The merge term's nets are the outputs of the table's handle
# module, each found by its driver (eco/rekey_query.tcl). A gated net must
# still reach exactly the registers that it decides: the entry's 32 count
# and 4 holder flops for entry_merge[e], the grant flop for merge_ok[s]. A
# repair that cloned its driver would leave some of them off the net, so a
# clone's loads (the same function on the same nets, pin by pin) go back
# onto the handle first (rekey_merge_copies in eco/rekey_query.tcl), and any
# other copy stops the stage.
# entry_holders[4 * entry + host] is one flop a bit, whose QN holds its
# complement.
for {set host 0} {$host < $hosts} {incr host} {
  rekey_need {set pick($host) [rekey_handle $scope "u_lock_table/pick\[$host\]"]}
  if {[rekey_need {set merge_ok($host) [rekey_handle $scope "u_lock_table/merge_ok\[$host\]"]}]} {
    if {[rekey_need {rekey_unclone "u_lock_table/merge_ok\[$host\]" $merge_ok($host)}]} {
      rekey_need {rekey_check_reach "u_lock_table/merge_ok\[$host\]" $merge_ok($host) [list [rekey_grant_register $host]]}
    }
  }
}
for {set entry 0} {$entry < $entries} {incr entry} {
  for {set host 0} {$host < $hosts} {incr host} {
    rekey_need {set holder_n($entry,$host) \
      [rekey_pin_net [rekey_register "u_lock_table/entry_holders\[[expr {$hosts * $entry + $host}]\]"] QN]}
  }
  set name "u_lock_table/entry_merge\[$entry\]"
  if {[rekey_need {set entry_merge($entry) [rekey_handle $scope $name]}]} {
    if {[rekey_need {rekey_unclone $name $entry_merge($entry)}]} {
      rekey_need {rekey_check_reach $name $entry_merge($entry) [rekey_entry_registers $entry $hosts]}
    }
  }
}

# Register port. access is read as it stands, found by its named driver, or
# where the timing-driven global placement removed that buffer with the
# other synthesis buffers, as the output of the gate that fed it in the
# base's synthesis netlist (rekey_kept_net). The read-back of bit 0 goes in
# at core_rdata[0]'s D pin, so the register's existing read mux is left as
# synthesis built it.
rekey_need {set access [rekey_kept_net u_reg_port u_reg_port/access [file join [file dirname $input] 1_2_yosys.v]]}
rekey_need {set request_seen [rekey_inverse [rekey_pin_net [rekey_register u_reg_port/u_request_sync/data_out] QN]]}
rekey_need {set ack_level_n [rekey_pin_net [rekey_register u_reg_port/ack_level] QN]}
for {set bit 0} {$bit < 12} {incr bit} {
  rekey_need {set address_n($bit) [rekey_pin_net [rekey_register "u_reg_port/hold_addr\[$bit\]"] QN]}
}
rekey_need {set write_held_n [rekey_pin_net [rekey_register u_reg_port/hold_write] QN]}
for {set host 0} {$host < $hosts} {incr host} {
  rekey_need {set data_n($host) [rekey_pin_net [rekey_register "u_reg_port/hold_wdata\[$host\]"] QN]}
}
rekey_need {set core_reset_n [rekey_inverse [rekey_pin_net [rekey_register u_core_reset/reset_out_n] QN]]}
rekey_need {set core_template [rekey_register "u_reg_port/core_rdata\[0\]"]}
rekey_need {set reg_template [rekey_register "u_reg_port/reg_rdata\[0\]"]}
foreach bit {1 2 3} {
  set port($bit) [$block findBTerm "reg_rdata\[$bit\]"]
  if {$port($bit) eq "NULL"} {
    lappend blockers "rekey_eco: no port reg_rdata\[$bit\]"
  }
}

# Spares: the flops that are still free (D on a tie)
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [rekey_master $inst]]} {
    set d [[$inst findITerm D] getNet]
    if {$d ne "NULL" && [string match TIE* [rekey_master [[rekey_driver $d] getInst]]]} {
      lappend spare_flops [$inst getName]
    }
  }
}
set spare_flops [lrange [lsort -dictionary $spare_flops] 0 [expr {$hosts - 1}]]
if {[llength $spare_flops] < $hosts} {
  lappend blockers "rekey_eco: [llength $spare_flops] free spare flops, $hosts needed"
}
set rekey_flop_names $spare_flops

rekey_need {set core_clock [rekey_clock_root [rekey_pin_net $core_template CLK]]}
rekey_need {set reg_clock [rekey_clock_root [rekey_pin_net $reg_template CLK]]}
rekey_need {lassign [rekey_read_chains $chains_in] chain_header chains}

if {[llength $blockers] > 0} {
  set channel [open $report w]
  puts $channel "Re-key ECO on $input: stopped before any edit, [llength $blockers] objects missing or unusable"
  foreach line $blockers {
    puts $channel "  $line"
  }
  close $channel
  foreach line $blockers {
    puts $line
  }
  error "rekey_eco: [llength $blockers] objects missing or unusable, listed in $report"
}

# The base's timing, from its own parasitics or the placement's estimate
log_cmd read_sdc [file rootname $input].sdc
set_propagated_clock [all_clocks]
rekey_parasitics [file rootname $input].spef
set timing_rows {}
rekey_timing before

# Every signal net's pins and every cell's place before the edits
proc rekey_net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc rekey_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [rekey_master $inst] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# ==============================================================================
# Global route of the base
# ==============================================================================
# Fill goes, so that new cells find room, and comes back after the route.
# The global router routes the base once, then follows the edits.
log_cmd remove_fillers
set pins_before  [rekey_net_pins]
set cells_before [rekey_cells]
if {$routed} {
  source $::env(FASTROUTE_TCL)
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  log_cmd global_route -start_incremental
}

# The route settings also pad the lock table's cells, and some of the base's
# repair buffers there sit closer than that, so the placer's final check
# would fail on cells that the ECO never moves. Only new cells keep padding.
set_placement_padding -instances [get_cells -hierarchical *] -left 0 -right 0

# ==============================================================================
# REKEY register
# ==============================================================================
# R[h] next = core reset ? 0 : write ? hold_wdata[h] : R[h], on spare flops,
# which already sit on a clock leaf and in a chain. Every net that the logic
# check reads gets its role (its port in the check) where it is found.
set roles   [dict create]
set outputs [dict create]
proc rekey_role {net port} {
  dict set ::roles [$net getName] $port
}
proc rekey_output {port inst pin} {
  dict set ::outputs $port [list [$inst getName] $pin]
}

rekey_role $access access
rekey_role $request_seen request_seen
rekey_role $ack_level_n ack_level_n
rekey_role $write_held_n write_held_n
for {set bit 0} {$bit < 12} {incr bit} {
  rekey_role $address_n($bit) address_n_$bit
}

# Address 0x040
set address_low  [rekey_gate AND5x1_ASAP7_75t_L rekey_address_low \
  [list A $address_n(0) B $address_n(1) C $address_n(2) D $address_n(3) E $address_n(4)]]
set address_high [rekey_gate AND5x1_ASAP7_75t_L rekey_address_high \
  [list A $address_n(5) B $address_n(7) C $address_n(8) D $address_n(9) E $address_n(10)]]
set zero_n     [rekey_gate NAND3x1_ASAP7_75t_L rekey_address_zero_n [list A $address_low B $address_high C $address_n(11)]]
set hit        [rekey_gate NOR2x1_ASAP7_75t_L rekey_hit [list A $zero_n B $address_n(6)]]
set read_hit_n [rekey_gate NAND2x1_ASAP7_75t_L rekey_read_hit_n [list A $hit B $access]]

# The write reads access's terms but its core reset: access's reset input
# comes late through the reset tree, and the next state below is cleared by
# the core reset anyway (R is 0 in reset whatever the write).
set write_hit_n [rekey_gate NAND3x1_ASAP7_75t_L rekey_write_hit_n [list A $hit B $request_seen C $ack_level_n]]
set write      [rekey_gate NOR2x1_ASAP7_75t_L rekey_write [list A $write_hit_n B $write_held_n]]
set write_n    [rekey_gate INVx1_ASAP7_75t_L rekey_write_n [list A $write]]

# Next state
set flop_place [rekey_centre [rekey_instance [lindex $rekey_flop_names 0]]]
set reset_n [rekey_nearest_copy $core_reset_n $flop_place]
rekey_role $reset_n reset_n
for {set host 0} {$host < $hosts} {incr host} {
  set flop [rekey_instance [lindex $rekey_flop_names $host]]
  set rekey_flop($host) $flop
  set rekey_n($host) [rekey_pin_net $flop QN]
  rekey_role $rekey_n($host) rekey_n_$host
  rekey_role $data_n($host) data_n_$host
  set held [rekey_gate OAI22x1_ASAP7_75t_L rekey_held_$host \
    [list A1 $write_n A2 $data_n($host) B1 $write B2 $rekey_n($host)]]
  set next [rekey_gate AND2x2_ASAP7_75t_L rekey_next_$host [list A $reset_n B $held]]
  [[$flop findITerm D] getNet] setDoNotTouch 0
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $next
  lappend rekey_reused [$flop getName]
  rekey_output rekey_d_$host $flop D
}

# ==============================================================================
# Merge term
# ==============================================================================
# The revision's lock table in gates: entry_join[e] = entry_merge[e] & AND
# over h of (~entry_holders[e][h] | rekey_free[h]), and merge_any, the OR of
# entry_join, in place of every merge_ok[s]. pick arrives late, so
# rekey_free[h] = ~R[h] & ~picked_rekey is built in two levels after it, as
# ~R[h] & ~|(pick[1:0] & R[1:0]) & ~|(pick[3:2] & R[3:2]).
for {set host 0} {$host < $hosts} {incr host} {
  rekey_role $pick($host) pick_$host
  set rekey($host) [rekey_gate INVx1_ASAP7_75t_L rekey_true_$host [list A $rekey_n($host)]]
}
set picked_low_n  [rekey_gate AOI22x1_ASAP7_75t_L rekey_picked_low_n \
  [list A1 $pick(0) A2 $rekey(0) B1 $pick(1) B2 $rekey(1)]]
set picked_high_n [rekey_gate AOI22x1_ASAP7_75t_L rekey_picked_high_n \
  [list A1 $pick(2) A2 $rekey(2) B1 $pick(3) B2 $rekey(3)]]
for {set host 0} {$host < $hosts} {incr host} {
  set free($host) [rekey_gate AND3x1_ASAP7_75t_L rekey_free_$host \
    [list A $rekey_n($host) B $picked_low_n C $picked_high_n]]
}

# The late entry_merge goes in last, at the C pin of the entry's OA211,
# which takes every load that entry_merge had.
for {set entry 0} {$entry < $entries} {incr entry} {
  rekey_role $entry_merge($entry) merge_$entry
  for {set host 0} {$host < $hosts} {incr host} {
    rekey_role $holder_n($entry,$host) holder_n_${entry}_$host
  }
  set merge_loads($entry) [rekey_loads $entry_merge($entry)]
  set clear [rekey_gate OA222x2_ASAP7_75t_L rekey_clear_$entry \
    [list A1 $holder_n($entry,0) A2 $free(0) B1 $holder_n($entry,1) B2 $free(1) C1 $holder_n($entry,2) C2 $free(2)]]
  set join($entry) [rekey_gate OA211x2_ASAP7_75t_L rekey_join_$entry \
    [list A1 $holder_n($entry,3) A2 $free(3) B $clear C $entry_merge($entry)]]
  set load 0
  foreach iterm $merge_loads($entry) {
    rekey_output join_${entry}_[incr load] [$iterm getInst] [[$iterm getMTerm] getName]
    $iterm disconnect
    $iterm connect $join($entry)
  }
}

# merge_any as a tree of NOR3, NAND3 and OR2, three levels for 16 entries
set ok_loads {}
for {set host 0} {$host < $hosts} {incr host} {
  lappend ok_loads {*}[rekey_loads $merge_ok($host)]
}
set level {}
set group 0
foreach members {{0 1 2} {3 4 5} {6 7 8} {9 10 11} {12 13} {14 15}} {
  set pins {}
  foreach entry $members pin {A B C} {
    if {$entry ne ""} {
      lappend pins $pin $join($entry)
    }
  }
  lappend level [rekey_gate NOR[llength $members]x1_ASAP7_75t_L rekey_merged_n_$group $pins]
  incr group
}
set merged_low  [rekey_gate NAND3x1_ASAP7_75t_L rekey_merged_low [list A [lindex $level 0] B [lindex $level 1] C [lindex $level 2]]]
set merged_high [rekey_gate NAND3x1_ASAP7_75t_L rekey_merged_high [list A [lindex $level 3] B [lindex $level 4] C [lindex $level 5]]]
set merged      [rekey_new_net rekey_merged]
rekey_gate OR2x2_ASAP7_75t_L rekey_merged [list A $merged_low B $merged_high Y $merged]
set load 0
foreach iterm $ok_loads {
  rekey_output merged_[incr load] [$iterm getInst] [[$iterm getMTerm] getName]
  $iterm disconnect
  $iterm connect $merged
}

# ==============================================================================
# Read-back
# ==============================================================================
# core_rdata[h] next = access ? read_value[h] | hit & R[h] : core_rdata[h],
# with R[h] taken from its flop's QN. Bit 0 is gated at its flop's D pin:
# D | ~(~read_hit | ~R[0]) equals it, since the old D holds the flop where
# access is low. Bits 1 to 3 read zero in the base, which has no register
# for them: each gets a core_rdata flop with D = ~((~read_hit | ~R[h]) &
# (access | ~core_rdata[h])), one OAI22, and a register-side flop whose
# gates copy bit 0's, and its port leaves the tie.
set read_place [rekey_centre $core_template]
set core_d     [rekey_pin_net $core_template D]
rekey_role $core_d core_d_old
set value0 [rekey_gate NOR2x1_ASAP7_75t_L rekey_read_value_0 [list A $read_hit_n B $rekey_n(0)]]
set read0  [rekey_gate OR2x2_ASAP7_75t_L rekey_read_0 [list A $core_d B $value0]]
[$core_template findITerm D] disconnect
[$core_template findITerm D] connect $read0
rekey_output core_d_0 $core_template D

# The register-side cone of bit 0, back to its leaves: the flop's own QN
# (maybe through an inverter), core_rdata[0], and shared nets such as the
# enable, kept as they are
set core_qn  [rekey_pin_net $core_template QN]
set reg_d    [rekey_pin_net $reg_template D]
set reg_qn   [rekey_pin_net $reg_template QN]
set reg_cone [rekey_cone $reg_d {}]
if {[llength $reg_cone] == 0} {
  error "rekey_eco: no gates before u_reg_port/reg_rdata\[0\]'s D pin"
}

# Nets of a cone that carry the template's own output: QN, or QN inverted
proc rekey_own_leaves {cone qn} {
  set leaves [dict create]
  foreach inst $cone {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      if {$net eq $qn} {
        dict set leaves [$net getName] 0
        continue
      }
      set driver [rekey_driver $net]
      if {$driver ne "" && [string match INV* [rekey_master [$driver getInst]]] &&
          [[rekey_input [$driver getInst]] getNet] eq $qn} {
        dict set leaves [$net getName] 1
      }
    }
  }
  return $leaves
}

proc rekey_same_as {leaves qn name} {
  set map [dict create]
  dict for {leaf inverted} $leaves {
    if {$inverted} {
      dict set map $leaf [rekey_gate INVx1_ASAP7_75t_L $name [list A $qn]]
    } else {
      dict set map $leaf $qn
    }
  }
  return $map
}

set reg_place [rekey_centre $reg_template]
regsub {\\\[0\\\].*$} [$core_template getName] {} core_prefix
regsub {\\\[0\\\].*$} [$reg_template getName] {} reg_prefix

set core_flops {}
set reg_flops  {}
set ties       {}
foreach bit {1 2 3} {
  set core_flop [rekey_new_cell [rekey_master $core_template] "$core_prefix\\\[$bit\\\]"]
  rekey_place $core_flop $read_place
  set core_flop_qn [rekey_new_net rekey_core_rdata_n_$bit]
  [$core_flop findITerm QN] connect $core_flop_qn
  rekey_role $core_flop_qn core_qn_$bit
  [$core_flop findITerm D] connect [rekey_gate OAI22x1_ASAP7_75t_L rekey_read_$bit \
    [list A1 $read_hit_n A2 $rekey_n($bit) B1 $access B2 $core_flop_qn]]
  rekey_output core_d_$bit $core_flop D
  lappend core_flops $core_flop

  # The port takes the flop's true output, which the copied gates read where
  # bit 0's read reg_rdata[0]
  set port_net [$port($bit) getNet]
  set tie [rekey_driver $port_net]
  if {$tie eq "" || ![string match TIE* [rekey_master [$tie getInst]]] || [llength [rekey_loads $port_net]] > 0} {
    error "rekey_eco: reg_rdata\[$bit\] is not on a tie of its own"
  }
  $tie disconnect
  lappend ties [[$tie getInst] getName]

  set reg_flop [rekey_new_cell [rekey_master $reg_template] "$reg_prefix\\\[$bit\\\]"]
  rekey_place $reg_flop $reg_place
  set reg_flop_qn [rekey_new_net rekey_reg_rdata_n_$bit]
  [$reg_flop findITerm QN] connect $reg_flop_qn
  rekey_gate INVx2_ASAP7_75t_L rekey_reg_rdata_$bit [list A $reg_flop_qn Y $port_net]
  set substitute [rekey_same_as [rekey_own_leaves $reg_cone $core_qn] $core_flop_qn rekey_source_$bit]
  set own [rekey_own_leaves $reg_cone $reg_qn]
  if {[dict size $substitute] == 0 || [dict size $own] == 0} {
    error "rekey_eco: the register-side read flop's gates do not read core_rdata and its own output"
  }
  dict for {leaf inverted} $own {
    dict set substitute $leaf [expr {$inverted ? $port_net : $reg_flop_qn}]
  }
  [$reg_flop findITerm D] connect [rekey_copy_cone $reg_cone $reg_d $substitute rekey_reg_$bit $reg_place]
  lappend reg_flops $reg_flop
}
set readback_names [lmap flop [concat $core_flops $reg_flops] {$flop getName}]

# With REKEY_LOGIC_BREAK set, rekey_free[0] takes R[1] in place of R[0], and
# the logic check below must stop the stage.
if {[env_var_exists_and_non_empty REKEY_LOGIC_BREAK] && $::env(REKEY_LOGIC_BREAK)} {
  set iterm [[rekey_instance rekey_free_0] findITerm A]
  $iterm disconnect
  $iterm connect $rekey_n(1)
  puts "rekey_eco: bad input, rekey_free_0 takes R\[1\]"
}

# ==============================================================================
# Clock leaves and scan chains of the new flops
# ==============================================================================
foreach flop $core_flops {
  [$flop findITerm CLK] connect [rekey_clock_leaf $core_clock $read_place]
}
foreach flop $reg_flops {
  [$flop findITerm CLK] connect [rekey_clock_leaf $reg_clock $reg_place]
}
set chains [rekey_stitch $chains $core_clock $core_flops $read_place]
set chains [rekey_stitch $chains $reg_clock $reg_flops $reg_place]
rekey_write_chains $chains_out $chain_header $chains

# ==============================================================================
# Logic check
# ==============================================================================
# The gates between the nets that the ECO reads and the pins that it drives
# must be exactly the revision: the REKEY register's next state, entry_join
# at every load that entry_merge had, merge_any at every load of merge_ok,
# and core_rdata's D pins. The register-side read-back gates are copies of
# bit 0's and are not part of it. The check runs on the gates as built, and
# again once they are split, sized, moved onto spares and repaired.
set logic_netlist  [file rootname $report]_logic.v
set logic_model    [file rootname $report]_reference.v
set logic_log      [file rootname $report]_logic.log

set ports {}
foreach name [lsort [dict values $roles]] {
  lappend ports "input wire $name"
}
foreach name [lsort [dict keys $outputs]] {
  lappend ports "output wire $name"
}
set channel [open $logic_model w]
puts $channel "module reference ("
puts $channel "  [join $ports ",\n  "]"
puts $channel ");"
puts $channel "  wire \[3:0\]  rekey        = ~{rekey_n_3, rekey_n_2, rekey_n_1, rekey_n_0};"
puts $channel "  wire \[3:0\]  pick         = {pick_3, pick_2, pick_1, pick_0};"
puts $channel "  wire        picked_rekey = |(pick & rekey);"
puts $channel "  wire \[3:0\]  rekey_free   = ~rekey & ~{4{picked_rekey}};"
puts $channel "  wire \[11:0\] address      = ~{[join [lmap bit {11 10 9 8 7 6 5 4 3 2 1 0} {set _ address_n_$bit}] {, }]};"
puts $channel "  wire        hit          = address == 12'h040;"
puts $channel "  wire        write        = request_seen & ack_level_n & reset_n & ~write_held_n & hit;"
puts $channel "  wire \[15:0\] entry_join;"
for {set entry 0} {$entry < $entries} {incr entry} {
  puts $channel "  assign entry_join\[$entry\] = merge_$entry &\
 &({holder_n_${entry}_3, holder_n_${entry}_2, holder_n_${entry}_1, holder_n_${entry}_0} | rekey_free);"
}
puts $channel "  wire        merge_any    = |entry_join;"
foreach name [lsort [dict keys $outputs]] {
  if {[regexp {^join_(\d+)_\d+$} $name -> entry]} {
    puts $channel "  assign $name = entry_join\[$entry\];"
  } elseif {[regexp {^merged_\d+$} $name]} {
    puts $channel "  assign $name = merge_any;"
  } elseif {[regexp {^rekey_d_(\d)$} $name -> host]} {
    puts $channel "  assign $name = reset_n & (write ? ~data_n_$host : rekey\[$host\]);"
  } elseif {$name eq "core_d_0"} {
    puts $channel "  assign $name = core_d_old | access & hit & rekey\[0\];"
  } elseif {[regexp {^core_d_(\d)$} $name -> bit]} {
    puts $channel "  assign $name = access ? hit & rekey\[$bit\] : ~core_qn_$bit;"
  } else {
    error "rekey_eco: logic check: no reference for $name"
  }
}
puts $channel "endmodule"
close $channel

proc rekey_logic_check {} {
  set cells [rekey_logic_netlist $::roles $::outputs $::logic_netlist]
  rekey_prove $::logic_netlist $::logic_model $::logic_log
  set line "equal to the revision: $cells gates, [dict size $::roles] nets read,\
 [dict size $::outputs] pins driven (Yosys SAT, $::logic_log)"
  puts "rekey_eco: logic check $line"
  return $line
}
rekey_logic_check

# ==============================================================================
# Placement, drive strength and spares
# ==============================================================================
# A new net with more than fanout_limit loads is split by a copy of its
# gate. Every gate is then sized for its load (tau in ps, drive resistance
# in kohm times load in fF). A gate with less than margin of setup slack
# then moves to the centroid of its loads and its drivers, since its input
# nets are as tight as its output, and is sized again. Any other gate moves
# onto a spare where one of its function and at least its drive lies within
# spare_reach.
set fanout_limit 18
set tau          40
set margin       100
set spare_reach  [expr {25 * $dbu}]

rekey_place_gates [rekey_new_gates]
set copies {}
foreach name [rekey_new_gates] {
  lappend copies {*}[rekey_split $name $fanout_limit]
}
rekey_place_gates [rekey_new_gates]
log_cmd estimate_parasitics -placement
rekey_size_gates [rekey_new_gates] $tau
set tight [rekey_tight_gates [rekey_new_gates] $margin]
rekey_place_gates $tight all
log_cmd estimate_parasitics -placement
rekey_size_gates [rekey_new_gates] $tau
set spared [rekey_use_spares [rekey_new_gates] $spare_reach $margin]
puts "rekey_eco: [llength $copies] gates copied for fanout, [llength $tight] tight gates placed among their drivers, [llength $spared] gates on spares"

# ==============================================================================
# Legalization of the new cells
# ==============================================================================
# Only the new cells move. Every other cell is LOCKED while the placer runs,
# and a new cell keeps a free site on either side, since one that abuts an
# untouched cell can take that cell's only pin access (DRT-1231).
proc rekey_legalize {} {
  global_connect
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getName] ni $::rekey_added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded {}
  foreach name $::rekey_added {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "rekey_eco: timing graph has no instance $name"
    }
    lappend padded $inst
  }
  set_placement_padding -instances $padded -left 1 -right 1
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
rekey_legalize

# ==============================================================================
# Repair of the ECO's own gates
# ==============================================================================
# The resizer may change only the size and threshold voltage of the ECO's
# own gates. Every other cell and net is dont_touch while it runs, the
# slices, the clock tree, the reused spares and the new flops included.
# Buffers, pin swaps and gate copies are left out: each would reconnect a
# pin of a dont_touch cell or net, and the resizer stops on that.
set own_cells [dict create]
foreach name [rekey_new_gates] {
  dict set own_cells $name 1
}
set own_nets [dict create]
foreach name $rekey_nets {
  dict set own_nets $name 1
}
set fenced {}
foreach inst [$block getInsts] {
  if {![dict exists $own_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend fenced $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $own_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend fenced $net
  }
}
set cells_before_repair [dict create]
foreach inst [$block getInsts] {
  dict set cells_before_repair [$inst getName] [rekey_master $inst]
}

log_cmd estimate_parasitics -placement
log_cmd repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_buffering

foreach object $fenced {
  $object setDoNotTouch 0
}
set repair_added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before_repair [$inst getName]]} {
    lappend rekey_added [$inst getName]
    lappend repair_added [$inst getName]
  }
}
if {[llength $repair_added] > 0} {
  error "rekey_eco: the resizer added [llength $repair_added] cells ([lindex $repair_added 0] first)"
}
set resized 0
foreach name [rekey_new_gates] {
  if {[dict get $cells_before_repair $name] ne [rekey_master [rekey_instance $name]]} {
    incr resized
  }
}
puts "rekey_eco: the resizer changed $resized gates"
rekey_legalize
set logic_line [rekey_logic_check]

# ==============================================================================
# Incremental route
# ==============================================================================
# A net is rerouted where its pins changed or one of its cells moved. Only
# those nets keep a global route.
set cells_after [rekey_cells]
set moved {}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    error "rekey_eco: $name was removed"
  }
  if {[dict get $cells_after $name] ne $cell} {
    lappend moved $name
  }
}
set touched [dict create]
dict for {name pins} [rekey_net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $merged_nets {
  dict set touched $name 1
}
foreach name [concat $moved $rekey_added] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
if {$routed} {
  set unrouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "rekey_eco: [dict size $touched] nets touched, $unrouted wires removed"

  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/rekey_congestion.rpt
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "rekey_eco: $name has no global route"
    }
  }

  # The router reroutes only the nets with guides and keeps the others'
  # wires, the clock nets with a non-default rule through a copy
  # (flow/ite/keep_wires.tcl). Its memory is still that of the whole top,
  # over 20 GB at twelve threads.
  source [file join [file dirname [info script]] .. flow ite keep_wires.tcl]
  set kept [keep_wires_save $touched]
  set detail_args [list -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1]
  foreach {variable flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[env_var_exists_and_non_empty $variable]} {
      lappend detail_args $flag $::env($variable)
    }
  }
  log_cmd detailed_route {*}$detail_args
  keep_wires_restore $kept
  source [file join [file dirname [info script]] .. flow ite drc_markers.tcl]
  set route_markers [drc_markers $drc_report rekey_eco]
  set ours [keep_wires_own_markers $route_markers $touched]
  set violations "[llength $route_markers] ($ours naming a rerouted net, [expr {[llength $route_markers] - $ours}] naming only kept nets)"
  if {![design_is_routed]} {
    error "rekey_eco: unrouted nets after the detailed route"
  }
} else {
  set violations "not routed"
  puts "rekey_eco: [dict size $touched] nets touched; $input has no detailed routes, so none is made"
}

# ==============================================================================
# Fill, supplies and result
# ==============================================================================
if {$routed && [env_var_exists_and_non_empty FILL_CELLS]} {
  log_cmd filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
log_cmd write_db $output

# Timing from the new wires, extracted in this session after the write,
# since extraction drops the router's patches
set spef [file rootname $output].spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
}
rekey_parasitics $spef
rekey_timing after

set path_lines {}
foreach {label pins} [list "merge_any" [get_pins -of_objects [get_nets rekey_merged] -filter "direction == output"] \
                           "entry_join" [get_pins -of_objects [get_nets rekey_join_*] -filter "direction == output"] \
                           "rekey_free" [get_pins -of_objects [get_nets rekey_free_*] -filter "direction == output"]] {
  lappend path_lines [format "%-14s worst setup slack through it %s ps" $label [rekey_slack slow -path_delay max -through $pins]]
}
report_checks {*}[rekey_scene slow] -path_delay max -through [get_pins -of_objects [get_nets rekey_join_*] -filter "direction == output"] \
  -fields {slew cap fanout} -digits 1
report_checks {*}[rekey_scene slow] -path_delay max -through [get_pins -of_objects [get_nets rekey_merged] -filter "direction == output"] \
  -fields {slew cap fanout} -digits 1

# ==============================================================================
# Report
# ==============================================================================
proc rekey_flop_state {inst root chains} {
  set on_leaf [rekey_on_leaf $inst $root]
  set chain [rekey_chain_place $chains [$inst getName]]
  set line [format "  %-36s %-20s leaf %-36s %-3s chain %s" [$inst getName] [rekey_master $inst] \
    [[[$inst findITerm CLK] getNet] getName] [expr {$on_leaf ? "yes" : "NO"}] \
    [expr {[llength $chain] ? "[lindex $chain 0] at [lindex $chain 1]" : "NONE"}]]
  return [list [expr {$on_leaf && [llength $chain] > 0}] $line]
}

set flop_lines {}
set faults 0
foreach {root flops} [list $core_clock [lmap host {0 1 2 3} {set rekey_flop($host)}] \
                           $core_clock $core_flops $reg_clock $reg_flops] {
  foreach inst $flops {
    lassign [rekey_flop_state $inst $root $chains] good line
    lappend flop_lines $line
    if {!$good} {
      incr faults
    }
  }
}

set channel [open $report w]
puts $channel "Re-key ECO on $input"
puts $channel ""
puts $channel "Cells added (new instances, counted against the bound): [llength $rekey_added]"
foreach name $rekey_added {
  puts $channel [format "  %-36s %s" $name [rekey_master [$block findInst $name]]]
}
puts $channel "Spare cells reused in place (not counted as added): [llength $rekey_reused]"
foreach name $rekey_reused {
  set role [expr {[dict exists $rekey_roles $name] ? [dict get $rekey_roles $name] : "REKEY flop"}]
  puts $channel [format "  %-36s %-22s %s" $name [rekey_master [$block findInst $name]] $role]
}
puts $channel "Of the added cells, [llength $copies] are gates copied for fanout; the resizer changed the size or threshold voltage of $resized"
puts $channel "Clones of handle drivers left in place with their loads moved back onto the handle: [llength $merged_clones][expr {[llength $merged_clones] ? " ([join $merged_clones {, }])" : ""}]"
puts $channel "Cells moved (placed in the base, place, orientation or master changed): [llength $moved]"
foreach name $moved {
  puts $channel "  $name"
}
puts $channel "Tie cells left in place without a net: [join $ties {, }]"
puts $channel "Nets rerouted: [dict size $touched]"
puts $channel "Detailed route violations: $violations"
puts $channel ""
puts $channel "Flops: clock leaf and scan chain"
foreach line $flop_lines {
  puts $channel $line
}
puts $channel ""
if {$routed} {
  puts $channel "Timing (setup at [lindex $corners 0], hold at [lindex $corners end]; before: the base's SPEF, after: extracted here)"
} else {
  puts $channel "Timing (setup at [lindex $corners 0], hold at [lindex $corners end]; estimated from the placement)"
}
puts $channel [format "  %-6s %-34s %12s %12s" "" "Endpoints" "Setup (ps)" "Hold (ps)"]
foreach row $timing_rows {
  puts $channel [format "  %-6s %-34s %12s %12s" {*}$row]
}
foreach line $path_lines {
  puts $channel "  $line"
}
puts $channel ""
puts $channel "Logic check: $logic_line"
close $channel

puts "rekey_eco: [llength $rekey_added] cells added, [llength $rekey_reused] spares reused,\
 [llength $moved] moved, [dict size $touched] nets rerouted, $violations route violations"
if {$faults > 0} {
  error "rekey_eco: $faults flops off a clock leaf or a scan chain"
}
