# Pohutukawa-SFB

Pohutukawa-SFB is the stochastic fair BLUE flow dropper of one 1.6 Tb/s egress
slice of a router's traffic manager. Each cycle it takes one bin event from the
queue manager for each of four 400GbE port groups and returns a pass, mark or
drop verdict exactly 12 cycles later, 4.8 G events/s at 1.2 GHz. It is built in
ASAP7 as one top level, `sfb_top`, and four instances of one hardened
partition, `sfb_part`, with eight SRAMs in each partition and 32 on the die
(four hash levels, L = 4). Registers are reached over AHB-Lite on an
asynchronous 500 MHz fabric clock. The signature-match ECO adds eight
programmable 64-bit matches to the partition master, as a patch to a copy of
the frozen sources and a layout ECO of the signed partition.

![sfb_top routed, drawn from its GDS with the partitions' layouts in place](runs/sfb_top_die.png)

The partition alone, from its signed GDS, is in `runs/sfb_part_final.png`.

## Status

**The design is not signed off, and release 1.0 has not been made.**

- The full-size partition (`sfb_part`, L = 4) is **signed off**: its
  sign-off run ended SIGNOFF PASS with `--record` (run full-size, flow files
  of commit 9670fbc, RTL of commit 13ab29e).
- The full-size top (`sfb_top`) is routed to GDS and its full sign-off run
  with `--record` was made on it (run closure, flow files of commit 284d795):
  28 checks pass, among them DRC, LVS, slack (setup +14.0 ps at SS, hold
  +15.8 ps at FF), clocks (port-register skew 32.0 ps against 41.65 ps, clock
  slew 36.4 ps at TT), electrical, IR (2.05%), power, the function and logic
  groups and the goals. Flat timing over both levels is clean (setup +18.1 ps
  at SS, hold +11.2 ps at FF) and the insertion delay is 134.4 to 420.9 ps
  against 595 ps. It is **not signed off**: the routing check finds 2
  spacing violations (one M3 wire against a VDD strap in the spine, one M4
  wire against the abstract of a mirrored east partition), which stand in
  `signoff/pending`. The run printed SIGNOFF FAIL only because the pending
  list still held the clock row that this layout closed; that row is now
  removed, which leaves the routing row as the one open item.
- The signature-match ECO has its patch, its bench (all runs pass on the
  patched copy at both levels), its layout stage, a clean-up stage and its
  sign-off configurations. Its partition layout routed with 0 router
  violations, but with up to 202.7 ps of clock slew at SS on the module's
  registers. The clean-up stage that puts clock buffers under the module's
  clock gates then routed to 0 router violations but failed its check for
  unrouted nets; the likely cause, the buffers' new nets having no global
  route guides, is mended in the stage, which has not been run again. Neither ECO level has a sign-off run, and `make handoff` has not been
  run at L = 4.

What is open stands in `signoff/pending` with its figure and cause.

## Targets and results

Setup is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the
SRAM's typical-only view and 25 ps of uncertainty, and hold at the fast corner
(FF). Every figure that rests on the SRAM's typical-only view (paths through
an SRAM, SRAM power, total power and drop) is an estimate.

### Frozen design, partition (`sfb_part`)

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | full-size, 9670fbc |
| core clock | 833 ps, setup at SS, hold at FF | setup +20.9 ps (SS), hold +11.2 ps (FF), shift setup +6,725 ps | full-size, 9670fbc |
| electrical | slew 0.32 ns, capacitance, fanout | no violation | full-size, 9670fbc |
| partition size | 27,185 cells (trial synthesis at L = 4) | 27,668 cells at synthesis, 4,279 registers | full-size, 9670fbc |
| die area | at most 13,200 um2 | 12,664 um2 (101.088 x 125.280 um) | full-size, 9670fbc |
| utilization | 53% | 54.9% with SRAMs, after routing | full-size, 9670fbc |
| clock latency | 250 ps of the 595 ps cap | mean 245.6 ps at SS (232.6 to 279.3 ps), skew 46.7 ps | full-size, 9670fbc |
| static IR drop | 0.5% per rail | 0.37% (VSS), an estimate | full-size, 9670fbc |
| power | 2.5 mW per SRAM (estimate) | 36.55 mW at the workload, 20.05 mW in the SRAMs | full-size, 9670fbc |
| coverage | 90% of lines and branches | 100% and 100% | full-size, 9670fbc |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 with the partition bench (19 of 20 by the design's bench alone, mutant 98) | partition mutant run at commit bdac4b5 |
| throughput, event to verdict | at least 4.8 events/ns, 12 cycles | 4.802 events/ns, 12 cycles | bench `test=workload` |

### Frozen design, top (`sfb_top`)

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | 28 checks pass; routing open with 2 spacing violations (the printed verdict was SIGNOFF FAIL on a stale pending row, since removed) | closure, 284d795 |
| die area | at most 58,000 um2 | 56,239 um2 (211.680 x 265.680 um) | closure, 284d795 |
| spine and channels | at most 12 um | 6.912 um spine, 2.160 um channel | closure, 284d795 |
| core clock | 833 ps, setup at SS, hold at FF | setup +14.0 ps, hold +15.8 ps, extracted, partitions by their views | closure, 284d795 |
| electrical | slew 0.32 ns, capacitance, fanout | no violation | closure, 284d795 |
| clocks | port-register skew at most 41.65 ps, clock slew at most 60 ps | skew 32.0 ps (0 of 295 port registers over); slew 36.4 ps at TT | closure, 284d795 |
| routing | no violation | 2 spacing violations (M3 against a VDD strap in the spine; M4 against the abstract of u_part2) | closure, 284d795 |
| DRC, LVS | clean | DRC clean (258 rules), LVS clean | closure, 284d795 |
| flat timing | no violation at SS and FF in both modes | no violation: func setup +18.1 ps (SS), hold +11.2 ps (FF); shift setup +343.8 ps, hold +11.2 ps | closure (`make check-flat`), 284d795 |
| insertion delay | at most 595 ps to any flop or SRAM clock pin | 134.4 to 420.9 ps at SS over 19,494 clock pins | closure (`make check-insertion`), 284d795 |
| static IR drop | 2.5% per rail at the top | 2.05% (VSS), 1.39% (VDD), estimates | closure, 284d795 |
| power | | 154.0 mW at the workload, an estimate | closure, 284d795 |
| coverage, mutants | 90% of lines and branches; 85% of mutants | 98.7% and 98.7%; 28 of 30 (93.3%), 20 of 20 in control | closure, 284d795 |
| scan chains | none longer than a partition chain | top chains 739, 739, 740 (clk) and 92 (hclk) flops; partition chains 1,069 to 1,070 | full-size (placement) |
| SLVT share | at most 35% | 0 of 16,555 cells (0.0%) | closure (`make check-slvt`), 284d795 |

### Signature-match ECO

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| bench on the patched copy | every run passes | 12 of 12 runs pass at the top and at the partition | bench runs at commit 42a8b22 |
| coverage | 90% of lines and branches | partition 100% and 100%; top 98.8% and 98.7% | bench runs at commit 42a8b22 |
| mutants of the new logic | killed | 3 drawn in `sfb_match`, 3 caught; 28 of 30 and 20 of 20 overall | mutant run at commit 42a8b22 |
| layout ECO | outline, pins, placement and port budgets kept | 2,874 cells and 530 flops placed with every frozen cell locked at a target density of 0.5; setup +10.5 ps, hold +10.9 ps after placement (estimated) | closure, 6de5b8c |
| routing of the ECO | no violation | 13 router violations after two passes; 0 after the clean-up stage without the clock buffers; the stage with them failed its unrouted-net check | closure, 6de5b8c |
| clock slew of the module's registers | at most 60 ps at TT | up to 202.7 ps at SS on the routed layout without the clock buffers; 68.4 ps at SS after placement with them (estimated) | closure, 6de5b8c |
| sign-off, partition and top | SIGNOFF PASS | not run | open |

## Building

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at the top, bench and coverage at the partition, bench and coverage of the ECO's patched copy, the partition through global placement with its flow checks, both levels' constraint checks, and the floorplan and scan target checks |
| `make signoff` | both levels from the sources to GDS, `signoff run` at each level, the project's own checks on the signed layouts, the same for the ECO, the hand-off views and the release bars; more than one working session on 15 cores at L = 4 |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of both levels, for the frozen design and the ECO, in `build/handoff/` |
| `make eco-src`, `make eco-part`, `make final-part-eco`, `make signoff-part-eco`, `make final-top-eco`, `make signoff-top-eco` | the patched copy of the sources, the layout ECO of the signed partition, and the top reassembled over it, with their sign-off runs |
| `make final-part`, `make views-part`, `make signoff-part` | the partition to GDS, its views for the top, and its sign-off run |
| `make final-top`, `make views-top`, `make signoff-top` | the top to GDS, its views, and its sign-off run |
| `make check-flat`, `check-insertion`, `check-scan`, `check-x`, `check-slvt`, `check-floorplan` | the project's own checks of what `signoff` does not measure |

Stages keep a database each under `build/` and rerun when the content of
their inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `model/`, `tb/` | reference model and self-checking testbench |
| `flow/` | Tcl flow library, per-block setup, floorplan, power grid, placement, clock tree, routing, ECO and constraints |
| `checks/` | the project's own check scripts |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the integration notes and the design review |
| `eco/` | the signature-match ECO as patches to a copy of the frozen sources, and its edit map |
| `runs/` | run table, run records, recorded sign-off figures and layout pictures |
| `tests/cases/` | damaged inputs on which each project check is seen to fail |
