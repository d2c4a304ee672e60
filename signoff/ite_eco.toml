# ------------------------------------------------------------------------------
# ite_eco.toml : re-key revision sign-off configuration
# ------------------------------------------------------------------------------

include  = ["signoff/ite.limits.toml", "signoff/ite_bumps.toml"]
design   = "build/rekey/src/design.json"

# The revision keeps the base's size, so every tool gets twice the usual time
# as in the base.
patience = 2

# The routed partition's views, as in the base
[vars]
slice_views = "build/ite_slice/views"

[files]
synth = "build/rekey/results/asap7/ite/base/1_2_yosys.v"
odb   = "build/rekey/results/asap7/ite/base/6_final.odb"
gds   = "build/rekey/results/asap7/ite/base/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["build/rekey/src/constraints/ite.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/rekey/src/constraints/ite.sdc"]

# ==============================================================================
# Port budgets beyond the specification's
# ==============================================================================
# Scan is the project's budget: the tester's launch and capture registers
# sit at the pads, 200 ps away. Clocks and resets take the same driver and
# load as every other port.
[[timing.port]]
name      = "scan*"
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 8

# ==============================================================================
# Macros
# ==============================================================================
[[macro]]
name  = "fakeram7_64x256"
model = ["build/rekey/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["build/rekey/src/tb/models/fakeram7_64x28.sv"]

# Inside the partition, simulated with its RTL
[[macro]]
name  = "fakeram_256x128"
model = ["build/rekey/src/tb/models/fakeram_256x128.sv"]

# The partition is untouched by the revision and keeps the base's views
[[macro]]
name = "ite_slice"
lef  = "$slice_views/ite_slice.lef"
gds  = "build/ite_slice/results/asap7/ite_slice/base/6_final.gds"
lib  = { slow = "$slice_views/ite_slice_slow.lib", typical = "$slice_views/ite_slice_typical.lib", fast = "$slice_views/ite_slice_fast.lib" }

# ==============================================================================
# Scan
# ==============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# ==============================================================================
# Crossings
# ==============================================================================
# Each slice's reset pin leads to the slice's own reset synchronizer, which
# its own run verifies. A test mode's entries come first in that mode, so
# shift mode needs its own entry ahead of its reset entry. REKEY is a core
# register like CONTROL, so the revision adds no crossing.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_slice*.rst_core_n"]
modes  = ["func"]
reason = "each slice takes the raw core reset into a reset synchronizer of its own"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through a reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_slice*.rst_core_n"]
modes  = ["shift"]
reason = "each slice takes the raw core reset into a reset synchronizer of its own"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "the reset synchronizers are no part of a chain, so shift mode keeps them as in func"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level", "u_reg_port.ack_level"]
reason = "the register port's four-phase request and acknowledge levels, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.core_rdata"]
reason = "access and read data held through the handshake and sampled only once its synchronized level arrives"

# ==============================================================================
# Structure
# ==============================================================================
[[allow]]
what   = "constant_output"
names  = ["mem_req_header[42]", "mem_req_header[43]", "mem_req_header[44]", "mem_req_header[45]", "mem_req_header[46]",
          "mem_req_header[47]", "mem_req_header[48]", "mem_req_header[49]", "mem_req_header[50]", "mem_req_header[51]",
          "mem_req_header[52]", "mem_req_header[53]", "mem_req_header[54]", "mem_req_header[55]", "mem_req_header[56]",
          "mem_req_header[57]", "mem_req_header[58]", "mem_req_header[59]", "mem_req_header[60]", "mem_req_header[61]",
          "mem_req_header[62]", "mem_req_header[63]"]
reason = "the memory header's bits [63:42] are zero by its format"

# ID has zeros here, CONTROL reads back only ENABLE, REKEY only its bits
# [3:0], and the keys read as zero. Bits 1 to 3 carry REKEY in the revision.
[[allow]]
what   = "constant_output"
names  = ["reg_rdata[4]", "reg_rdata[5]", "reg_rdata[6]", "reg_rdata[7]", "reg_rdata[9]",
          "reg_rdata[10]", "reg_rdata[11]", "reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]",
          "reg_rdata[15]", "reg_rdata[16]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[29]",
          "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register reads back a one in these bits of read data"

# ==============================================================================
# Power
# ==============================================================================
# The bumps' feed points are the base's, from signoff/ite_bumps.toml. Power
# is taken over the workload's steady verify hits, the window that the bench
# prints.
[power]
mode    = "func"
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# ==============================================================================
# Faults
# ==============================================================================
# Fed from a single bump for each rail, the top's drop must break its share.
[[fault]]
name  = "one_bump_per_rail"
build = '''awk '/^sources/ { kept = 0 } /^  \[/ && kept++ >= 8 { next } { print }' signoff/ite_bumps.toml > signoff/one_bump.toml && mv signoff/one_bump.toml signoff/ite_bumps.toml'''
fails = "ir"

# ==============================================================================
# ECO bounds
# ==============================================================================
# The revision is a functional ECO on the base's routed database: cells may
# only be added (spares reused in place are not), no cell of the base moves,
# and the clock tree keeps its cells and places. The new read-back flops are
# sinks added to existing leaves, and fill is placed again around new cells.
[frozen]
start  = "build/ite/results/asap7/ite/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_port/core_rdata*", "u_reg_port/reg_rdata*", "FILLER_*"]
reason = "the read-back flops of REKEY bits 1 to 3 join existing clock leaves, and fill is placed again where new cells took its sites"

# The customer's bounds on the ECO
[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_moved"
max    = 400
