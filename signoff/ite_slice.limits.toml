# ite_slice: the host partition, placed four times

kind = "block"
kit  = "asap7"
cells = 50000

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

# 3% per rail, of which 0.5% inside the partition
[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x28  = 1.0

[routing]
top_layer = "M6"

# outline at RTL freeze: 176.040 x 117.450 um, 1.5:1 at 53%
[[goal]]
figure = "die_area_um2"
max    = 20700
