# sfb_part, 1.333 GHz speed grade: the release 1.0 partition with the signature matches
kind = "block"
kit = "asap7"

# estimate 22,000 cells (about 31,000 with four hash levels and the signature matches); ceiling at twice the estimate
cells = 44000

[limits]
# 3% per rail shared out: 0.5% inside the partition, 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# SRAM power estimate per instance, 2.5 mW at 1.2 GHz scaled to 1.333 GHz
macro_mw = { fakeregfile_128x64 = 2.78 }

# core clock, 1.333 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.750
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline of release 1.0, about 101 x 125 um
[[goal]]
figure = "die_area_um2"
max = 13200
