# ------------------------------------------------------------------------------
# rekey_handles.tcl : check of the re-key ECO's handles in a database
# ------------------------------------------------------------------------------

# Run as: REKEY_HANDLES_INPUT=<.odb> REKEY_HANDLES_REPORT=<.rpt> \
#           openroad -exit -no_init eco/rekey_handles.tcl
# With REKEY_HANDLES_BREAK=1 the merge term of entry 0 is built a second time
# for one of its loads before the check, as the mapper did without handles,
# and the check must then fail.
source [file join [file dirname [info script]] rekey_query.tcl]

read_db $::env(REKEY_HANDLES_INPUT)
set block [ord::get_db_block]
set hosts   4
set entries 16
set scope   u_lock_table/lock_table_handles

rekey_index_registers

# ==============================================================================
# Bad input
# ==============================================================================
if {[info exists ::env(REKEY_HANDLES_BREAK)] && $::env(REKEY_HANDLES_BREAK)} {
  rekey_break_handle [rekey_handle $scope "u_lock_table/entry_merge\[0\]"]
}

# ==============================================================================
# Handles
# ==============================================================================
# Each gated handle reaches exactly the registers that it decides. A handle
# that is only read must exist and drive a load.
set lines  {}
set faults 0
proc rekey_verdict {name script} {
  if {[catch {uplevel 1 $script} message]} {
    lappend ::lines [format "FAIL  %-28s %s" $name $message]
    incr ::faults
  } else {
    lappend ::lines [format "PASS  %-28s %s" $name $message]
  }
}

for {set entry 0} {$entry < $entries} {incr entry} {
  set name "u_lock_table/entry_merge\[$entry\]"
  rekey_verdict $name {
    set net [rekey_handle $scope $name]
    rekey_check_reach $name $net [rekey_entry_registers $entry $hosts]
    format "%s, %d registers" [rekey_plain [$net getName]] [llength [rekey_entry_registers $entry $hosts]]
  }
}

for {set host 0} {$host < $hosts} {incr host} {
  set name "u_lock_table/merge_ok\[$host\]"
  rekey_verdict $name {
    set net [rekey_handle $scope $name]
    rekey_check_reach $name $net [list [rekey_grant_register $host]]
    format "%s, %s" [rekey_plain [$net getName]] [rekey_grant_register $host]
  }
}

set read [list]
for {set host 0} {$host < $hosts} {incr host} {
  lappend read $scope "u_lock_table/pick\[$host\]"
}
lappend read u_reg_port u_reg_port/access
foreach {handle_scope name} $read {
  rekey_verdict $name {
    set net [rekey_handle $handle_scope $name]
    if {[llength [rekey_loads $net]] == 0} {
      error "[rekey_plain [$net getName]] drives no load"
    }
    format "%s, %d loads" [rekey_plain [$net getName]] [llength [rekey_loads $net]]
  }
}

# ==============================================================================
# Report
# ==============================================================================
set channel [open $::env(REKEY_HANDLES_REPORT) w]
puts $channel "Re-key ECO handles in $::env(REKEY_HANDLES_INPUT)"
foreach line $lines {
  puts $channel $line
}
puts $channel "[expr {[llength $lines] - $faults}] of [llength $lines] handles usable"
close $channel
foreach line $lines {
  puts $line
}
if {$faults > 0} {
  error "rekey_handles: $faults of [llength $lines] handles unusable, listed in $::env(REKEY_HANDLES_REPORT)"
}
puts "rekey_handles: [llength $lines] handles usable"
