Clean builds
============

Run clean-build: the frozen steps
---------------------------------

``make signoff`` was run in a fresh clone of commit af72227 with an empty
build folder, on seven cores (the partition's stages at eight threads, the
top's at four and seven), beside the ECO's layout runs on the other eight. It
built both levels of the frozen design from the sources, ran ``signoff run``
at each level and the project's own checks, and was stopped when it reached
the ECO's first step, since the ECO partition is not signed off. The frozen
steps took 3 h 16 min, from 19:27 to 22:43.

.. code-block:: text

   SIGNOFF PASS sfb_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sfb_top: 30 passed; not applicable: lock, frozen, antenna, faults
   floorplan: sfb_part meets its targets at place
   floorplan: sfb_top meets its targets at place
   scan_shift: 4 chains of sfb_part shift 1070 bits each
   scan_shift: 20 chains of sfb_top shift 1070 bits each
   x_after_reset: no control output unknown in 464 samples
   slvt: 0 of 31328 cells (0.0%), 0.0% of their area, in build/sfb_part/final.odb
   slvt: 0 of 16555 cells (0.0%), 0.0% of their area, in build/sfb_top/final.odb
   insertion: 19494 clock pins from 134.4 to 421.1 ps, latest at u_part3/g_level[3].g_set[1].u_pipe.h2_data[24]_reg/CLK
   flat: sfb_top func slow: setup wns 17.5 ps tns 0.0 ps, hold wns 37.4 ps tns 0.0 ps
   flat: sfb_top func fast: setup wns 266.1 ps tns 0.0 ps, hold wns 11.2 ps tns 0.0 ps
   flat: sfb_top shift slow: setup wns 344.8 ps tns 0.0 ps, hold wns 37.4 ps tns 0.0 ps
   flat: sfb_top shift fast: setup wns 558.9 ps tns 0.0 ps, hold wns 11.2 ps tns 0.0 ps

Each project check then failed as expected on its damaged input
(``make test-checks``: the turned SRAM, the skipped scan flop, the long top
chain, the reset never applied, the SLVT-heavy netlist, the loaded clock and
the uncertain clock).

Both sign-off runs compared their figures with ``runs/signoff.csv``: the
record check passed 16 of 16 items at the partition and 17 of 17 at the top,
so the clean build's figures lie within 2% of the recorded ones. The DEF and
the netlist of each level are byte for byte those of the signed layouts in the
working build folder (same MD5 sums), so the flow repeats exactly at its
pinned thread counts. The GDS files differ only in the time stamps that the
writers put in them; their content was not compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - sfb_part
     - sfb_top
   * - setup WNS, SS
     - +20.9 ps
     - +13.5 ps
   * - hold WNS, FF
     - +11.2 ps
     - +16.0 ps
   * - die area
     - 12,664 um2
     - 56,239 um2
   * - power at the workload (estimate)
     - 36.55 mW
     - 154.0 mW

Not run in this build: the ECO's steps, ``make handoff`` and ``make release``,
which wait for a signed ECO partition.


Run release-build: both levels, the ECO, the hand-off and the release
---------------------------------------------------------------------

``make signoff`` was run in a fresh clone of commit c4cf57f, with an empty
build folder and an empty home folder (``env -i`` with only ``PATH`` and
``FLOW_HOME``), on the machine's 15 cores. That commit's ``make signoff``
builds the frozen partition first and then runs two lanes side by side: the
frozen lane (sign-off of both frozen levels with seven jobs, the top's stages
at four threads, the project's checks and their damaged inputs) and the ECO
lane (the ECO partition's stages at eight threads, then its sign-off run).
The ECO's top, its checks, the hand-off and the release follow.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - frozen partition to GDS and views
     - 13:16
     - 13:47
   * - frozen lane: sign-off of both levels, checks, damaged inputs
     - 13:47
     - 15:25
   * - ECO lane: patched copy, layout, reroute, fix-up, clock and final
       stages, views
     - 13:47
     - 16:34
   * - ECO lane: the ECO partition's sign-off run
     - 16:36
     - 16:47
   * - the top over the ECO partition and its sign-off run
     - 16:48
     - 17:09
   * - the ECO's checks, then ``make handoff``
     - 17:09
     - 17:34
   * - ``make release``
     - 17:34
     - 18:09

Every layout equals the signed one byte for byte: the frozen partition's
``final.def``, ``final.v`` and Liberty views; the ECO's ``eco.odb``,
``eco_rerouted.odb``, ``eco_fixed.odb``, ``eco_clocked.odb``, ``final.def``
and ``final.v``; and in the four hand-off folders every netlist, LEF, SDC
and Liberty view. The SPEF files differ only in their date lines. The GDS
files differ in the writers' time stamps; read back with KLayout, the
cells, shapes and placements of each of the four hash the same as those of
the signed GDS.

The frozen lane:

.. code-block:: text

   SIGNOFF PASS sfb_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
         (record 16 of 16; setup +20.9 ps at SS, hold +11.2 ps at FF)
   SIGNOFF PASS sfb_top: 30 passed; not applicable: lock, frozen, antenna, faults
         (record 17 of 17)
   floorplan: sfb_part meets its targets at place
   floorplan: sfb_top meets its targets at place
   scan_shift: 4 chains of sfb_part shift 1070 bits each
   scan_shift: 20 chains of sfb_top shift 1070 bits each
   x_after_reset: no control output unknown in 464 samples
   slvt: 0 of 31328 cells (0.0%), 0.0% of their area, in build/sfb_part/final.odb
   slvt: 0 of 16555 cells (0.0%), 0.0% of their area, in build/sfb_top/final.odb
   insertion: 19494 clock pins from 134.4 to 421.1 ps
   flat: sfb_top func slow: setup wns 17.5 ps tns 0.0 ps, hold wns 37.4 ps tns 0.0 ps
   flat: sfb_top func fast: setup wns 266.1 ps tns 0.0 ps, hold wns 11.2 ps tns 0.0 ps
   flat: sfb_top shift slow: setup wns 344.8 ps tns 0.0 ps, hold wns 37.4 ps tns 0.0 ps
   flat: sfb_top shift fast: setup wns 558.9 ps tns 0.0 ps, hold wns 11.2 ps tns 0.0 ps

and each of the seven damaged inputs of ``make test-checks`` failed as
expected. The frozen partition's sign-off run lists mutant 98
(``sfb_part_control.sv:112``, ``swap_pending & !swap`` stuck at 0) as caught
by ``sfb_part_tb.test=rehash_clear``.

The ECO partition's sign-off run ended SIGNOFF FAIL, 25 passed, with size,
equiv and gatesim in error and the record check failing on one figure
(``synth_cells``), all for one cause: ``build/sfb_part_eco/synth.v``, the
patched partition's synthesis that the configuration reads as
``files.synth``, was no prerequisite of ``signoff-part-eco``. No layout stage
reads it, so from an empty build folder nothing had built it; in the working
build folder it had stood since the ECO's first runs. Its other checks
passed with the signed figures (setup +12.1 ps at SS, hold +8.8 ps at FF,
clocks 10 of 10, frozen 7 of 7, goals 5 of 5, DRC, LVS, routing, IR, power).
The top's sign-off run then ended SIGNOFF FAIL on levels alone (the
partition's report said FAIL), 30 passed, record 17 of 17 (setup +18.0 ps,
hold +16.0 ps). Commit ee496dc names the synthesis as a prerequisite of
``signoff-part-eco`` and of ``release``; it was pulled into the same clone at
17:09, between the top's sign-off run and the ECO's checks, and every later
step ran from it. It also carries the bench's ``deep_standing`` test, so the
release runs below ran that test too.

The ECO's checks and the hand-off:

.. code-block:: text

   scan_shift: 4 chains of sfb_part shift 1231 bits each
   scan_shift: 20 chains of sfb_top shift 1231 bits each
   slvt: 0 of 34847 cells (0.0%), 0.0% of their area, in build/sfb_part_eco/final.odb
   slvt: 0 of 16555 cells (0.0%), 0.0% of their area, in build/sfb_top_eco/final.odb
   insertion: 22066 clock pins from 134.4 to 424.6 ps
   flat: sfb_top func slow: setup wns 12.1 ps tns 0.0 ps, hold wns 37.4 ps tns 0.0 ps
   flat: sfb_top func fast: setup wns 264.1 ps tns 0.0 ps, hold wns 8.8 ps tns 0.0 ps
   flat: sfb_top shift slow: setup wns 344.8 ps tns 0.0 ps, hold wns 37.4 ps tns 0.0 ps
   flat: sfb_top shift fast: setup wns 558.9 ps tns 0.0 ps, hold wns 8.8 ps tns 0.0 ps
   build/handoff/sfb_part: final.gds final.spef final.v sfb_part.lef sfb_part.sdc sfb_part.v sfb_part_fast.lib sfb_part_slow.lib sfb_part_typical.lib
   build/handoff/sfb_part_eco: (the same nine views)
   build/handoff/sfb_top: final.gds final.spef final.v sfb_top.lef sfb_top.sdc sfb_top.v sfb_top_fast.lib sfb_top_slow.lib sfb_top_typical.lib
   build/handoff/sfb_top_eco: (the same nine views)

``make release`` (commit ee496dc) built the patched partition's synthesis
first, then ran ``signoff run --release -j 8`` at each level:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
         note: survivor 99 (control): sfb_part_control.sv:112: 'swap_pending & !swap' stuck at 0
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sfb_part_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed
         note: survivor 29 (all): sfb_hash.sv:42: '^(signature & key[i +: 64])' inverted
         note: survivor 103 (control): sfb_match.sv:57: '!access_write' stuck at 1, read_strobe
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sfb_top_eco: 31 passed; not applicable: lock, antenna, faults

The clone lay in ``/var/cache``, outside the project's folder, so no run in it
found the locked limits to compare (lock not applicable); the runs in the
working tree compare them and passed the lock check (eco-clocks release runs).
The top's figures are those of the signed runs: setup +18.0 ps at SS, hold
+16.0 ps at FF, power 162.92 mW. The ``make signoff`` of commit c4cf57f ended
with ``signoff: failed: signoff-part-eco signoff-top-eco``, the two runs
described above.

After the release, the two sign-off runs that had failed were run again in
the same clone at commit ee496dc. ``make signoff-part-eco ECO_SIGNOFF_JOBS=7``
(18:10 to 18:23):

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS sfb_part_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make signoff-top-eco`` was first started beside it, 40 s later. That was a
mistake of order: the partition's run empties its folder when it starts, so
the top's run found no partition report to read. It ended SIGNOFF FAIL with
levels ("no run of its own has judged this GDS") and the record check
(power 7.80 mW against 162.92, the partitions counted without their own
power) failing, 29 passed. It was then run again alone from 18:34:
18:34 to 18:58:

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS sfb_top_eco: 31 passed; not applicable: lock, antenna, faults



Run x-eco: the released design at gate level after reset
--------------------------------------------------------

Until commit 0d08605 the four-state check after reset (``make check-x``)
simulated only the frozen RTL: ``checks/x_after_reset.py`` without
``--netlist`` reads the files of ``design.json``, which hold no
``sfb_match``, and ``make signoff`` ran it in the frozen lane alone. The
released partition adds the match logic (643 flops in the layout ECO), some
of whose registers have no reset (``p1_signature``, ``access_write``,
``access_addr`` and ``access_data`` of the patched ``sfb_match``). Commit
0d08605 adds ``make check-x-eco``, the same script on the ECO top's routed
netlist with the ECO partition's, simulated by Icarus with the kit's cell
models, and ``make test-checks-eco``, the same run with the reset never
applied, which must fail. Both are steps of the ECO lane of
``make signoff``.

The check's bench (``checks/x_after_reset_tb.sv``) holds both resets low for
20 ns and releases them together. It then samples ``vd_valid``, ``vd_ready``,
``vd_mark`` and ``vd_drop`` on every falling edge of ``clk``, and HREADYOUT
and HRESP on every falling edge of ``hclk``, while it waits for ``vd_ready``,
sends 16 cycles of events on all four groups, writes CONTROL and reads two
registers. The match entries stay at their reset state (MATCH_ENABLE zero),
so a pass shows that the match logic's unreset registers reach no sampled
output through the disabled compare; the run loads no match entry, and
HRDATA is not sampled.

The same script was first run at gate level on the synthesized netlists, the
frozen top's ``build/sfb_top/synth.v`` (synthesized before the partition's
views existed) with the patched partition's ``build/sfb_part_eco/synth.v``,
at commit 0d08605 (1 min 9 s):

.. code-block:: text

   x_after_reset: gate level, build/sfb_top/synth.v build/sfb_part_eco/synth.v at clk 0.833 ns, hclk 2.0 ns
   x_after_reset: 327 core and 137 fabric samples after release, 0 unknown, 64 verdicts, vd_ready 1
   x_after_reset: no control output unknown in 464 samples

and with ``tests/cases/x_reset_never_applied.args``:

.. code-block:: text

   x_after_reset: 1987 core and 828 fabric samples after release, 2815 unknown, 0 verdicts, vd_ready x
   x_after_reset: 2815 samples of control outputs are unknown after reset

These are not the released netlists. For the routed ones, the four layouts
were built again on a new machine, in the working tree with an empty build
folder and the flow files of commit c87febe (unchanged since): ``make
final-part views-part`` from 15:17 to 16:11, then ``make final-top`` at four
threads (16:11 to 18:40) beside ``make final-part-eco views-part-eco`` at
eight. The ECO partition's stages ran far slower than in run release-build,
where the whole ECO lane took 2 h 47 min: its layout stage took from 16:11
to 17:44 and its reroute stage, with three detailed routes, to 20:36. Work
stopped in the fix-up stage and went on from the saved databases, at commit
a457384, with ``make final-part-eco views-part-eco final-top-eco``: fix-up
from 21:12 to 22:09 (its detailed route ended with 0 violations), the clock
stage to 23:03 (0 violations), the final stage, GDS and the three timing
views to 23:08, and the top over the ECO partition with its GDS to 23:10.
The final stage's report gives setup +12.1 ps at SS, the figure of the
signed sign-off run. The rebuilt layouts count the cells of the signed ones
(``checks/slvt_share.tcl``, ``make check-slvt-eco`` for the last two):

.. code-block:: text

   slvt: 0 of 31328 cells (0.0%), 0.0% of their area, in build/sfb_part/final.odb
   slvt: 0 of 16555 cells (0.0%), 0.0% of their area, in build/sfb_top/final.odb
   slvt: 0 of 34847 cells (0.0%), 0.0% of their area, in build/sfb_part_eco/final.odb
   slvt: 0 of 16555 cells (0.0%), 0.0% of their area, in build/sfb_top_eco/final.odb

``make check-x-eco`` on the routed netlists of both ECO levels, the released
design (23:33, 1 min 23 s):

.. code-block:: text

   x_after_reset: gate level, build/sfb_top_eco/final.v build/sfb_part_eco/final.v at clk 0.833 ns, hclk 2.0 ns
   x_after_reset: 327 core and 137 fabric samples after release, 0 unknown, 64 verdicts, vd_ready 1
   x_after_reset: no control output unknown in 464 samples

and ``make test-checks-eco``, the same with the reset never applied:

.. code-block:: text

   x_reset_never_applied_eco: failed as expected, x_after_reset: 2815 samples of control outputs are unknown after reset

So no control output of the released design is unknown after reset in this
run, at gate level. What it does not show: the match entries stay at reset,
so no enabled compare of a loaded entry runs, and HRDATA is not sampled.
The frozen lane's ``make check-x`` remains a simulation of the frozen RTL.

``make check-flat-eco`` and ``check-insertion-eco`` were not run on the
rebuilt layouts: they read the sign-off runs' folders
(``build/signoff/sfb_top_eco``), and no sign-off run was made on this
machine; run alone, each stops with an error on the missing
``build/signoff/sfb_top_eco/layout/final.v``. A first attempt ran both at
once (``make -j2``): there the insertion check stopped earlier, on a Liberty
file of ``build/checks/liberty`` that it read while the flat check was
writing it, since every run of either check writes that copy. ``make
signoff`` runs the two one after the other, so its results are not touched,
but the two checks must not run side by side.
