# ------------------------------------------------------------------------------
# ite_slice.sdc : partition constraints, func and shift modes
# ------------------------------------------------------------------------------

# Times in ps, loads in fF. SIGNOFF_MODE picks func or shift, and the flow
# runs func. The scan-in setup and hold checks stay with scan_en held low, so
# shift paths get their hold repair in func mode too. ITE_VIEW drops the port
# drivers, loads and global derates for the session that writes the
# partition's timing views, because the top applies its own to the block's
# arcs.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set view [info exists ::env(ITE_VIEW)]

# ==============================================================================
# Clocks
# ==============================================================================
set core_period 1176
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ==============================================================================
# Modes
# ==============================================================================
if {$mode eq "func"} {
  # func mode: scan shift and test mode are held off
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
  # shift mode: every chain shifts and the clock gates are open
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# ==============================================================================
# Drivers, loads and derates
# ==============================================================================
if {!$view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 8 [all_outputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
}

# The SRAM views are typical only, so their arcs carry 10% each way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

# ==============================================================================
# Port budgets
# ==============================================================================
# Each budget is the part of the 1176 ps cycle, less 35 ps of uncertainty,
# that lies outside the partition, counted from the mean clock arrival at its
# registers. Every slice port is registered next to its pin, and 400 ps covers
# a register, its port buffer and up to 100 um of wire inside the partition.
#
#   host      the top's 530 ps outside the chip, plus its port buffer and the
#             5 um strip to the partition's north edge (40 ps): 570 ps
#   band      memory, crypto, lock completion, configuration and scan ports
#             cross the top's south band to a register of the top
#             (mem_chain stage, crypto chain stage, lock table, walker,
#             register file, or a scan port 200 ps from its tester): the top
#             takes 1176 - 35 - 400 = 741 ps
#   lock      the lock table compares the request with all 16 entries in the
#             cycle it arrives, so the slice sends it straight from a register
#             at its pin in 250 ps and the top takes 1176 - 35 - 250 = 891 ps
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set host_in  [get_ports {host_req_valid host_req_header* host_req_data* host_rsp_ready}]
set host_out [get_ports {host_req_ready host_rsp_valid host_rsp_header* host_rsp_data*}]
set_input_delay  {*}$core -max 570 $host_in
set_input_delay  {*}$core -min 0   $host_in
set_output_delay {*}$core -max 570 $host_out
set_output_delay {*}$core -min 0   $host_out

set band_in [get_ports {mem_req_ready mem_rsp_* crypto_req_ready crypto_rsp_* \
                        lock_grant lock_done_* cfg_* scan_en scan_mode scan_in*}]
set band_out [get_ports {mem_req_valid mem_req_header* mem_req_data* \
                         crypto_req_valid crypto_req_counter* \
                         crypto_req_address* scan_out*}]
set_input_delay  {*}$core -max 741 $band_in
set_input_delay  {*}$core -min 0   $band_in
set_output_delay {*}$core -max 741 $band_out
set_output_delay {*}$core -min 0   $band_out

set lock_out [get_ports lock_req_*]
set_output_delay {*}$core -max 891 $lock_out
set_output_delay {*}$core -min 0   $lock_out

# ==============================================================================
# Asynchronous reset
# ==============================================================================
# rst_core_n is asynchronous and reaches only the reset synchronizer. The
# path from the top's pin to every register's reset input must fit in one
# core period: 300 ps to this pin at the top, 200 ps from here to the
# synchronizer, 76 ps for its clear to output, and 600 ps from its output to
# the registers.
set_max_delay 200 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer absorbs any arrival, so the reset has no hold check.
set_false_path -hold -from [get_ports rst_core_n]
# Its share of the period for the spread of the reset. The bound is tighter
# than the period, so the synchronous release keeps its check.
set_max_delay 600 -from [get_cells u_reset_sync/reset_out_n*]
