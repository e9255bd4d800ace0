# Pohutukawa-SFB

Pohutukawa-SFB is the stochastic fair BLUE flow dropper of one 1.6 Tb/s egress
slice of a router's traffic manager. Each cycle it takes one bin event from the
queue manager for each of four 400GbE port groups and returns a pass, mark or
drop verdict exactly 12 cycles later, 4.8 G events/s at 1.2 GHz. It is built in
ASAP7 as one top level, `sfb_top`, and four instances of one hardened
partition, `sfb_part`, with 24 SRAMs on the die. Registers are reached over
AHB-Lite on an asynchronous 500 MHz fabric clock.

![sfb_top placed](runs/sfb_top_place.png)

The design is **not signed off**. The partition is routed to GDS, and its
latest sign-off run (part-signoff-2) ended SIGNOFF OPEN with 24 checks passing.
Setup misses by 2.9 ps on two endpoints, one router short and the IR drop
(1.07% against 0.5%) remain open. The top is placed, has its
clock tree and is globally routed. What is still missed stands in
`signoff/pending`. The RTL is not yet frozen.

## Targets and results

Figures are from the runs named, recorded in `runs/`. Setup is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAM's typical-only
view (so paths through an SRAM are estimates) and 25 ps of uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, partition | 1.2 GHz (833 ps), setup and hold at SS and FF | setup -2.9 ps (2 endpoints), hold +9.8 ps, routed, extracted, sign-off timing | part-signoff-2 |
| core clock, top | 1.2 GHz (833 ps) | setup +3.7 ps, hold +9.9 ps at global route, partitions by their views | top-cts |
| flat timing across both levels | no violation | not yet run (the top is not routed) | |
| throughput | at least 4.8 events/ns | 4.802 events/ns | bench `test=workload` |
| event to verdict | 12 cycles | 12 cycles | bench `test=workload` |
| partition size | about 22,000 cells | 21,030 cells at synthesis (L = 3) | trial-synthesis |
| partition utilization | 53% | 52% after placement | part-place |
| spine and channels | at most 12 um | 9.072 um spine, 3.24 um channel | top-place |
| insertion delay | at most 595 ps | 377.2 ps latest to a partition register, from the flow's report (the flat check is not yet run) | top-cts |
| SLVT share | at most 35% | 0% of partition cells after placement | `make check-slvt` |
| static IR drop | 3% per rail (2.5% top, 0.5% partition) | partition 1.07% VSS, 0.51% VDD | part-signoff-2 |

## Building

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and constraints at both levels, the partition through global placement with its flow checks, and the floorplan and scan target checks |
| `make place-part`, `make place-top` | each level through detailed placement |
| `make final-part`, `make views-part`, `make signoff-part` | the partition to GDS, its views for the top, and its sign-off run |
| `make cts-top`, `make route-top`, `make final-top` | the top's clock tree, routing and GDS |
| `make check-scan`, `check-x`, `check-slvt`, `check-floorplan` | the project's own checks of what `signoff` does not measure |

Stages keep a database each under `build/` and rerun when the content of
their inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `model/`, `tb/` | reference model and self-checking testbench |
| `flow/` | Tcl flow library, per-block setup, floorplan, power grid, placement and constraints |
| `checks/` | the project's own check scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | damaged inputs on which each project check is seen to fail |
