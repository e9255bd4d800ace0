include = "signoff/sfb_part_g1333.limits.toml"
design = "signoff/sfb_part_g1333.design.json"

[files]
synth = "build/sfb_part_g1333/synth.v"
odb = "build/sfb_part_g1333/final.odb"
gds = "build/sfb_part_g1333/final.gds"

# The kit's model has other ports; the project's own returns X on a read that meets a write.
# The kit has one view, which flow/scripts/sram_power_view.tcl copies without its placeholder
# clock-pin energy, timing unchanged, so that each SRAM counts the estimate in the limits and
# nothing more.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["flow/sfb_part_g1333/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sfb_part/shift.sdc"]

# port budgets, with the top's T2 and T3 stations beside the partition pins
[[timing.port]]
name = ["ev_*", "vd_*", "st_*", "rehash_*"]
modes = ["func"]
input_ns = [0.0, 0.225]
output_ns = [0.0, 0.225]

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# The scan pins take the top's 225 ps outside plus its port-to-pin wire, 275 ps more, because
# a chain reaches a north partition across the top with no top flop between.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# rehash requests at the partition's own ports, including during the clear after reset
[[extra_bench]]
top = "sfb_part_tb"
files = ["build/eco/src/tb/sfb_part_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=rehash_clear +period_ns=0.750", "+test=rehash_reset +period_ns=0.750", "+test=rehash_ready +period_ns=0.750"]
