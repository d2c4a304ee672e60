# ------------------------------------------------------------------------------
# ite.sdc : top-level constraints, func and shift modes
# ------------------------------------------------------------------------------

# Times in ps, loads in fF. SIGNOFF_MODE picks func or shift, and the flow
# runs func. The scan-in setup and hold checks stay with scan_en held low, so
# shift paths get their hold repair in func mode too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ==============================================================================
# Clocks
# ==============================================================================
set core_period 1176
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period 10000        [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8   [get_clocks {clk_core clk_reg}]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10% each way.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

# ==============================================================================
# Port budgets
# ==============================================================================
# Budgets count from the mean clock arrival at the top's own registers. The
# scan budget is the project's: the tester's launch and capture registers sit
# at the pads, 200 ps away in either direction.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg  [at_mean_arrival clk_reg]

# host channels, north edge
set host_in  [get_ports {host*_req_valid host*_req_header* host*_req_data* host*_rsp_ready}]
set host_out [get_ports {host*_req_ready host*_rsp_valid host*_rsp_header* host*_rsp_data*}]
set_input_delay  {*}$core -max 530 $host_in
set_input_delay  {*}$core -min 0   $host_in
set_output_delay {*}$core -max 530 $host_out
set_output_delay {*}$core -min 0   $host_out

# memory channel, east edge
set mem_in  [get_ports {mem_req_ready mem_rsp_valid mem_rsp_header* mem_rsp_data*}]
set mem_out [get_ports {mem_req_valid mem_req_header* mem_req_data* mem_rsp_ready}]
set_input_delay  {*}$core -max 470 $mem_in
set_input_delay  {*}$core -min 0   $mem_in
set_output_delay {*}$core -max 470 $mem_out
set_output_delay {*}$core -min 0   $mem_out

# crypto channel, south edge
set crypto_in  [get_ports {crypto_req_ready crypto_rsp_valid crypto_rsp_pad*}]
set crypto_out [get_ports {crypto_req_valid crypto_req_counter* crypto_req_address* \
                           crypto_rsp_ready}]
set_input_delay  {*}$core -max 590 $crypto_in
set_input_delay  {*}$core -min 0   $crypto_in
set_output_delay {*}$core -max 590 $crypto_out
set_output_delay {*}$core -min 0   $crypto_out

# register port, south edge, on clk_reg
set reg_in  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg -max 4000 $reg_in
set_input_delay  {*}$reg -min 0    $reg_in
set_output_delay {*}$reg -max 4000 $reg_out
set_output_delay {*}$reg -min 0    $reg_out

# scan, west edge
# The stitch gives each clock chains of its own, the largest domain first, so
# the register port's clk_reg flops take the top's last chain, whose ports
# are timed on clk_reg with the same budget. Chains 0 to 18 run on clk_core.
set scan_reg_in  [get_ports {scan_in[19]}]
set scan_reg_out [get_ports {scan_out[19]}]
set scan_in  [get_ports {scan_en scan_mode}]
set scan_out {}
foreach port [get_ports {scan_in* scan_out*}] {
  switch -glob -- [get_full_name $port] {
    {scan_in\[19\]} -
    {scan_out\[19\]} {}
    scan_in* {lappend scan_in $port}
    default  {lappend scan_out $port}
  }
}
set_input_delay  {*}$core -max 200 $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 200 $scan_out
set_output_delay {*}$core -min 0   $scan_out
set_input_delay  {*}$reg -max 200 $scan_reg_in
set_input_delay  {*}$reg -min 0   $scan_reg_in
set_output_delay {*}$reg -max 200 $scan_reg_out
set_output_delay {*}$reg -min 0   $scan_reg_out

# ==============================================================================
# Clock crossings
# ==============================================================================
# clk_reg is asynchronous to clk_core. Only the request and acknowledge levels
# cross, each into a two-stage synchronizer, and the data they qualify is held
# through the handshake. Each crossing is bounded to one core period so that
# the held data settles before the synchronized level is seen.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Bounded above, so the crossing keeps no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The same bound for the other direction.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Bounded above, so the crossing keeps no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# ==============================================================================
# Asynchronous resets
# ==============================================================================
# rst_core_n and rst_reg_n are asynchronous and reach only reset
# synchronizers, so each is bounded from its pin instead of being timed to a
# clock. rst_reg_n, which resets both sides of the register handshake,
# keeps one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_reg_n]
# The path from rst_core_n to every register's reset input must fit in one
# core period. The top takes 300 ps to its own synchronizer and to each
# slice's pin, whose constraints take 200 ps more to the slice's
# synchronizer. From the synchronizer's clock pin, its clock to output
# included, 800 ps reach the top's registers and 600 ps the slice's. The 76
# ps left cover its clear to output beyond its clock to output.
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizers absorb any arrival, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
# The top's share of the period for the spread of its reset to its own
# registers. The bound is tighter than the period, so the synchronous release
# keeps its check. It ends at the registers: the synchronizer also gates
# ready and valid outputs (mem_rsp_ready, for one), which keep their port
# budgets, since a neighbour samples them at the next edge like any other
# output. Bounded at 800 ps from the clock pin, such a port lost the clock
# latency of the top's tree and its own output delay (-675 ps after the tree
# at SS).
set_max_delay 800 -from [get_cells u_core_reset/reset_out_n*] -to [all_registers]
