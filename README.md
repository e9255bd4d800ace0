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
the frozen sources and a layout ECO of the signed partition. Release 1.1 is a
1.333 GHz speed grade of the same function, footprint and pins, built anew
from the patched sources (`sfb_part_g1333`, `sfb_top_g1333`).

![sfb_top routed, drawn from its GDS with the partitions' layouts in place](runs/sfb_top_die.png)

The partition alone, from its signed GDS, is in `runs/sfb_part_final.png`; the signed ECO partition (clock stage of commit 0fa639a) is in `runs/sfb_part_eco_final.png`, and the top reassembled over it in `runs/sfb_top_eco_die.png`.

## Status

**The frozen design and the signature-match ECO are signed off at both levels. Release 1.0 is made: `make release` ran `signoff run --release` on the ECO at both levels, and both ended SIGNOFF PASS (flow files of commit 0fa639a; the records that mark it are those of commit f409f9b). `make signoff` from a clean checkout rebuilt all four layouts byte for byte, filled the hand-off folders and passed both release runs again (run release-build, commits c4cf57f and ee496dc).**

- The full-size partition (`sfb_part`, L = 4) is **signed off**: its
  sign-off run ended SIGNOFF PASS with `--record` (run full-size, flow files
  of commit 9670fbc, RTL of commit 13ab29e).
- The full-size top (`sfb_top`) is **signed off**: its full sign-off run
  with `--record` ended SIGNOFF PASS, 30 checks passed (run route-clean in
  `runs/closure.rst`, flow files of commit bbde476, over the signed
  partition), among them DRC, LVS, routing, slack (setup +13.5 ps at SS,
  hold +16.0 ps at FF), clocks (port-register skew 31.7 ps against 41.65 ps,
  clock slew 36.6 ps at TT), electrical, IR (2.05%), power and the goals.
  Flat timing over both levels is clean (setup +17.5 ps at SS, hold +11.2 ps
  at FF) and the insertion delay is 134.4 to 421.1 ps against 595 ps.
- `make signoff` from a clean checkout (run release-build in
  `runs/clean-build.rst`): in a fresh clone of commit c4cf57f with an empty
  build folder it built both levels of the frozen design and of the ECO from
  the sources, 4 h 53 min on 15 cores to the end of `make release`. Every
  layout equals the signed one byte for byte. The frozen levels' sign-off
  runs ended SIGNOFF PASS with the record check passing, and the project's
  checks passed on the rebuilt layouts and failed on their damaged inputs.
  The ECO partition's sign-off run failed for one missing prerequisite, the
  patched partition's synthesis that it reads as `files.synth`, and the
  top's on levels alone because of it. Commit ee496dc adds the prerequisite;
  it was pulled into the same clone between steps, and the ECO's checks,
  `make handoff` and `make release` ran from it: both release runs ended
  SIGNOFF PASS. After the release the ECO partition's sign-off run, run again there, ended
  SIGNOFF PASS; the top's, first started beside it, failed on levels and the
  record because the partition's run had emptied its folder, and was run
  again alone and ended SIGNOFF PASS (31 passed, levels and record 17 of 17 among them). The clone lay outside the project's folder, so
  no run there compared the locked limits (lock not applicable). One
  uninterrupted `make signoff` at commit ee496dc has not been run. An earlier
  run, clean-build, rebuilt the frozen steps alone at commit af72227.
- The signature-match ECO partition (`sfb_part_eco`) is **signed off**: its
  sign-off run ended SIGNOFF PASS with `--record`, 29 checks passed (run
  eco-clocks in `runs/closure.rst`, flow files of commit 0fa639a). Its
  stages are the layout ECO on the signed routed database, a reroute stage, a
  fix-up stage that sizes the cells of the failing paths on the rerouted
  layout's extraction (no cell added; 9 frozen RVT gates take the LVT cell
  of the same footprint), and a clock stage that gives one of the module's
  clock group buffers the RVT cell and gives back the frozen wiring of one
  frozen leaf clock net that the ECO's router had rerouted. Slack (setup
  +12.1 ps at SS, hold +8.8 ps at FF), clocks (port-register skew 39.3 ps
  against 41.65 ps, clock slew 58.2 ps at TT against 60 ps, both with little
  room), the frozen table, equivalence, DRC, LVS, routing, IR (0.38%), power
  (38.78 mW, an estimate) and the ECO's goals (3,519 cells added, 0 moved,
  0 removed, 9 resized) pass.
- The top reassembled over it (`sfb_top_eco`; the frozen top's placement,
  wires and pins, the ECO partition's views in the same places) is **signed
  off**: its sign-off run ended SIGNOFF PASS with `--record`, 31 checks
  passed (same run and commit), among them slack (setup +18.0 ps at SS, hold
  +16.0 ps at FF), clocks (port-register skew 31.7 ps, clock slew 36.6 ps at
  TT), the frozen table (24 of 24), levels, DRC, LVS, IR (2.18%) and power
  (162.9 mW, an estimate). Flat timing over both levels is clean (func setup
  +12.1 ps at SS, hold +8.8 ps at FF) and the insertion delay is 134.4 to
  424.6 ps against 595 ps (`make check-flat-eco`, `make check-insertion-eco`).
  The scan chains shift at both levels and no cell is SLVT. One mutant of
  the new logic survives at the top (a listed miss, see the table below).
  The four-state check after reset at gate level on the routed netlists of
  both ECO levels (`make check-x-eco`, a step of `make signoff`'s ECO lane)
  found no control output unknown in 464 samples, and it fails as it must
  with the reset never applied (`make test-checks-eco`, 2,815 unknown; run
  x-eco in `runs/clean-build.rst`, commit a457384). Its bench leaves the
  match entries at reset and does not sample HRDATA. `make check-x` in the
  frozen lane simulates the frozen RTL.
- `make handoff` filled its four folders from the clean checkout of run
  release-build; their netlists, LEF, SDC and Liberty views equal the signed
  working build's byte for byte.

**Release 1.1, the 1.333 GHz speed grade, is not signed off and not made.** Its partition passed sign-off in the grade's first build (run grade-first, flow files of commit 0e0ffa6); the flow has changed since (scan pins at 500 ps, router passes capped, the timing ECO's skew and setup swaps), and the clean-checkout build of the present flow (run grade-build, a fresh clone advanced to commit 70e9839) had not finished when this was written: its partition's sign-off run passed 27 checks, slack (+26.5 ps setup, +10.5 ps hold), clocks and the record of the first build's figures among them, but failed routing and DRC on one V4 cut-spacing violation of a clock net, and its top had not reached routing. The top has not passed sign-off.

- The grade's first partition (`sfb_part_g1333`, 750 ps) ended SIGNOFF PASS
  with `--record`, 28 checks passed: setup +21.7 ps at SS, hold +7.0 ps at
  FF, port-register skew 20.1 ps against 37.5 ps, clock slew 46.9 ps at TT,
  411 SLVT cells (1.2%), IR 0.28% and 41.93 mW (estimates), on release 1.0's
  outline at 58.5% utilization.
- The grade's first top over it ended SIGNOFF FAIL, 28 checks passed: setup
  missed by 2.1 ps on a scan output of a north partition, and one of 295 port
  registers was 37.8 ps from the mean against 37.5 ps. IR (2.36% against
  2.5%), DRC, LVS and routing passed. The partition's scan budget then moved
  from 450 to 500 ps, from the top's measured wire, and the timing ECO now
  swaps leaf clock buffers of port registers ahead of its setup swaps; on
  that top's routed database this gave sign-off's slack and clocks checks a
  pass (`--only clocks,slack`), but no full sign-off run followed.
- The project's checks on that first build: flat timing clean (func setup
  +0.4 ps at SS, hold +7.0 ps at FF), insertion 142.4 to 453.1 ps, SLVT 1.2%
  at both levels, the four partition chains shift 1,224 bits each.
- Release 1.0 is unchanged: rebuilt and made again after the grade's
  commits, it ran no stage (`runs/g1333.rst`).

`signoff/pending` holds three rows, for the grade's top and for the routing and DRC of the grade's partition. Release 1.0's levels have no open sign-off item. The listed misses and known weaknesses stand in the tables below, in `runs/closure.rst` and in `runs/g1333.rst`.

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
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | route-clean, bbde476 |
| die area | at most 58,000 um2 | 56,239 um2 (211.680 x 265.680 um) | route-clean, bbde476 |
| spine and channels | at most 12 um | 6.912 um spine, 2.160 um channel | route-clean, bbde476 |
| core clock | 833 ps, setup at SS, hold at FF | setup +13.5 ps, hold +16.0 ps, extracted, partitions by their views | route-clean, bbde476 |
| electrical | slew 0.32 ns, capacitance, fanout | no violation (worst slew 0.261 ns at FF) | route-clean, bbde476 |
| clocks | port-register skew at most 41.65 ps, clock slew at most 60 ps | skew 31.7 ps at SS (0 of 295 port registers over); slew 36.6 ps at TT | route-clean, bbde476 |
| routing | no violation | no violation (router and sign-off) | route-clean, bbde476 |
| DRC, LVS | clean | DRC clean, LVS clean | route-clean, bbde476 |
| flat timing | no violation at SS and FF in both modes | no violation: func setup +17.5 ps (SS), hold +11.2 ps (FF); shift setup +344.8 ps, hold +11.2 ps | route-clean (`make check-flat`), bbde476 |
| insertion delay | at most 595 ps to any flop or SRAM clock pin | 134.4 to 421.1 ps at SS over 19,494 clock pins | route-clean (`make check-insertion`), bbde476 |
| static IR drop | 2.5% per rail at the top | 2.05% (VSS), 1.39% (VDD), estimates | route-clean, bbde476 |
| power | | 154.0 mW at the workload, an estimate | route-clean, bbde476 |
| coverage, mutants | 90% of lines and branches; 85% of mutants | 98.7% and 98.7%; 29 of 30 (96.7%; one more proved equivalent), 20 of 20 in control; the survivor is the hash relabelling listed under known weaknesses in the plan (before the `deep_standing` test: 28 of 30 in route-clean, bbde476) | bench run deep-standing (`--only design,bench,mutants,coverage`), 939e650 |
| scan chains | none longer than a partition chain | top chains 739, 739, 740 (clk) and 92 (hclk) flops; partition chains 1,069 to 1,070; all 20 shift through on the placed databases (`make check-scan` of that time; route-clean, bbde476), and again on the final databases of both levels (`make check-scan` now; a rebuild of release 1.0, run *Release 1.0 after the grade's commits* in `runs/g1333.rst`, 0e0ffa6) | route-clean, bbde476; g1333.rst, 0e0ffa6 |
| SLVT share | at most 35% | 0 of 16,555 cells (0.0%) | route-clean (`make check-slvt`), bbde476 |

### Signature-match ECO

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| bench on the patched copy | every run passes | 15 of 15 at the partition, 16 of 16 at the top | eco-clocks sign-off runs, 0fa639a |
| coverage | 90% of lines and branches | partition 100% and 100%; top 98.8% and 98.8% | eco-clocks sign-off runs, 0fa639a |
| mutants of the new logic | killed | partition: 100% of the drawn mutants and 95% in control caught by the design's own bench, the survivor in control (mutant 99 of the patched copy's numbering) being in the frozen control logic (`sfb_part_control` swap request, `swap_pending & !swap` stuck at 0; the same change as the frozen partition's mutant 98; the partition bench's rehash tests catch both, and by reasoning no port of the top shows it, since the top requests swaps only while `vd_ready` is high), a listed miss; top: 29 of 30 and 19 of 20 in control, survivors 29 (frozen hash, as on the frozen top) and 103 (`sfb_match` read strobe with `!access_write` stuck at 1), a listed miss: by reasoning it is not visible at the top's ports, since the top takes a partition's read data only at the end of a read; the same change is caught at the partition by the match test (bench run deep-standing, 939e650) | eco-clocks sign-off runs, 0fa639a |
| layout ECO | outline, pins, placement and port budgets kept | 2,858 module cells, 537 flops, placed with every frozen cell locked at a target density of 0.5; 122 frozen nets rerouted, the rest kept; setup +23.2 ps, hold +14.4 ps after placement (estimated) | closure, 98bf547 |
| layout ECO, present flow | outline, pins, placement and port budgets kept | 3,022 module cells, 643 flops, 148 gate copies; 123 frozen nets rerouted, the rest kept; setup +29.2 ps, hold +14.4 ps after placement (estimated); 14 router violations after the layout stage, 1 after the reroute stage (M3 spacing to a VDD strap) | closure, 7ffcadc (rebuilt with the same figures at 03fa5ab) |
| fix-up stage | no cell added; frozen cells keep footprint and site | 24 cells take another master (15 module cells, 9 frozen RVT gates to LVT), 1 module cell moved off a strap, 41 nets routed again, router clean after one pass | eco-fixup, 03fa5ab |
| clock stage | no cell added or moved; frozen cells keep footprint and site | 1 module clock group buffer from LVT to RVT; 1 frozen leaf clock net given its frozen wiring back and 13 nets that met it routed again; router clean after 7 passes, but it changed the restored wiring near three pins | eco-clocks, 0fa639a |
| timing of the routed ECO | setup at SS, hold at FF; slew 0.32 ns | setup +12.1 ps (SS), hold +8.8 ps (FF); no pin over the slew, capacitance or fanout limits | eco-clocks sign-off run, 0fa639a |
| scan outputs of the ECO partition | no later than the frozen partition's (the top's scan budgets) | on the fix-up stage's layout, slack at SS 390.6, 384.7, 381.1 and 347.2 ps on scan_out[0..3] (final extraction) against 414.1, 371.4, 418.5 and 307.3 ps on the frozen partition: [0] and [2] are 23.5 and 37.4 ps short of the target, but the top meets on them (below) | eco-fixup, 03fa5ab |
| routing, DRC, LVS of the ECO | clean | 0 router violations; routing, DRC and LVS pass | eco-clocks sign-off run, 0fa639a |
| clocks of the ECO partition | port-register skew at most 41.65 ps; clock slew at most 60 ps at TT | port skew 39.3 ps at SS (0 of 238 port registers over; was 45.2 ps before the clock stage); clock slew 58.2 ps at TT (was 69.1 ps) | eco-clocks sign-off run, 0fa639a |
| clock of the module's registers | latency as the frozen registers' | 206.3 to 260.2 ps at SS; all registers 206.3 to 285.5 ps, mean 251.5 ps | eco-clocks (final stage), 0fa639a |
| frozen table, equivalence, goals | held | frozen 7 of 7 (ports, pins, pin order, outline, placement, clock tree), equivalence 6 of 6, goals 5 of 5 (3,519 cells added, 0 moved, 0 removed, 9 resized) | eco-clocks sign-off run, 0fa639a |
| IR drop, power of the ECO partition | 0.5% per rail; 2.5 mW per SRAM (estimate) | 0.38% (VSS), 0.24% (VDD), estimates; 38.78 mW at the workload, 20.05 mW in the SRAMs, estimates | eco-clocks sign-off run, 0fa639a |
| scan chains of the ECO | every chain shifts | 4 partition chains of 1,230 or 1,231 flops shift 1,231 bits (`make check-scan-part-eco`); 20 top chains shift 1,231 bits each (`make check-scan-eco`) | eco-clocks, 0fa639a |
| SLVT share of the ECO | at most 35% | 0 of 34,847 cells (partition), 0 of 16,555 (top) | eco-clocks (`make check-slvt-eco`), 0fa639a |
| unknown outputs after reset | no control output unknown after reset, four-state simulation (Icarus) | none in 464 samples (327 core, 137 fabric) at gate level on the routed netlists of the ECO top and partition, with the match entries at reset and HRDATA not sampled; 2,815 unknown with the reset never applied, so the check fails on that damaged input | x-eco (`make check-x-eco`, `make test-checks-eco`), a457384 |
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | eco-clocks sign-off run, 0fa639a |
| top reassembled over the ECO partition | outline, pins, placement and wires of the frozen top kept | frozen table 24 of 24 (netlist, clock tree, placement, pins, pin order, outline, M1 to M5 wires) | eco-clocks sign-off run of the top, 0fa639a |
| flat timing of the ECO | no violation at SS and FF in both modes | no violation: func setup +12.1 ps (SS), hold +8.8 ps (FF); shift setup +344.8 ps, hold +8.8 ps | eco-clocks (`make check-flat-eco`), 0fa639a |
| insertion delay of the ECO | at most 595 ps to any flop or SRAM clock pin | 134.4 to 424.6 ps at SS over 22,066 clock pins | eco-clocks (`make check-insertion-eco`), 0fa639a |
| top of the ECO: slack, clocks, electrical, IR | setup at SS, hold at FF; skew and clock slew bars; 2.5% per rail | setup +18.0 ps, hold +16.0 ps; port skew 31.7 ps, clock slew 36.6 ps at TT; electrical 13 of 13 items; IR 2.18% (VSS), 1.47% (VDD), estimates | eco-clocks sign-off run of the top, 0fa639a |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed | eco-clocks sign-off run of the top, 0fa639a |
| hand-off views | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of both levels, frozen and ECO, from a clean checkout | built from a clean checkout: `make handoff` filled its four folders with nine views each; netlists, LEF, SDC and Liberty equal the signed ones byte for byte, GDS and SPEF differ only in time stamps | release-build (`make signoff` in a fresh clone), c4cf57f and ee496dc |
| release 1.0 | `signoff run --release` at each level | made: SIGNOFF PASS with `--release` at the partition (30 checks passed, record among them) and at the top (32 checks passed); again from the clean checkout, SIGNOFF PASS at the partition (29 passed) and at the top (31 passed), the lock not applicable there | eco-clocks release runs (`make release`), 0fa639a; release-build, ee496dc |

### Speed grade 1.333 GHz, release 1.1 (`sfb_part_g1333`, `sfb_top_g1333`)

The grade's first build is drawn in `runs/sfb_part_g1333_final.png` and `runs/sfb_top_g1333_die.png`. Figures of the grade's first build (run grade-first in `runs/g1333.rst`), whose partition scan budget (450 ps) and timing ECO were changed afterwards; the clean-checkout build of the present flow had not finished. Figures resting on the SRAM's typical-only view are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS, with `--record` | SIGNOFF PASS, 28 checks passed | grade-first, 0e0ffa6 |
| sign-off, partition, clean checkout | SIGNOFF PASS | not met: SIGNOFF FAIL, 27 passed; routing and DRC fail on 1 V4 cut-spacing violation on `clknet_0__27621_`; slack, clocks, LVS, equivalence, IR, mutants and record (16 of 16 against the first build) pass | grade-build, 70e9839 |
| sign-off, top | SIGNOFF PASS, with `--record` | not met: SIGNOFF FAIL, 28 passed; slack -2.1 ps (`u_part3/scan_out[1]` to `scan_out[13]`), port skew 37.8 ps against 37.5 ps; with the changed timing ECO on the same routed top, `--only clocks,slack` passed (not a full run) | grade-first, 0e0ffa6; ECO of 2609c32 |
| core clock, partition | 750 ps, setup at SS, hold at FF | setup +21.7 ps, hold +7.0 ps; shift setup +6,726.6 ps | grade-first, 0e0ffa6 |
| core clock, top | 750 ps, setup at SS, hold at FF | setup -2.1 ps (views), hold +13.6 ps; after the changed ECO +10.4 ps at the final stage | grade-first, 0e0ffa6; 2609c32 |
| flat timing | no violation at SS and FF in both modes | func setup +0.4 ps (SS), hold +7.0 ps (FF); shift setup +279.5 ps, hold +7.0 ps | grade-first (the check's commands on the first build), 0e0ffa6 |
| insertion delay | at most 595 ps to every flop and SRAM clock pin | 142.4 to 453.1 ps over 21,962 clock pins | grade-first, 0e0ffa6 |
| SLVT share | at most 35% of cells | partition 411 of 33,761 (1.2%), top 198 of 16,746 (1.2%) | grade-first (top with the changed ECO), 0e0ffa6 |
| footprint | release 1.0's outline, pins, SRAM placement; die and bumps | 101.088 x 125.280 um (12,664 um2), pins and SRAMs placed by release 1.0's script; top die 56,239 um2 | grade-first, 0e0ffa6 |
| utilization (design review, G1) | 54 to 58% at floorplan, 54 to 61% placed | 55.9% at placement, 58.5% routed | grade-first, 1f68289 and 0e0ffa6 |
| clocks, partition | port-register skew at most 37.5 ps; clock slew at most 60 ps | 20.1 ps; 46.9 ps at TT; mean latency 258.6 ps at SS, one tree | grade-first, 0e0ffa6 |
| static IR drop | 0.5% in the partition, 2.5% at the top | 0.28% and 2.36%, estimates | grade-first, 0e0ffa6 |
| power | 2.78 mW per SRAM (estimate) | partition 41.93 mW, top 176.6 mW at the workload, estimates | grade-first, 0e0ffa6 |
| scan chains | every chain shifts at both levels | 4 partition chains of 1,224 bits shift on the final database | grade-first, 0e0ffa6 |
| unknown outputs after reset | none | none in 460 samples on the synthesized netlists, gate level | `make check-x-g1333`, f9c5e18 |
| bench, coverage | every run passes at 750 ps; 90% | 15 of 15 and 16 of 16; partition 100% and 100%, top 98.8% and 98.8% | grade-first sign-off runs, 0e0ffa6 |
| mutants | 85%, 70% in control | partition 29 of 30, 20 of 20 in control (19 of 20 by the design's bench alone); top 29 of 30, 18 of 20 in control; survivors listed in `runs/g1333.rst` | grade-first sign-off runs, 0e0ffa6 |
| throughput, latency | at least 5.33 events/ns, 12 cycles | 5.333 events/ns, 12 cycles | bench `test=workload` at `+period_ns=0.750` |
| hand-off views, release 1.1 | views of both levels; `signoff run --release` at both | not built; not run | |

## Building

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at the top, bench and coverage at the partition, bench and coverage of the ECO's patched copy, the partition through global placement with its flow checks, both levels' constraint checks, and the floorplan and scan target checks |
| `make signoff` | both levels from the sources to GDS, `signoff run` at each level, the project's own checks on the signed layouts, the same for the ECO, the hand-off views and the release bars; the frozen design's sign-off and checks run beside the ECO partition's layout stages; about 5 to 6 hours on 15 cores at L = 4 (4 h 53 min in run release-build, 6 h 1 min in a later build from a fresh clone of commit 2f7e653) |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of both levels, for the frozen design and the ECO, in `build/handoff/` |
| `make eco-src`, `make eco-part`, `make final-part-eco`, `make signoff-part-eco`, `make final-top-eco`, `make signoff-top-eco` | the patched copy of the sources, the layout ECO of the signed partition, and the top reassembled over it, with their sign-off runs |
| `make pictures`, `make pictures-eco` | layout pictures from the GDS files in `build/pictures/`: the assembled die and the partition, and the ECO's partition and reassembled top |
| `make final-part`, `make views-part`, `make signoff-part` | the partition to GDS, its views for the top, and its sign-off run |
| `make final-top`, `make views-top`, `make signoff-top` | the top to GDS, its views, and its sign-off run |
| `make check-flat`, `check-insertion`, `check-scan`, `check-x`, `check-slvt`, `check-floorplan` | the project's own checks of what `signoff` does not measure; `check-x` simulates the frozen RTL |
| `make check-x-eco`, `make test-checks-eco` | the four-state check after reset at gate level on the routed netlists of the ECO top and partition, the released design, and the same run with the reset never applied, which must fail |
| `make g1333` | the 1.333 GHz grade from the patched sources: both levels to GDS at 750 ps, `signoff run` at each level, the grade's checks (`make checks-g1333`) and their damaged inputs, and the hand-off views (`make handoff-g1333`); `make release-g1333` runs the release bars at both grade levels |
| `make budget-g1333` | release 1.0's routed partition timed at 750 ps, with threshold swaps in the session only (run budget-750) |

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
