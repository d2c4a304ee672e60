# ------------------------------------------------------------------------------
# ite.toml : top-level sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/ite.limits.toml"
design  = "design.json"

[files]
synth = "build/ite/results/asap7/ite/base/1_2_yosys.v"
odb   = "build/ite/results/asap7/ite/base/6_final.odb"
gds   = "build/ite/results/asap7/ite/base/6_final.gds"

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
lef  = "build/ite_slice/views/ite_slice.lef"
gds  = "build/ite_slice/results/asap7/ite_slice/base/6_final.gds"
lib  = { slow = "build/ite_slice/views/ite_slice_slow.lib", typical = "build/ite_slice/views/ite_slice_typical.lib", fast = "build/ite_slice/views/ite_slice_fast.lib" }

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
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through a reset synchronizer of its own clock"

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
# Power
# ==============================================================================
# Bump feed points come from the routed grid (flow/ite/bumps.tcl).
[power]
mode = "func"
