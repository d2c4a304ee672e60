# ------------------------------------------------------------------------------
# repair.tcl : ite hold repair with several fixes per endpoint
# ------------------------------------------------------------------------------

# The resizer fixes one violation per endpoint in each pass and stops once a
# pass leaves the worst slack where it was. On the ninth pass's tree this
# left a scan input of the memory chain 90 ps short of hold (TNS -2.6 ns),
# and the eighth pass's global route a holder mask's scan input 75 ps short,
# while a second hold repair with twenty fixes per pass closed every hold
# endpoint on the same tree at unchanged setup slack. The setup repair
# aborts with twenty (an assertion in repairEndpoint), so only the second
# repair takes it.
if {[info procs repair_timing_flow] eq ""} {
  rename repair_timing_helper repair_timing_flow
  proc repair_timing_helper {args} {
    repair_timing_flow {*}$args
    repair_timing_flow -hold -max_repairs_per_pass 20
  }
}
