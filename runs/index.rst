Runs
====

Each row is one run of the flow, named after its record in this folder. WNS
and TNS are setup figures at the slow corner (SS, 0.63 V, 100 C) with 5%
derates, 10% on the SRAM's typical-only view and 25 ps of uncertainty, so
figures on paths through an SRAM are estimates. Hold is at the fast corner.
Placement runs use ideal clocks and estimated wire parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - trial-synthesis
     - sfb_part
     - synthesis, L = 3, 4, 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,393 (L = 3)
   * - part-place
     - sfb_part
     - detailed placement
     - +20.9
     - 0
     - not run
     - not run
     - not run
     - 4,793 (52%)
   * - top-place
     - sfb_top
     - detailed placement, partitions without timing
     - +64.0
     - 0
     - not run
     - not run
     - not run
     - 1,670 of own cells
   * - part-signoff-1
     - sfb_part
     - GDS and a full sign-off run
     - +9.3
     - 0
     - +2.8
     - 0
     - 0 (11,017 markers in rules that stock blocks break)
     - 3,208 of cells, die 9,613
   * - top-cts
     - sfb_top
     - clock tree and global route, partitions by their routed views
     - +3.7
     - 0
     - +9.9
     - 0
     - not run
     - die 44,041
   * - part-signoff-2
     - sfb_part
     - GDS and a full sign-off run, SIGNOFF OPEN
     - -2.9
     - -5.1
     - +9.8
     - 0
     - 1 router short, 0 in the deck
     - 3,268 of cells, 54.8%
   * - part-signoff-3
     - sfb_part
     - GDS and a full sign-off run, SIGNOFF FAIL on a stale pending row
     - -0.7
     - -0.9
     - +6.8
     - 0
     - 0
     - 3,340 of cells, 55.0%
   * - first-pass
     - sfb_part
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +19.5
     - 0
     - +10.4
     - 0
     - 0
     - 3,330 of cells, 54.9%
   * - first-pass
     - sfb_top
     - GDS and a full sign-off run, SIGNOFF FAIL; timing ECO and a partial run after it
     - +6.6 (-6.0 before the ECO)
     - 0
     - +12.0
     - 0
     - 0
     - 1,989 of own cells, die 44,244
   * - full-size
     - sfb_part
     - GDS and a full sign-off run with ``--record``, SIGNOFF PASS
     - +20.9
     - 0
     - +11.2
     - 0
     - 0
     - 4,342 of cells, 54.9%
   * - full-size
     - sfb_top
     - GDS, timing and layout groups of sign-off, SIGNOFF FAIL on routing and clocks
     - +1.1
     - 0
     - +17.2
     - 0
     - 23 router violations, 10 shorts
     - die 56,239
   * - closure
     - sfb_top
     - GDS and a full sign-off run with ``--record``; 28 checks pass, routing open
     - +14.0
     - 0
     - +15.8
     - 0
     - 2 spacing violations (sign-off), 11 in the router's report
     - die 56,239
   * - closure
     - sfb_part_eco
     - routed clean without the clock buffers; the clean-up stage with them failed its unrouted-net check
     - +10.5 (placement)
     - 0
     - +10.9 (placement)
     - 0
     - 0 (without the clock buffers)
     - 2,874 cells added
   * - closure (route-clean)
     - sfb_top
     - clean-up stage after routing, GDS and a full sign-off run with ``--record``, SIGNOFF PASS
     - +13.5
     - 0
     - +16.0
     - 0
     - 0
     - die 56,239
   * - closure (registered compare)
     - sfb_part_eco
     - layout and reroute stages, GDS and a sign-off run, SIGNOFF FAIL on slack, clocks and electrical
     - -57.4
     - -670.1
     - +10.2
     - 0
     - 0 (router and sign-off)
     - cell area 4,827.6
   * - closure (twins)
     - sfb_part_eco
     - layout, reroute and final stages, no sign-off run; reroute left 113 router violations
     - -105.8
     - -433.6
     - -104.0
     - 0
     - 113 (router)
     - 3,006 module cells
   * - closure (decoded address)
     - sfb_part_eco
     - layout, reroute, final and view stages, no sign-off run
     - -60.2
     - -766.5
     - +2.3
     - 0
     - 0 (router)
     - 2,825 module cells
   * - closure (read data register)
     - sfb_part_eco
     - final stage; no sign-off run
     - +29.2 (placement), -90.3 (routed, before repair), -64.1 (final)
     - -71.0 (final)
     - +14.4 (placement), +7.6 (routed), +7.5 (final)
     - 0
     - 14 (router, layout stage), 1 (router, reroute stage)
     - 3,022 module cells
   * - clean-build
     - sfb_part, sfb_top
     - ``make signoff`` from a fresh clone, frozen steps; SIGNOFF PASS at both levels
     - +20.9 (sfb_part), +13.5 (sfb_top)
     - 0
     - +11.2 (sfb_part), +16.0 (sfb_top)
     - 0
     - 0
     - 12,664 and 56,239 (die)
   * - eco-fixup (``closure.rst``)
     - sfb_part_eco, sfb_top_eco
     - fix-up stage, final stage, sign-off runs at both levels; SIGNOFF FAIL at the partition (clocks alone) and at the top (levels alone)
     - +10.9 (sfb_part_eco, extracted), +17.9 (sfb_top_eco), +11.0 (flat)
     - 0
     - +7.6 (sfb_part_eco), +16.0 (sfb_top_eco), +7.6 (flat)
     - 0
     - 0 (router and sign-off)
     - 3,519 cells added
   * - eco-clocks (``closure.rst``)
     - sfb_part_eco, sfb_top_eco
     - clock stage, final stage, sign-off runs at both levels; SIGNOFF PASS at the partition and at the top
     - +12.1 (sfb_part_eco), +18.0 (sfb_top_eco), +12.1 (flat)
     - 0
     - +8.8 (sfb_part_eco), +16.0 (sfb_top_eco), +8.8 (flat)
     - 0
     - 0 (router and sign-off)
     - 3,519 cells added
   * - release-build (``clean-build.rst``)
     - sfb_part, sfb_top, sfb_part_eco, sfb_top_eco
     - ``make signoff`` from a fresh clone, every step; SIGNOFF PASS at both frozen levels; the ECO's release runs SIGNOFF PASS with ``--release`` at both levels; the first ECO partition run failed for a missing prerequisite
     - +20.9 (sfb_part), +13.5 (sfb_top), +12.1 (sfb_part_eco), +18.0 (sfb_top_eco)
     - 0
     - +11.2, +16.0, +8.8, +16.0
     - 0
     - 0
     - layouts byte for byte the signed ones
   * - budget-750 (``g1333.rst``)
     - sfb_part
     - timing of release 1.0's final database (a rebuild) at 750 ps, threshold swaps in the session only
     - -62.1 (+2.0 after the swaps)
     - -13,195.3 (0 after the swaps)
     - +11.2 (+10.0 after the swaps)
     - not run
     - not run
     - 4,654 LVT and 947 SLVT swaps
   * - grade-first (``g1333.rst``)
     - sfb_part_g1333, sfb_top_g1333
     - partition signed off; top routed, sign-off failed on slack and port skew
     - +21.7 (partition), -2.1 (top, views; +0.4 flat)
     - 0 (partition), -2.1 (top)
     - +7.0, +13.6
     - 0
     - 0
     - 12,664 and 56,239 (die)
   * - grade-build (``g1333.rst``)
     - sfb_part_g1333, sfb_top_g1333
     - clean-checkout build; partition final, sign-off failing on routing and DRC; top before routing
     - +26.5 (partition)
     - 0
     - +10.5
     - 0
     - 1 (V4 cut spacing, one clock net)
     - 12,664 (die)
   * - x-eco (``clean-build.rst``)
     - sfb_part, sfb_top, sfb_part_eco, sfb_top_eco
     - four-state check after reset at gate level on the rebuilt routed netlists of both ECO levels: no control output unknown in 464 samples; 2,815 unknown with the reset never applied
     - +12.1 (ECO partition, final stage)
     - 0
     - not read
     - not read
     - 0 (router, ECO partition's fix-up and clock stages)
     - all four layouts with the signed cell counts
