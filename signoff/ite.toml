# ------------------------------------------------------------------------------
# ite.toml : top-level sign-off configuration
# ------------------------------------------------------------------------------

include  = ["signoff/ite.limits.toml", "signoff/ite_bumps.toml"]
design   = "design.json"

# The top holds 51,000 cells of its own, and its simulations and its GDS hold
# the four slices too, so every tool gets twice the usual time.
patience = 2

# The routed partition's views. CI, which routes nothing, names the placed
# partition's views instead (-D slice_views=build/ite_slice/views_place).
# The flow's variant names the top's database; make builds base.
[vars]
slice_views = "build/ite_slice/views"
variant     = "base"

[files]
synth = "build/ite/results/asap7/ite/$variant/1_2_yosys.v"
odb   = "build/ite/results/asap7/ite/$variant/6_final.odb"
gds   = "build/ite/results/asap7/ite/$variant/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ite.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ite.sdc"]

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
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Inside the partition, simulated with its RTL
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The partition, hardened from its own run. The views are written one corner
# to a session.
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
# shift mode needs its own entry ahead of its reset entry.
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
reason = "asynchronous resets, each released through reset synchronizers of the clocks that it resets"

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

# ID has zeros here, CONTROL reads back only ENABLE, and the keys read as zero
[[allow]]
what   = "constant_output"
names  = ["reg_rdata[1]", "reg_rdata[2]", "reg_rdata[3]", "reg_rdata[4]", "reg_rdata[5]",
          "reg_rdata[6]", "reg_rdata[7]", "reg_rdata[9]", "reg_rdata[10]", "reg_rdata[11]",
          "reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]", "reg_rdata[16]",
          "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register reads back a one in these bits of read data"

# ==============================================================================
# Power
# ==============================================================================
# The bumps' feed points on the M9 straps are in signoff/ite_bumps.toml,
# which flow/ite/bumps.tcl writes from the routed top. Power is taken over the
# workload's steady verify hits, the window that the bench prints.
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
