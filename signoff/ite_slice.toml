# ------------------------------------------------------------------------------
# ite_slice.toml : partition sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/ite_slice.limits.toml"
design  = "designs/ite_slice.json"

[files]
synth = "build/ite_slice/results/asap7/ite_slice/base/1_2_yosys.v"
odb   = "build/ite_slice/results/asap7/ite_slice/base/6_final.odb"
gds   = "build/ite_slice/results/asap7/ite_slice/base/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ite_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ite_slice.sdc"]

# ==============================================================================
# Port budgets
# ==============================================================================
# Derived from the top's floorplan in constraints/ite_slice.sdc: the host
# ports see the top's 530 ps and its port buffer, the band ports share a
# register-to-register cycle with the top, and the lock request leaves most of
# its cycle to the lock table.
[[timing.port]]
name      = "lock_req*"
output_ns = [0.0, 0.891]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

[[timing.port]]
name      = "host*"
input_ns  = [0.0, 0.570]
output_ns = [0.0, 0.570]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.741]
output_ns = [0.0, 0.741]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

# ==============================================================================
# SRAM macros
# ==============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# In the top around the partition, where its bench runs
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ==============================================================================
# Scan and crossings
# ==============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset, released through the partition's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "the reset synchronizer is no part of a chain, so shift mode keeps it as in func"

# ==============================================================================
# Power
# ==============================================================================
# The partition is fed over its M6 supply pins, so it names no sources.
[power]
mode = "func"
