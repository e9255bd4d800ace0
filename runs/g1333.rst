Speed grade 1.333 GHz
=====================

Run budget-750: release 1.0's partition at 750 ps
-------------------------------------------------

Release 1.0's partition was timed against the grade's constraints
(``flow/sfb_part_g1333/func.sdc``, 750 ps) to size the work that the grade
needs. The partition was a rebuild of release 1.0 from synthesis through the
final stage, made in a worktree at commit 5081878 with its build folder in
/var/cache/sfb_r10. Release 1.0's flow files there are unchanged since commit
0fa639a, and the rebuild's final stage gave the slack of run *full-size*
(+20.9 ps of setup at SS, +11.2 ps of hold at FF).

The run was ``make budget-g1333`` with
``BUDGET_BUILD=/var/cache/sfb_r10/sfb_part``, in the working checkout at
commit f9c5e18 with ``flow/g1333/budget.tcl`` and its target as committed with
this record. The script reads the final database and extraction at SS and FF
with the SLVT cells beside release 1.0's RVT and LVT, at two threads, and took
7 min. It groups the failing endpoints at SS by their registers: ``rmw`` the
P6 registers of the read-modify-write loop, ``hash`` the hash, ``gather`` the
P7 registers of the minimum gather, ``bucket`` the token bucket and the paths
that start in it, ``cfg_read`` the register block, ``pipe`` the other bin
pipeline registers and ``other`` the rest, here two clock gate enables from
the register block and control.

It then swaps, in the session only, every RVT cell with a negative slack at
its output to its LVT twin, in rounds until none is left, and then every such
LVT cell to its SLVT twin. Clock gates and clock tree cells are left as they
are. A swapped cell counts to the group of the worst path at SS through its
output at the start of its round, and to ``none`` when that path does not
fail. The RVT step left the read-modify-write loop 41.3 ps short and the
bucket 24.4 ps, and the SLVT step closed both.

.. code-block:: text

   budget: /var/cache/sfb_r10/sfb_part/final.odb against flow/sfb_part_g1333/func.sdc, clk period 750 ps
   budget: 31328 logic cells
   budget: as built: setup wns -62.1 ps, tns -13195.3 ps, 505 failing endpoints (hash 64 at -62.1 ps, rmw 380 at -61.5 ps, bucket 15 at -40.9 ps, gather 30 at -39.8 ps, other 2 at -25.8 ps, cfg_read 2 at -18.4 ps, pipe 12 at -10.7 ps)
   budget: as built: hold at FF +11.2 ps, g_level[0].g_set[0].u_pipe.h3_data[1]_reg/QN -> g_level[0].g_set[0].u_pipe.p5_high_select_to_p[2]_reg/SI
   budget: hash: 64 failing, worst -62.1 ps over 10 cells, u_hash.signature[30]_reg/QN -> u_hash.g_set[1].g_level[0].bin_index[3]_reg/D
   budget: hash worst path: 739.0 ps from the launching clock pin, cells L 73.0 ps, R 666.1 ps
   budget: rmw: 380 failing, worst -61.5 ps over 14 cells, g_level[1].g_set[1].u_pipe.p5_high_select_to_qf[0]_reg/QN -> g_level[1].g_set[1].u_pipe.p6_data[47]_reg/D
   budget: rmw worst path: 738.1 ps from the launching clock pin, cells L 360.8 ps, R 377.3 ps
   budget: bucket: 15 failing, worst -40.9 ps over 22 cells, u_bucket.tokens[0]_reg/QN -> u_bucket.tokens[6]_reg/D
   budget: gather: 30 failing, worst -39.8 ps over 19 cells, u_decide.stage_generation[6]_reg/QN -> u_decide.p7_row0[0]_reg/D
   budget: other: 2 failing, worst -25.8 ps over 14 cells, u_control.tick_count[0]_reg/QN -> _48497_/ENA
   budget: cfg_read: 2 failing, worst -18.4 ps over 9 cells, u_regs.access_addr[7]_reg/QN -> u_regs.cfg_rdata[4]_reg/D
   budget: pipe: 12 failing, worst -10.7 ps over 7 cells, g_level[3].g_set[0].u_pipe.p4_tag_reg/QN -> g_level[0].g_set[0].u_pipe.p5_high_select_to_other[3]_reg/D
   budget: sram read: worst +159.2 ps, g_level[3].g_set[0].u_pipe.u_ram.u_macro/rdata_out[63] -> g_level[3].g_set[0].u_pipe.p5_data[34]_reg/D
   budget: inputs events: worst +275.1 ps, ev_signature[63] -> u_hash.signature[63]_reg/D
   budget: inputs cfg_in: worst +229.3 ps, cfg_addr[7] -> u_regs.access_addr[7]_reg/D
   budget: inputs scan_in: worst +63.6 ps, scan_in[2] -> u_hash.signature[56]_reg/SI
   budget: outputs verdicts: worst +278.1 ps, u_control.scrub_walking_reg/QN -> rehash_busy
   budget: outputs cfg_rdata: worst +257.8 ps, u_regs.cfg_rdata[2]_reg/QN -> cfg_rdata[2]
   budget: outputs scan_out: worst +25.3 ps, u_hash.g_set[0].g_level[0].key[39]_reg/QN -> scan_out[3]
   budget: R to L round 1, 4646 cells: setup wns -41.3 ps, tns -1923.6 ps, 158 failing endpoints (rmw 145 at -41.3 ps, bucket 13 at -24.6 ps)
   budget: R to L round 2, 8 cells: setup wns -41.3 ps, tns -1921.0 ps, 159 failing endpoints (rmw 146 at -41.3 ps, bucket 13 at -24.4 ps)
   budget: L to SL round 1, 947 cells: setup wns +2.0 ps, tns 0.0 ps, 0 failing endpoints
   budget: after the swaps: hold at FF +10.0 ps, g_level[3].g_set[0].u_pipe.p5_high_select_to_p[0]_reg/QN -> g_level[3].g_set[0].u_pipe.h1_data[1]_reg/SI
   budget: 947 SLVT cells of 31328 (3.0%)
   budget: group     failing   worst ps   to L  to SL
   budget: bucket         15      -40.9     57     55
   budget: cfg_read        2      -18.4     14      0
   budget: gather         30      -39.8    127      0
   budget: hash           64      -62.1   2360      0
   budget: none            0                45      2
   budget: other           2      -25.8     10      0
   budget: pipe           12      -10.7     11      0
   budget: rmw           380      -61.5   2030    890
   budget: total         505      -62.1   4654    947

.. list-table::
   :header-rows: 1

   * - Figure
     - As built
     - After the swaps
   * - setup WNS and TNS, SS
     - -62.1 ps, -13,195.3 ps
     - +2.0 ps, 0
   * - failing setup endpoints, SS
     - 505
     - 0
   * - hold WNS, FF
     - +11.2 ps
     - +10.0 ps
   * - LVT and SLVT swaps
     -
     - 4,654 and 947 (3.0% of 31,328 cells)

The worst hold path after the swaps is a scan link in a bin pipeline. The
SRAM read figure rests on the SRAM's typical-only view and is an estimate. The
45 LVT and 2 SLVT swaps counted to ``none`` had a negative slack at their
output but no failing path through it at SS.

Not checked in this run: the swaps were not written to a database, so they
were not legalized, routed or signed off, and setup at FF was not reported.
The partition has no match logic, so the match compare was not timed, and the
top was not timed at 750 ps.


Run grade-first: the grade's first partition and top
----------------------------------------------------

The grade's partition was built from the patched sources in the working build
folder through every stage, at eight threads, with the flow files of commit
1f68289 as far as placement and of commit 0e0ffa6 from the clock tree on (the
later commits changed no file that those stages read). The first synthesis
used release 1.0's script unchanged and mapped 20,892 of 29,838 cells to RVT.
Its placement missed by 76.3 ps on the read-modify-write loop, with 11.2 ns of
total negative slack, and the hash trees started at the match module's
signature register, which synthesis had merged with the hash's own. The grade's
setup then mapped synthesis to LVT alone and kept the hash's signature
register, and the same placement missed by 14.0 ps (162 ps in total).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - SLVT cells
     - Note
   * - placement, RVT and LVT synthesis
     - -76.3
     - -11,201.8
     - 0
     - ideal clocks, before timing repair
   * - placement, LVT synthesis
     - -14.0
     - -162.2
     - 0
     - ideal clocks, before timing repair
   * - clock tree and repair
     - +10.9
     - 0
     - 163
     - 2,105 hold buffers
   * - global route and repair
     - +19.6
     - 0
     - 411 (1.2%)
     - no overflow, 217 more hold buffers
   * - final, extracted
     - +21.7
     - 0
     - 411
     - hold +7.0 ps at FF; the timing ECO swapped nothing

The router ended with no violation after its passes. The sign-off run with
``--record`` ended SIGNOFF PASS, 28 checks passed, and wrote the grade
partition's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=30181 die_area_um2=12664 cell_area_um2=4778.6 power_mw=41.932 period_ns=0.75 setup_slack_ns=0.021651 hold_slack_ns=0.006959
   SIGNOFF PASS sfb_part_g1333: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its clock figures were 258.6 ps of mean latency at SS, 20.1 ps of
port-register skew against 37.5 ps and 46.9 ps of clock slew, in one tree for
the whole partition. The drop was 0.28% and the power 41.93 mW at the workload,
both estimates. The design's own bench caught 29 of 30 mutants: survivor 23,
bit 5 of level 0 set 0's probability stuck at 1 in the gather's set select
(``sfb_decide.sv`` line 93), is a listed miss, since the bench is locked at
release 1.0's content in this job.

The top was then built over this partition at its own thread counts. After
its clock tree its worst paths were the north partitions' scan chains, from
-0.6 ps (``u_part1/scan_out[2]`` to ``scan_out[6]``) to +8.1 ps. The top's
wire from ``scan_in[6]`` to ``u_part1/scan_in[2]`` took 271.5 ps, and from
``u_part1/scan_out[2]`` to ``scan_out[6]`` 265.4 ps, against the 225 ps that
the partition's scan budget of 450 ps assumed. Commit 05142dc budgets the scan
pins at 500 ps from these figures (design review, G3), so the clean build of
the grade runs with the changed budget.


Release 1.0 after the grade's commits
-------------------------------------

Release 1.0's frozen partition and top were rebuilt from synthesis to their
views in a worktree at commit 5081878, with a build folder of their own
(/var/cache/sfb_r10). The worktree was then moved to commit 0e0ffa6, which
holds the grade's flow, constraints, configurations, checks and plan, and
``make final-part views-part final-top views-top`` was run again. It printed
nothing: no stamp changed and no stage ran, and the frozen ``final.def`` of
both levels and the partition's slow view kept their MD5 sums. The grade's
rules are included from ``flow/ci.mk``, and none of the grade's files lies
under a folder or in a file that release 1.0's stamps hash, the Makefile
among them. The ECO's stages were not built in that worktree, so the same
was not shown for them, but their stamps hash the same release 1.0 files.

In the same worktree at commit 0e0ffa6, ``make check-scan`` shifted release
1.0's chains on the final databases for the first time:

.. code-block:: text

   scan_shift: 4 chains of sfb_part shift 1070 bits each
   scan_shift: 20 chains of sfb_top shift 1070 bits each


Run grade-first: the top, its sign-off and the checks
-----------------------------------------------------

The first top was built over the first partition (scan pins at 450 ps) with
the flow files of commit 0e0ffa6, at release 1.0's pinned thread counts. Its
timing ECO swapped 80 cells, and the final stage gave +0.4 ps of setup at SS
and +13.6 ps of hold at FF. Its sign-off run ended SIGNOFF FAIL with 28 checks
passed. IR drop was 2.36% against the top's 2.5% share and power 176.6 mW at
the workload, both estimates, and DRC, LVS, routing and the bench passed.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail output_setup/func/SS: -0.002117 ns (at least 0), u_part3/scan_out[1] to scan_out[13]; 1 of 71 endpoints miss
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.037813 ns (at most 0.0375), u_spine.g_group[2].u_group.part_ev_signature[3]_reg/CLK at 0.3358, mean 0.3736; 1 of 295 port registers over
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL sfb_top_g1333 (not signed off): 28 passed; failed: slack, clocks, record

Two faults of the timing ECO showed in its log. Its second round had found no
endpoint under its 10 ps margin, though ten lay between +0.26 and +9.3 ps:
after ``swapMaster``, ``find_timing_paths -slack_max`` returned nothing while
the same search sorted by slack listed them (commit 5324d96 filters sorted
paths). And it chose its swaps on the routed database before the top's
clean-up stage reroutes 730 nets, while the final stage applies them after.
The ECO now works on the cleaned-up routing and first swaps the leaf clock
buffers of port registers that lie more than the bar less 4 ps from the mean
of all ``clk`` registers (commit 2609c32). A first version measured the port
registers against their own mean, and moved the early register but made five
late ones fail (38.2 ps, ``u_spine.event_signature[255]``), because the bar
counts from the mean of all registers. On this top's routed database the
committed version swapped 22 leaf buffers and 198 cells for setup, and
sign-off's slack and clocks checks then passed on it:

.. code-block:: text

   eco: skew round 1, 793 port registers within 80.2 ps of the mean 373.6 ps (bar 37.5), 21 leaf buffers swapped
   eco: skew round 2, 793 port registers within 74.8 ps of the mean 374.2 ps (bar 37.5), 1 leaf buffers swapped
   eco: round 1, 29 endpoints under 10 ps, 198 cells swapped, 198 SLVT
   final.rpt: wns 10.4 ps, tns 0.0 ps
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PARTIAL sfb_top_g1333 (not signed off): 2 passed

The ECO's own set of port registers is wider than sign-off's (it counts the
registers on paths to and from partition pins, 793 against 295), so it swaps
more leaf buffers than the bar needs. No full sign-off run followed these
changes.

The grade's checks were run by their commands on this first build: flat
timing over the signed runs of both levels, the insertion delay, the SLVT
share of both final databases and the scan shift of the partition.

.. code-block:: text

   flat: sfb_top func slow: setup wns 0.4 ps tns 0.0 ps, hold wns 26.5 ps tns 0.0 ps, output setup 32.8 ps (vd_ready), input hold 67.0 ps (ahb_hready)
   flat: sfb_top func fast: setup wns 190.6 ps tns 0.0 ps, hold wns 7.0 ps tns 0.0 ps, output setup 190.6 ps (vd_ready), input hold 26.7 ps (ahb_haddr[7])
   flat: sfb_top shift slow: setup wns 279.5 ps tns 0.0 ps, hold wns 26.5 ps tns 0.0 ps, output setup 6612.8 ps (vd_ready), input hold 67.0 ps (ahb_hready)
   flat: sfb_top shift fast: setup wns 465.1 ps tns 0.0 ps, hold wns 7.0 ps tns 0.0 ps, output setup 6770.6 ps (vd_ready), input hold 26.7 ps (ahb_haddr[7])
   insertion: 21962 clock pins from 142.4 to 453.1 ps, latest at u_part2/u_match.signature[123]_reg/CLK
   slvt: 411 of 33761 cells (1.2%), 1.7% of their area, in build/sfb_part_g1333/final.odb
   slvt: 198 of 16746 cells (1.2%), 1.4% of their area, in build/sfb_top_g1333/final.odb
   scan_shift: 4 chains of sfb_part shift 1224 bits each

The flat and insertion figures are those of the signed runs, before the
ECO's changes at the top. The SLVT count of the top is that of its database
after the changed ECO.

The layout pictures of this build, drawn from its GDS files by ``make
pictures-g1333``, are ``runs/sfb_part_g1333_final.png`` and
``runs/sfb_top_g1333_die.png`` (the top's from its first final stage, before
the ECO's changes).

Mutants of the grade's sign-off runs, each a listed miss, since the bench is
locked at release 1.0's content in this job: at the partition, survivor 23,
bit 5 of level 0 set 0's probability stuck at 1 in the gather's set select
(``sfb_decide.sv`` line 93), and in control, by the design's bench alone, the
swap request mutant that the partition bench catches; at the top, survivors 29
(the hash relabelling, as on release 1.0's tops), 91 (bit 8 of the bucket
depth stuck at 1 in the bucket's lowering, ``sfb_bucket.sv`` line 41, not
among the survivors of release 1.0's ECO top at 833 ps) and 103 (the match read strobe, as on
release 1.0's ECO top).


Run grade-build: the grade from a clean checkout
------------------------------------------------

``make g1333`` was started in a fresh clone of commit 05142dc, with an empty
build folder and an empty home folder (``env -i`` with ``PATH`` and
``FLOW_HOME``). While its partition was in detailed routing, the clone was
advanced to commit 5324d96 and then 3a6790f, whose only flow change was
``flow/g1333/eco.tcl``, which no stage had yet read. The router then held 2
violations from its 10th pass to past its 17th at one to six minutes a pass,
so make was stopped, the clone advanced to commit 2609c32, which caps the
passes at 16, and ``make g1333`` started again; the stages before routing were
kept by their stamps. The clone was then advanced to commit 70e9839 (the top's
thread count), and the partition's sign-off run and the top's stages were set
to run side by side once the partition's views existed.

The partition's router ended its capped passes with 2 violations on one clock
net, ``clknet_0__27621_``, and its second pass, which routed that net again,
with 4 on the same net. Its final stage gave +26.5 ps of setup at SS and
+10.5 ps of hold at FF, 403 SLVT cells (1.2%), and a mean register clock
latency of 257.0 ps at SS. The partition's sign-off run, beside the top's
stages, ended SIGNOFF FAIL with 27 checks passed, failing routing and DRC on
the same spot. The record check passed 16 of 16 figures against the first
build's, and IR, gatesim and mutants passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Lef58CutSpacingTable/V4: 1 in .../routing/violations.txt: clknet_0__27621_ at 92.868 110.364 um
   FAIL  drc          3 of 4 items passed
           fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (92.87, 110.36) in sfb_part
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL sfb_part_g1333 (not signed off): 27 passed; failed: routing, drc

The violation is a V4 cut beside an M5 wire of a clock-gate leaf net, where the
first build's router had ended clean. It needs that net's wiring mended on
the routed database, as a scripted stage, or a route that ends clean. The
top's stages had started at 06:45 and had not reached routing.
