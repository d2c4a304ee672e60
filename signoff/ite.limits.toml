# ite: the engine's top level

kind = "block"
kit  = "asap7"
cells = 34000

# clk_core at 850 MHz in func, 100 MHz in scan shift
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# clk_reg, asynchronous register port clock
[[timing.clock]]
name           = "clk_reg"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# host channels
[[timing.port]]
name      = "host*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

# memory side
[[timing.port]]
name      = "mem_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

# crypto port
[[timing.port]]
name      = "crypto_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

# register port, on clk_reg
[[timing.port]]
name      = "reg_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

# 3% per rail, of which 2.5% in the top
[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_64x28  = 1.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# one line every 16 cycles per slice at the 32-bit digit, 8 at 64
[[goal]]
figure = "bench_cycles_per_line"
max    = 16

# outline at RTL freeze: 750.816 x 213.570 um, four slices and the south band
[[goal]]
figure = "die_area_um2"
max    = 160400
