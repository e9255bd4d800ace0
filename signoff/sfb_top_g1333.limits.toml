# sfb_top, 1.333 GHz speed grade: spine, register block and four sfb_part_g1333 instances
kind = "block"
kit = "asap7"

# estimate 12,000 cells of the top's own logic; ceiling at twice that
cells = 24000

[limits]
# 3% per rail shared out: 2.5% at the top, 0.5% inside each partition
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings between hclk and clk, and the asynchronous resets
max_delay_ns = 0.750

# core clock, 1.333 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.750
uncertainty_ns = [0.008, 0.025]

# AHB-Lite fabric clock, 500 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# queue manager events, same external delay as at 1.2 GHz
[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

# verdicts and ready to the queue manager, same external delay as at 1.2 GHz
[[timing.port]]
name = ["vd_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

# AHB-Lite slave
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan data, in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput, 4 groups at one event per cycle
[[goal]]
figure = "bench_events_per_ns"
min = 5.33

# event to verdict at the top ports
[[goal]]
figure = "bench_latency_cycles"
max = 12

# die of release 1.0, about 212 x 266 um
[[goal]]
figure = "die_area_um2"
max = 58000
