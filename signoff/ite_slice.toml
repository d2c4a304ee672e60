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
# Structure
# ==============================================================================
# Responses are steered to the slice by the requester field
[[allow]]
what   = "unread_input"
names  = ["mem_rsp_header[4]", "mem_rsp_header[5]", "mem_rsp_header[6]", "mem_rsp_header[7]", "mem_rsp_header[8]",
          "mem_rsp_header[9]", "mem_rsp_header[10]", "mem_rsp_header[11]", "mem_rsp_header[12]", "mem_rsp_header[13]",
          "mem_rsp_header[14]", "mem_rsp_header[15]", "mem_rsp_header[16]", "mem_rsp_header[17]", "mem_rsp_header[18]",
          "mem_rsp_header[19]", "mem_rsp_header[20]", "mem_rsp_header[21]", "mem_rsp_header[22]", "mem_rsp_header[23]",
          "mem_rsp_header[24]", "mem_rsp_header[25]", "mem_rsp_header[26]", "mem_rsp_header[27]", "mem_rsp_header[28]",
          "mem_rsp_header[29]", "mem_rsp_header[30]", "mem_rsp_header[31]", "mem_rsp_header[32]", "mem_rsp_header[33]",
          "mem_rsp_header[34]", "mem_rsp_header[35]", "mem_rsp_header[36]", "mem_rsp_header[37]", "mem_rsp_header[38]",
          "mem_rsp_header[39]", "mem_rsp_header[40]", "mem_rsp_header[41]", "mem_rsp_header[42]", "mem_rsp_header[43]",
          "mem_rsp_header[44]", "mem_rsp_header[45]", "mem_rsp_header[46]", "mem_rsp_header[47]", "mem_rsp_header[48]",
          "mem_rsp_header[49]", "mem_rsp_header[50]", "mem_rsp_header[51]", "mem_rsp_header[52]", "mem_rsp_header[53]",
          "mem_rsp_header[54]", "mem_rsp_header[55]", "mem_rsp_header[56]", "mem_rsp_header[57]", "mem_rsp_header[58]",
          "mem_rsp_header[59]", "mem_rsp_header[60]", "mem_rsp_header[61]", "mem_rsp_header[62]", "mem_rsp_header[63]"]
reason = "the slice reads only the write bit, the beat bit and its own two tag bits of a response"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice has no test-mode logic, and its clock gates open on scan_en alone"

# ==============================================================================
# Power
# ==============================================================================
# The partition is fed over its M6 supply pins, so it names no sources.
# Power is taken over the workload's steady verify hits, the window that the
# bench prints, and not over the reset and cache warm-up ahead of it.
[power]
mode    = "func"
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# ==============================================================================
# Faults
# ==============================================================================
# The session that writes the timing views drops the port drivers, loads and
# global derates. Should that switch reach sign-off, sdc must refuse it.
[[fault]]
name  = "view_constraints"
build = "sed -i 's/^set view .*/set view 1/' constraints/ite_slice.sdc && grep -qx 'set view 1' constraints/ite_slice.sdc"
fails = "sdc"
