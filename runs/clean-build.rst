Clean build
===========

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
