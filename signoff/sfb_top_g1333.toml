include = ["signoff/sfb_top_g1333.limits.toml", "signoff/sfb_top.power.toml"]
design = "signoff/sfb_top_g1333.design.json"

[files]
synth = "build/sfb_top_g1333/synth.v"
odb = "build/sfb_top_g1333/final.odb"
gds = "build/sfb_top_g1333/final.gds"

[[macro]]
name = "sfb_part"
lef = "build/sfb_part_g1333/views/sfb_part.lef"
gds = "build/sfb_part_g1333/final.gds"
lib = { slow = "build/sfb_part_g1333/views/sfb_part_slow.lib", typical = "build/sfb_part_g1333/views/sfb_part_typical.lib", fast = "build/sfb_part_g1333/views/sfb_part_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sfb_top_g1333/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sfb_top_g1333/shift.sdc"]

# crossings between hclk and clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_reg", "u_reg_block.acknowledge_reg"]
reason = "four-phase request and acknowledge, each level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.first_stage_reg", "u_fabric_reset_sync.second_stage_reg"]
reason = "asynchronous fabric reset, released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage_reg", "u_core_reset_sync.second_stage_reg"]
reason = "asynchronous core reset, released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage_reg", "u_fabric_reset_sync.second_stage_reg"]
reason = "each domain's reset state, synchronized into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_write_reg", "u_ahb_slave.held_write_data[*]_reg", "u_ahb_slave.held_address[*]_reg"]
to = ["u_reg_block.write_reg", "u_reg_block.write_data[*]_reg", "u_reg_block.address[*]_reg"]
reason = "held from the request until the register block takes them, on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.held_read_data[*]_reg"]
to = ["u_ahb_slave.ahb_hrdata[*]_reg"]
reason = "held from before the acknowledge until the slave takes it, on the synchronized acknowledge"

# The slave takes word transfers only, and NONSEQ and SEQ alike start one, as the interface
# specification states.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "word-aligned single transfers: the byte address and the NONSEQ or SEQ bit carry nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# The grade keeps release 1.0's die and bump plan, so its grid script must write the committed
# feed points again.
[[rebuilt]]
committed = "signoff/sfb_top.power.toml"
built = "build/sfb_top_g1333/power_sources.toml"
