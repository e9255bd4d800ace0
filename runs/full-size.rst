Full size
=========

The design at L = 4: eight SRAMs and eight bin pipelines in each partition, 32
SRAMs on the die, with the level keys of *Interface and behaviour* (Hash) and
three top core scan chains (RTL at commit 13ab29e). The partition was built
from synthesis to GDS and signed off in the working checkout with the flow
files as committed at commit 9670fbc; the top is recorded below as far as it
was taken.

Partition
---------

Synthesis gives 27,668 cells (27,676 before the scan swap's accounting),
4,279 of them registers. The floorplan derives the outline at 53% from that
netlist:

.. code-block:: text

   outline: cells 3680.7 um2 (4048.8 after scan), SRAMs 2247.2 um2, taps about 3565 (104.0 um2)
   outline: 6399.9 um2 at 53% gives core 98.496 x 123.120 um, die 101.088 x 125.280 um
   channel: 11.880 um between the SRAMs of one level, 1.080 um between pairs

The first placement put the SRAM pairs flush with the core's edge and
abutting, as at L = 3. A review of the changed plan pointed out that rows
ending at a keep-out were up to 2.2 um from a strap of one net, which is
where the first pass's worst drop sat. That run was stopped at global route
(+20.2 ps after the clock tree, which also answered the review's worry about
the loop registers crowding the channels), and the SRAM block was moved 0.54
um in from the core's edge with the pairs 1.08 um apart, which brings every
such row end within 1.5 um of a strap of each net. The drop fell from 0.44%
at L = 3 to 0.37%.

The first sign-off run failed on one net, an SRAM read address bit driven by
an INVx1, at 0.329 ns of slew against 0.32 ns at SS. The timing ECO stage now
also swaps the driver of every net over the slew limit to its LVT twin on the
same layout, which cleared it, and the run with ``--record`` ended SIGNOFF
PASS (28 checks passed, frozen, antenna, rebuilt, levels, faults and record
not applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - L = 3 (first-pass)
     - L = 4
   * - setup WNS, func, SS
     - +19.5 ps
     - +20.9 ps
   * - hold WNS, func, FF
     - +10.4 ps
     - +11.2 ps
   * - setup WNS, shift, SS
     - +6,720 ps
     - +6,725 ps
   * - clock latency, skew, clock-pin slew
     - 234.5 ps, 30.1 ps, 43.6 ps
     - 245.6 ps, 46.7 ps, 51.2 ps
   * - die, utilization with the SRAMs
     - 9,708 um2, 54.9%
     - 12,664 um2, 54.9%
   * - cell area, wire length, router violations
     - 3,330 um2, 151,180 um, 0
     - 4,342 um2, 196,121 um, 0
   * - power at the workload (TT), of which SRAMs
     - 27.46 mW, 15.06 mW
     - 36.55 mW, 20.05 mW (2.5 mW each, an estimate)
   * - static drop, worst rail
     - 0.44%
     - 0.37%
   * - lines, branches, mutants killed
     - 100%, 100%, 29 of 30
     - 100%, 100%, 90% (5 survivors)

The worst setup paths are the hash trees from the P1 signature and the
read-modify-write loops of level 1 set 1. Five mutants survive the bench: the
bucket's lower level bit 8 stuck at 0, the P7 row minimum bit 8 stuck at 1 in
the penalty compare, the third history register's word compare of level 2 set
0 stuck at 0, the swap-pending hold term stuck at 0, and one bit of the touch
tags' reset value. They are open items for better tests.

Top
---

The first placement at L = 4 read ``scan_out[17]`` against ``hclk`` (-920.7
ps), because the constraints still named chain 17 as the fabric chain, and
left chains 18 and 19 unconstrained. The constraints were corrected. The next
run reached global routing, which did not converge in 100 iterations. Its
overflow (361 on a ten-iteration try, 257 of it on M6) lay at the partitions'
spine edges, on nets to spine registers and repeaters that placement had put
out in the 2.16 um channel between the north and south partitions and in the
bands far from the spine:

.. code-block:: text

   net2365: wire2365/A@103.032,172.8 wire2366/Y@54.216,133.11
   net2176: u_spine.event_signature[216]_reg/D@136.89,132.3 wire2177/Y@108.108,76.41

The spine cannot be widened: the east column's origin must lie on the 0.432
um track grid and its mirrored straps on the west column's 2.7 um strap grid,
so the partition and the spine must make a multiple of 10.8 um, and the next
width after 6.912 um is 17.712 um, over the 12 um limit. The channel now
takes no cells outside the spine, and M6 and M7, under a tenth used, keep
nearly all their capacity in global routing.

The channel blockage was hard at first. Placement then stopped in
legalisation (DPL-0036) on two repeaters that repair had put on long wires
over a partition, with no legal site within reach. The blockage is now soft,
so global placement keeps out of the channel and legalisation may still use
it.

Global routing from the same clock tree then still overflowed beside the
south partitions, where every bus to the north partitions climbs the spine.
A ten-iteration trial gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6              532951         27999            5.25%             2 /  1 / 138
   Total          2376714        281853           11.86%             3 /  4 / 147

The 118 worst gcells held 4 routes on 3 tracks of M6, over the partitions'
edges 1 to 6 um from the spine and 30 to 60 um up the die. The spine's only
vertical layers under M7 are M3 and M5, and the global router held back a
quarter of their tracks. Nets spilled over the partitions on M7 and came back
into the spine on M6. With a tenth held back on M2 to M5 and none on M6 and M7
the same trial routed with no overflow and 6% less wire (178,183 um against
189,360 um), once the router had dropped the wide-spacing rule of three clock
nets in the spine.

Placement, the clock tree and global routing then ran clean:

.. code-block:: text

   place: slow            2.2        0.0       25.8        0.0
   cts: slow              3.7        0.0       16.2        0.0
   global_route: slow    20.4        0.0       44.2        0.0
   global_route: fast   267.0        0.0       17.4        0.0

Detailed routing had 39 violations left after four rounds (16 metal
spacing, 10 shorts, 9 end-of-line keep-outs and four others), all but two in
the spine at 103 to 105 um across and 67 to 70 um up, where the clock trunk
turns to the south partitions' ``clk`` pins. One worker of the fifth round
then ran alone for over 20 minutes. The router now stops after four rounds,
and the nets named in what is left lose their wires and are routed again.
In the second pass the fourth round again held one worker alone, for about
40 minutes.

Signature-match ECO
-------------------

The layout ECO places 2,874 cells of ``sfb_match`` (530 scan flops, 33 clock
gates) and the gates of the edit map with every frozen cell locked. After
repair, at placement:

.. code-block:: text

   corner    setup wns  setup tns   hold wns   hold tns
   slow           16.0        0.0       33.1        0.0
   fast          400.1        0.0       10.7        0.0
   clock slow: the module's registers 254.8 to 343.7 ps

Routing only the touched nets again met 12,948 violations in the router's
first round and held 19 after 80 minutes, so the stage now takes up every
signal wire and routes the partition from fresh guides. That global route had
no overflow, and detailed routing went from 9,776 violations to 60 after six
rounds and stayed at 54 from the seventh to the ninth, about eight minutes a
round. The router now stops after six rounds and routes the nets of what is
left again. The module's registers behind its clock gates are clocked up to
64 ps after the latest frozen register at SS, which the insertion check at
the top must take in. No sign-off run of the ECO has been made yet.

The second pass left 78 violations, and the sign-off run with the timing and
layout groups only (at commit 7cd6c6f) read them as 23 router violations and
10 shorts, all in the spine at 103 to 105 um across and 48 to 78 um up:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   FAIL  routing      4 of 15 items passed
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.043706 ns (at most 0.04165), u_spine.event_signature[13]_reg/CLK at 0.2861, mean 0.3298; 25 of 295 port registers over
         fail slew/func/TT: 67.89 ps (at most 60), u_stats.group_value[3][24]_reg/CLK; 8 of 2314 pins over
   figures: setup_slack_ns=0.00109 hold_slack_ns=0.017226 power_mw=153.45 ir_drop_pct=2.05

.. list-table::
   :header-rows: 1

   * - Figure
     - L = 3 (first-pass)
     - L = 4
   * - setup, hold (top, partitions by their views)
     - +6.6 ps after the timing ECO, +12.0 ps
     - +1.1 ps after the timing ECO (104 LVT swaps), +17.2 ps
   * - pins over the slew limit at SS
     - 16, worst 0.445 ns
     - 0
   * - flat timing, func SS setup, FF hold
     - -59.7 ps (``scan_in[15]``), +10.4 ps
     - +1.1 ps, +11.2 ps
   * - flat timing, shift SS setup, FF hold
     - clean
     - +337.7 ps, +11.2 ps
   * - insertion delay at SS
     - 123.9 to 388.4 ps
     - 132.9 to 419.2 ps over 19,494 clock pins
   * - static drop, power
     - 1.52%, not recorded here
     - 2.05%, 153.4 mW (estimates)

The electrical class is closed by the repeaters placed by wire length and the
slew margin at global route, and the flat scan-input miss by the views'
320 ps input slew. The open items are the spine's routing, the port
registers' skew and eight counter clock pins' slew. DRC, LVS, the function
and logic groups and the record row were not run on this layout.

The partition ECO's two passes left 107 router violations on 52 nets. Its
final stage, views and sign-off run had not been made when this record was
written.
