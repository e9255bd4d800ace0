Pohutukawa-SFB integration notes
================================

Pohutukawa-SFB is delivered as one top level, ``sfb_top``, which holds four
instances of one hardened partition, ``sfb_part``, one for each 400GbE port
group. Both levels are built in ASAP7 for a 1.2 GHz core clock (833 ps) and a
500 MHz AHB-Lite fabric clock. The partition is placed, routed and signed off
once, and the top places its four copies either side of a vertical spine with
their pins facing it. Ports, registers and behaviour are specified in
*Interface and behaviour*, and the sizes below are derived in the
*Implementation plan*.

Figures come from the runs named, each recorded in the run records. Run
*full-size* is the partition at four hash levels (L = 4), built to GDS and
signed off with SIGNOFF PASS. Run *route-clean* (recorded in *Closure*) is the
L = 4 top on that partition, signed off with SIGNOFF PASS; run *closure* is the
same layout before its last router violations were cleaned up, whose clock
tree and placement it keeps. Runs *top-cts* and *first-pass* built the top at
L = 3 on a smaller die, and their top figures are given only where no L = 4
figure exists yet. Setup is timed at the slow corner (SS, 0.63 V, 100 C) and
hold at the fast corner (FF, 0.77 V, 0 C), with 5% derates, 25 ps of setup and
8 ps of hold uncertainty. The kit's SRAM, ``fakeregfile_128x64``, has one
typical Liberty view, which is used at every corner with a 10% derate. Every
SRAM timing and power figure below rests on that view and is an estimate, and
so is every figure that contains one, such as the partition's total power and
its IR drop.

Partition
---------

Outline and SRAMs
~~~~~~~~~~~~~~~~~

The partition is a rectangle with its origin at the lower left corner. Its
core holds the standard cells, the taps and eight SRAMs at 53% planned
utilization (*Implementation plan*, Floorplan).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - outline
     - 101.088 x 125.280 um, 12,664 um2 (ceiling 13,200 um2)
     - full-size
   * - core
     - 98.496 x 123.120 um, from (1.296, 1.080) to (99.792, 124.200)
     - full-size
   * - standard-cell area
     - 4,342 um2
     - full-size
   * - SRAM area
     - 2,247 um2 (eight of 8.360 x 33.600 um)
     - full-size
   * - utilization with the SRAMs
     - 54.9%
     - full-size

The SRAMs stand in two rows along the north and south edges of the core.
Each level has a set-1 SRAM placed MY and a set-0 SRAM placed R0, whose pin
edges face one channel 11.880 um wide that holds that level's P3 to P6
registers. The two pairs of a row stand 1.080 um apart, and the SRAM block
starts 0.540 um in from the core's west edge. The hash unit and the
configuration registers sit in the central band between the rows, and the P8
logic and the pins at the middle of the east edge. The area east of the SRAM
rows, from x = 61.2 um to the core's east edge, is free of SRAMs.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``g_level[0].g_set[1].u_pipe.u_ram.u_macro``
     - MY
     - 1.836, 90.576
     - 10.196, 124.176
   * - ``g_level[0].g_set[0].u_pipe.u_ram.u_macro``
     - R0
     - 22.076, 90.576
     - 30.436, 124.176
   * - ``g_level[1].g_set[1].u_pipe.u_ram.u_macro``
     - MY
     - 31.516, 90.576
     - 39.876, 124.176
   * - ``g_level[1].g_set[0].u_pipe.u_ram.u_macro``
     - R0
     - 51.756, 90.576
     - 60.116, 124.176
   * - ``g_level[2].g_set[1].u_pipe.u_ram.u_macro``
     - MY
     - 1.836, 1.104
     - 10.196, 34.704
   * - ``g_level[2].g_set[0].u_pipe.u_ram.u_macro``
     - R0
     - 22.076, 1.104
     - 30.436, 34.704
   * - ``g_level[3].g_set[1].u_pipe.u_ram.u_macro``
     - MY
     - 31.516, 1.104
     - 39.876, 34.704
   * - ``g_level[3].g_set[0].u_pipe.u_ram.u_macro``
     - R0
     - 51.756, 1.104
     - 60.116, 34.704

Positions are those of the signed layout (run full-size). Each SRAM has a
placement keep-out of 1.080 um on every side. The kit has no layout for the
SRAM, so it is an empty cell in the partition's GDS, and its layout is not
part of the delivery.

Pins
~~~~

All 136 signal pins are on the east edge, which faces the spine. Pins take
slots 0.27 um apart, one pin to a slot, and the layer alternates between M4
and M2 from slot to slot. Each pin is snapped to the nearest track of its
layer, so neighbouring pins are 0.159 to 0.381 um apart and pins on one layer
about 0.54 um apart. Groups are 1.08 um apart. Every pin is 0.240 um deep
from the edge, 0.024 um wide on M4 and 0.018 um wide on M2. ``clk`` is at the
middle of the edge, the events above it and the verdicts below it. The table
lists the groups from south to north, with positions measured from the
partition's lower edge (run full-size).

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Count
     - Layers
     - Span on the east edge, y (um)
   * - scan
     - ``scan_out[3:0]``, ``scan_in[3:0]``, ``scan_en``
     - 9
     - M2 and M4
     - 54.684 to 56.844
   * - statistics strobes
     - ``st_swap`` to ``st_enqueue``
     - 8
     - M2 and M4
     - 58.095 to 60.060
   * - verdicts
     - ``vd_ready``, ``vd_generation``, ``vd_drop``, ``vd_mark``,
       ``vd_valid``
     - 5
     - M2 and M4
     - 61.335 to 62.415
   * - clock
     - ``clk``
     - 1
     - M4
     - 62.796
   * - events
     - ``ev_valid``, ``ev_dequeue``, ``ev_ecn``, ``ev_generation``,
       ``ev_signature[63:0]``
     - 68
     - M2 and M4
     - 62.955 to 81.132
   * - rehash
     - ``rehash_request``, ``rehash_busy``
     - 2
     - M2 and M4
     - 82.395 to 82.764
   * - reset and configuration
     - ``rst_n``, ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``,
       ``cfg_wdata[15:0]``, ``cfg_rdata[15:0]``
     - 43
     - M2 and M4
     - 84.015 to 95.355

In the MY copies at the top the same pins lie on the partition's west edge
at the same heights.

Routing layers and obstructions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition routes signals on M2 to M5 and has no wire above M5. Its top
supply layer is M5. The top must route over the partition on M6 and M7 only,
and M8 and M9 carry only power.

The abstract obstructs M1 to M5 and the threshold-voltage implant layers over
the rectangle from x = 1.111 um to the east edge, over the full height. The
pins lie inside that rectangle and are reached from the east edge. A strip
1.111 um wide along the west edge, outside the core, which starts at
x = 1.296 um, is left without obstruction. The SRAM
keep-outs are inside the obstruction and are not listed separately. The top
keeps a placement ring of 0.54 um around each copy, so that the pins on the
edge have room for access.

Supply
~~~~~~

The partition has M1 and M2 follow-pin rails on every row and vertical M5
straps over its whole area, including the SRAMs, whose M4 supply stripes the
straps cross. Each net has a strap 0.120 um wide every 2.7 um, and the VSS
straps lie halfway between the VDD straps (*Implementation plan*, Power). The
M5 straps run the full height of the outline and are the partition's supply
pins. They are symmetric about the vertical centre line, which carries a VDD
strap, so a mirrored copy puts both nets where they were.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Centres, x (um)
     - Width, pitch (um)
   * - VDD
     - M5
     - 37
     - 1.944 to 99.144
     - 0.120, 2.700
   * - VSS
     - M5
     - 36
     - 3.294 to 97.794
     - 0.120, 2.700

The top connects every partition strap to its M6 straps, which cross the
partition at a 10.8 um pitch, by a via at each crossing.

The static IR budget of 3% per rail, of the 0.7 V nominal supply, gives 0.5%
to the partition and 2.5% to the top (*Implementation plan*, Power). The
partition is analysed with its straps fed over their whole length, so the
drop along a strap between the top's M6 crossings counts in the top's share.
At the TT workload the partition's worst drop is 0.37% (2.57 mV, VSS), and
0.24% (1.71 mV) on VDD (run full-size, estimates resting on 2.5 mW per
SRAM).

Power
~~~~~

Power is taken on the workload bench run at TT in the functional mode, with
activity from a simulation without cell delays, so glitch power is not
included. Each SRAM counts 2.5 mW in all, an estimate (*Implementation plan*,
Power).

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAMs, eight at 2.5 mW (estimate)
     - 20.05
   * - sequential
     - 6.71
   * - combinational
     - 6.36
   * - clock tree
     - 3.44
   * - total (estimate)
     - 36.55

Figures are from run full-size. That is 2.89 W/mm2 over the outline, and the
four partitions draw 146.2 mW, 80.2 mW of it in the SRAMs, both estimates.

Clock latency
~~~~~~~~~~~~~

The queue manager balances against an insertion delay of at most 595 ps from
the top's ``clk`` port to any flop or SRAM clock pin. The plan gives 300 ps to
the top, from the port to each partition's ``clk`` pin, 250 ps to the inside
of the partition, and keeps 45 ps of margin (*Implementation plan*, Insertion
delay). The SRAM clock pins are clocked about 50 ps early, by the SRAM's hold
time, on a branch of their own.

.. list-table::
   :header-rows: 1

   * - Measure (ps, run full-size)
     - SS
     - FF
   * - register clock pins, earliest to latest
     - 232.6 to 279.3
     - 132.5 to 172.9
   * - register clock pins, mean
     - 245.6
     - 141.0
   * - SRAM clock pins (estimate)
     - 197.6 to 216.1
     - 120.4 to 137.1
   * - timing view, minimum to maximum clock-tree path from the ``clk`` pin
     - 143.5 to 232.7
     - 98.8 to 156.2

The first three rows are counted from the partition's ``clk`` port and
include the delay of the BUFx2 driving cell that the partition's constraints
put on it. The sign-off run gives the mean at SS, 245.6 ps, as the partition's
clock latency, with 46.7 ps of skew and 51.2 ps of clock-pin slew at TT
(limit 60 ps). The 129 port registers are at most 12.3 ps from the mean at SS
(limit 41.65 ps). The last row is what the timing views give the top, from
the ``clk`` pin without a driver, and the typical view gives 115.1 to
183.9 ps.

Against the partition's 250 ps share, the latest sink of the slow view,
232.7 ps, is 17.3 ps inside. Counted with the driving cell, the mean is
4.4 ps inside the share and the latest register 29.3 ps over it. The top's
check of the whole insertion delay covers both levels: in run route-clean it
gave 134.4 to 421.1 ps at SS over all 19,494 flop and SRAM clock pins, the
latest in ``u_part3``, against 595 ps.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the partition's registers,
not from the ``clk`` pin, because the top's spine stations (T2 and T3) beside
the partition pins are balanced to that mean. An input budget is the part of
the cycle that the top may use before the pin, and an output budget the part
that the top needs after it. The minimum delay of 0 is the hold budget on
both sides.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``ev_*``, ``rehash_request``
     - func
     - 250, 0
     -
   * - ``vd_*`` (``vd_ready`` among them), ``st_*``, ``rehash_busy``
     - func
     -
     - 250, 0
   * - ``rst_n``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - func
     - 300, 0
     -
   * - ``cfg_rdata``
     - func
     -
     - 300, 0
   * - ``scan_in``, ``scan_out`` (30% of the period)
     - func
     - 250, 0
     - 250, 0
   * - ``scan_in``, ``scan_out`` (30% of the period)
     - shift
     - 3,000, 0
     - 3,000, 0
   * - every other port
     - shift
     - 3,000, 0
     - 3,000, 0

In ``func`` the clock is 833 ps with ``scan_en`` held low, and in ``shift``
10 ns with ``scan_en`` held high. Every input is driven by a
BUFx2_ASAP7_75t_R and every output loads 5 fF. The timing views are written
with an input slew of 320 ps, the kit's limit, and each input carries that as
its ``max_transition``, so the top must keep the slew at every partition pin
within 320 ps. In run first-pass a scan input reached a partition pin with a
slew of 781 ps, which the views of that time did not check. At sign-off the
partition has +20.9 ps of setup at SS and +11.2 ps of hold at FF (run
full-size), and paths through an SRAM are estimates.

Scan chains
~~~~~~~~~~~

Scan is mux-D with the kit's SDFH flops, whose QN output inverts each chain.
Every one of the partition's 4,279 registers is on one of four chains, all on
``clk`` (run full-size).

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 1,069
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - 1,070
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - 1,070
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - 1,070

Views
~~~~~

``make handoff`` copies the views of each level into its own folder under
``build/handoff``. The frozen design goes to ``build/handoff/sfb_part`` and
``build/handoff/sfb_top``, and the signature-match ECO to
``build/handoff/sfb_part_eco`` and ``build/handoff/sfb_top_eco``. The target
needs all four levels built. At L = 4 it has been run from a clean checkout,
as a step of ``make signoff`` in a fresh clone with an empty build folder
(run release-build in the clean-build record; the hand-off step ran at commit
ee496dc, the layouts it copies were built at commit c4cf57f, which differs from
commit 0fa639a only in records and in how make orders the sign-off steps). Its netlists, LEF, SDC and Liberty views
equal those of the signed working build byte for byte, and its GDS and SPEF
files differ only in time stamps and date lines. Each of the four folders
holds the nine views below.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed layout, with each SRAM as an empty cell
   * - LEF
     - the abstract, with pins, supply straps and obstructions as above
   * - Liberty, slow, typical and fast
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session with its corner alone,
       setup taken at 320 ps input slew and hold at a sharp edge, arcs
       through an SRAM estimates
   * - netlist
     - the final gate-level netlist, once as the view and once as written
       by the final stage
   * - SPEF
     - the routed parasitics, one extraction used at every corner
   * - SDC
     - the functional-mode constraints with propagated clocks, the budgets
       given against the clock pin of one register (``-reference_pin``)

The Liberty views carry the partition's clock-tree latency as its minimum and
maximum clock-tree path arcs, which the top's clock tree balances against.

Top
---

Floorplan
~~~~~~~~~

The die holds two columns of two partitions either side of a vertical spine.
The west copies are placed R0 and the east copies MY, so that every
partition's pins face the spine. A band of 5.4 um along the south edge holds
the port buffers and most of the event and verdict port registers (T1 and
T4); the placer takes part of those of group 2 some 20 to 35 um up the spine
and those of group 3 to its centre, and their own clock tree keeps all of
them together. A band along the north edge holds the AHB-Lite slave and
the register block. Between the north and south
partitions of each column is a channel of 2.16 um, which is kept for routing.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - die
     - 211.680 x 265.680 (56,239 um2, ceiling 58,000)
   * - core
     - 1.296, 1.080 to 210.384, 264.600
   * - ``u_part0`` (south west, R0)
     - origin 1.296, 6.480
   * - ``u_part1`` (north west, R0)
     - origin 1.296, 133.920
   * - ``u_part2`` (south east, MY)
     - lower left 109.296, 6.480
   * - ``u_part3`` (north east, MY)
     - lower left 109.296, 133.920
   * - spine
     - 6.912 wide, x = 102.384 to 109.296
   * - channel between north and south partitions
     - 2.160, y = 131.760 to 133.920

The die size is derived in *Implementation plan*, Floorplan, and the
positions are those of the top floorplan at L = 4. The east column's origin
lies on the 0.432 um track grid, and its mirrored M5 straps fall on the west
column's strap grid, so the spine cannot be widened within the 12 um limit
(run full-size).

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - func
     - shift
     - Place
   * - ``clk``
     - core clock
     - 833 ps
     - 10 ns
     - south edge, x = 105.996 um, M5
   * - ``hclk``
     - AHB-Lite fabric clock
     - 2 ns
     - 10 ns
     - north edge, x = 105.996 um, M5
   * - ``rst_n``
     - core reset, asynchronous, active low
     -
     -
     - south edge, x = 105.705 um, M3
   * - ``hresetn``
     - fabric reset, asynchronous, active low
     -
     -
     - north edge, x = 105.705 um, M3

The two clocks are asynchronous. Register accesses cross between them by a
four-phase request and acknowledge, each level through a two-flop
synchronizer. Each reset is released through a two-flop synchronizer in its
own domain, and each domain's reset state is synchronized into the other.
Every other register has a synchronous reset. Each reset must be held low
for at least 20 ns (*Interface and behaviour*, Minimum reset length). The
reset inputs are bounded to 833 ps from the port, without clock latency and
without a hold check. The handshake paths between the domains, which end on
synchronizers or on held registers, are bounded to 833 ps alike.

Clock tree
~~~~~~~~~~

The top's ``clk`` tree is a trunk placed by the flow, with ordinary trees
below its taps.

* A trunk of BUFx12f buffers runs up the spine's centre line on M6 and M7. A
  root buffer stands over the ``clk`` port and drives a centre buffer halfway
  between the two pairs of partition clock pins.
* The centre buffer feeds one buffer level with each pair of partition clock
  pins (``u_part0`` and ``u_part2`` in the south, ``u_part1`` and ``u_part3``
  in the north). The mirrored copies of a pair see equal wire, and both pairs
  lie the same distance from the centre.
* The centre buffer also feeds five taps for the top's own registers: one in
  each band, one level with each pair and one at the channel. The tree
  builder works only below the taps and on ``hclk``.
* The trunk nets take double spacing and are not touched after the tree is
  built.
* The top's registers are balanced to the partitions' register arrival,
  which is the arrival at the partition pin plus the middle of the range that
  the slow view gives. BUFx2 delay buffers go ahead of a tap whose registers
  are early, or ahead of both pair buffers while a tap is late, to within
  10 ps.
* The event and verdict port registers (T1 and T4) have a tap and a tree of
  their own, balanced like the others, so that their mean arrival, from
  which the port budgets count, is on the same target. In run route-clean
  their clock lay within 31.7 ps of their mean at SS (limit 41.65 ps), and
  the clock-pin slew at TT was at most 36.6 ps (limit 60 ps).

The share of the 595 ps cap outside the partition is 300 ps to each
partition's ``clk`` pin. In the routed L = 4 top (run closure) the clock tree
gave 108.0 to 186.1 ps to the partition clock pins at its own estimate after
the tree, earliest at FF and latest at SS. In run
top-cts (L = 3) the partition clock pins were reached in 85.5 to 165.6 ps,
earliest at FF and latest at SS, and the trunk held 20 delay buffers. In run
first-pass (L = 3) the insertion delay to all 15,742 flop and SRAM clock pins
was 123.9 to 388.4 ps at SS, against 595 ps.

Port timing
~~~~~~~~~~~

The queue manager's clock is balanced against the same insertion delay, so
the event and verdict budgets count from the mean ``clk`` arrival at the
registers, not from the ``clk`` port. T1 and T4 are balanced to that mean with
the other top registers. The AHB-Lite budgets count from the mean ``hclk``
arrival alike (*Implementation plan*, Port timing).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``ev_*``
     - ``clk``
     - func
     - 330, 0
     -
   * - ``vd_*`` (``vd_ready`` among them)
     - ``clk``
     - func
     -
     - 330, 0
   * - ``ahb_*``
     - ``hclk``
     - func
     - 1,000, 0
     - 1,000, 0
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - func
     - 250, 0
     - 250, 0
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - func
     - 600, 0
     - 600, 0
   * - every port but the resets
     - as above
     - shift
     - 3,000, 0
     - 3,000, 0
   * - ``rst_n``, ``hresetn``
     - own clock
     - both
     - 0, with an 833 ps bound
     -

Every input is driven by a BUFx2_ASAP7_75t_R and every output loads 5 fF. A
verdict has 833 - 330 - 25 = 478 ps from the T4 clock edge for the
register's clock-to-output and the output buffer. An event with the minimum
input delay of 0 meets hold at T1 through its input buffer and wire. In run
first-pass (L = 3, timed flat across both levels) the verdict outputs had at
least 160.1 ps of setup at SS and every functional input at least 23.3 ps of
hold at FF. The scan budgets of 30% of the period apply in ``func`` as well,
and the one flat setup miss of that run, -59.7 ps at SS, was on the path from
``scan_in[15]`` into ``u_part3``.

Pins
~~~~

Top pins take slots 0.288 um apart on the south and north edges, alternating
between M5 and M3, snapped to tracks, with 1.152 um between groups. Every pin
is 0.240 um deep, 0.024 um wide on M5 and 0.018 um wide on M3. Each port
group g carries its 72 event and verdict pins (``ev_valid[g]``,
``ev_dequeue[g]``, ``ev_ecn[g]``, ``ev_generation[g]``, its 64 bits of
``ev_signature``, ``vd_valid[g]``, ``vd_mark[g]``, ``vd_drop[g]`` and
``vd_generation[g]``). Every enqueue event is followed by one dequeue event for
its packet, also when the packet was dropped. Positions are from the top
floorplan at L = 4.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Span, x (um)
   * - scan chains 0 to 7
     - south
     - ``scan_in`` M5, ``scan_out`` M3
     - 55.884 to 60.201
   * - group 0
     - south
     - M3 and M5
     - 61.644 to 82.089
   * - group 1
     - south
     - M3 and M5
     - 83.532 to 103.977
   * - ``vd_ready``, ``rst_n``
     - south
     - M5, M3
     - 105.420, 105.705
   * - ``clk``
     - south
     - M5
     - 105.996
   * - ``scan_en``, scan chains 16 to 19
     - south
     - M3, then ``scan_in`` M5 and ``scan_out`` M3
     - 106.281 to 108.585
   * - group 2
     - south
     - M3 and M5
     - 110.028 to 130.473
   * - group 3
     - south
     - M3 and M5
     - 131.916 to 152.361
   * - scan chains 8 to 15
     - south
     - ``scan_in`` M5, ``scan_out`` M3
     - 153.804 to 158.121
   * - AHB-Lite inputs (56)
     - north
     - M3 and M5
     - 88.425 to 104.268
   * - ``hresetn``
     - north
     - M3
     - 105.705
   * - ``hclk``
     - north
     - M5
     - 105.996
   * - AHB-Lite outputs (34)
     - north
     - M3 and M5
     - 107.433 to 116.940

The top routes signals on M2 to M7 and its clock trunk and upper tree levels
on M6 and M7. M8 and M9 carry only power.

Scan chains
~~~~~~~~~~~

In ``shift`` both clock ports carry 100 MHz with ``scan_en`` high. Chains 0
to 15 are the partition chains, chain k of partition g on top chain 4g + k,
wired from the top's scan ports to the partition pins through port buffers
and repeaters, with no top flop on them. Chains 16 to 18 hold the top's 2,218
core-domain flops and chain 19 its fabric flops. No chain crosses a clock
domain, and none ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Ports
     - Where
   * - 0 to 3
     - ``clk``
     - 1,069, 1,070, 1,070, 1,070
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``u_part0`` chains 0 to 3
   * - 4 to 7
     - ``clk``
     - 1,069, 1,070, 1,070, 1,070
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - ``u_part1`` chains 0 to 3
   * - 8 to 11
     - ``clk``
     - 1,069, 1,070, 1,070, 1,070
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - ``u_part2`` chains 0 to 3
   * - 12 to 15
     - ``clk``
     - 1,069, 1,070, 1,070, 1,070
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - ``u_part3`` chains 0 to 3
   * - 16
     - ``clk``
     - 739
     - ``scan_in[16]``, ``scan_out[16]``
     - top core domain
   * - 17
     - ``clk``
     - 739
     - ``scan_in[17]``, ``scan_out[17]``
     - top core domain
   * - 18
     - ``clk``
     - 740
     - ``scan_in[18]``, ``scan_out[18]``
     - top core domain
   * - 19
     - ``hclk``
     - 92
     - ``scan_in[19]``, ``scan_out[19]``
     - top fabric domain

Partition chain lengths are from run full-size. Top chain lengths are those
stitched at the top's placement at L = 4. The longest chain, 1,070 flops,
sets the shift length.

Power and bumps
~~~~~~~~~~~~~~~

The top adds M5 straps in the spine and bands on the partitions' strap grid,
M6 and M7 straps, and an M8 and M9 mesh over the die, joined to every
partition strap by via stacks. The supply enters at bumps on M9. Each rail
has bumps every 34.56 um, four M9 pitches, in both directions, and the other
rail's bumps sit halfway between them. Bumps whose 12 um pad would cross the
die edge are left out. A bump feeds each M9 strap of its rail under its pad
at four points 3 um apart (*Implementation plan*, Power).

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
   * - M5
     - 0.120
     - 2.7 for each net
   * - M6
     - 0.288
     - 10.8
   * - M7
     - 0.544
     - 10.8
   * - M8, M9
     - 1.6
     - 8.64

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
     - Bumps
     - Feed points
   * - VDD
     - 19.44 + 34.56i, i = 0 to 5
     - 11.88 + 34.56j, j = 0 to 7
     - 48
     - 384, on two straps under each pad
   * - VSS
     - 36.72 + 34.56i, i = 0 to 4
     - 29.16 + 34.56j, j = 0 to 6
     - 35
     - 140, on one strap under each pad

The bump positions are those of the L = 4 die. The plan estimates the top's
drop at about 1.1% against its 2.5% share. The sign-off run of the routed L =
4 top (run route-clean) reads 2.05% on VSS and 1.39% on VDD, estimates resting on
the SRAM's typical-only view; VSS has fewer bumps and feed points than VDD.
In run first-pass (L = 3, with the bump plan of that die) the top's worst
drop was 1.52% (VSS).

Signature-match ECO
-------------------

The signature match of *Interface and behaviour* (Signature match) is added
after sign-off as an ECO of the partition master, so all four copies take it
(*Implementation plan*, Signature-match ECO). The ECO adds the module
``sfb_match`` in the free area east of the SRAM rows, beside the event pins,
and moves no cell of the signed partition. It keeps the cell name
``sfb_part``, the outline, the pins and their order, the SRAM placement, the
clock tree and the port budgets given above, so the placement data of this
document holds for it unchanged; the module's registers hang on a clock
subtree of their own, fed by one buffer on the frozen tree. With the present
patch its 643 new flops (512 entry bits, 8 enable bits, 8 registered
compares, 9 match tags, 16 read data bits and 90 twins of the access and
signature registers) join the four chains at their ends, which takes each
partition chain from 1,069 or 1,070 flops to 1,230 or 1,231 (layout stage of
the flow files of commit 4e7f2a4).

The ECO keeps every frozen cell's footprint and site. Its fix-up stage gives
9 frozen RVT gates on paths that the module's wires slowed the LVT cell of the
same footprint and pins, and holds the partition's scan outputs to the frozen
partition's arrivals, which the top's scan output budgets were closed on: the
module's flops end the chains, and their last flops take larger scan flops for
it (fix-up stage of commit 03fa5ab, ``runs/closure.rst``). Its clock stage
gives one of the module's clock group buffers the RVT cell of the same
footprint, so that the module's twins of the access registers are clocked
within the port-register skew bar, and gives back the frozen wiring of one
frozen leaf clock net that the ECO's router had rerouted, most of it kept
(clock stage of commit 0fa639a, ``runs/closure.rst``).

The top is reassembled over the ECO partition with the frozen top's
placement, wires and pins, and with the ECO partition's LEF, Liberty and GDS
in the same four places and orientations. The top's own logic is not changed.
The sign-off of each level checks that the ports, pins, pin order and outline
are those of the frozen layout.

The ECO's clock latency, power and scan chain lengths are measured on its own
run (figures of the ECO run: see README).

Speed grade 1.333 GHz
---------------------

Release 1.1 is the same function at a 750 ps core clock. It is built as
``sfb_part_g1333`` and ``sfb_top_g1333`` from the frozen sources with the
signature-match patch applied and synthesized whole, and it keeps the cell
name ``sfb_part``, the partition's outline, pins and their order, its SRAM
placement and its routing layers, and the top's outline, partition placement,
ports and bumps, so the placement data of this document holds for it. Its
views are built by ``make g1333`` and copied by ``make handoff-g1333`` to
``build/handoff/sfb_part_g1333`` and ``build/handoff/sfb_top_g1333``, with
the nine views of each level listed under Views. The match module's
registers are ordinary sinks of the partition's one clock tree, and the
partition's scan chains hold the module's flops as well.

Port budgets at 750 ps
~~~~~~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the partition's registers,
as above. The scan pins take the top's 225 ps outside its scan ports plus the
top's wire to the north partitions, 275 ps, so that a chain needs no top flop
between a top port and a partition pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``ev_*``, ``rehash_request``
     - func
     - 225, 0
     -
   * - ``vd_*`` (``vd_ready`` among them), ``st_*``, ``rehash_busy``
     - func
     -
     - 225, 0
   * - ``rst_n``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - func
     - 270, 0
     -
   * - ``cfg_rdata``
     - func
     -
     - 270, 0
   * - ``scan_in``, ``scan_out``
     - func
     - 500, 0
     - 500, 0
   * - every port
     - shift (10 ns)
     - 3,000, 0
     - 3,000, 0

The top's own ports keep their external delays as absolute times: 330 ps on
``ev_*`` and ``vd_*``, 1.0 ns on the AHB-Lite ports, and 30% of the period
(225 ps) on the core scan ports. The crossings between ``hclk`` and ``clk``
and the reset inputs are bounded to 750 ps.

Clock latency, power and drop at 1.333 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of the grade's first build (run grade-first in
the grade's record), whose partition took its scan pins at 450 ps. The
present flow's build had not been signed off. Power and drop rest on the
SRAM's typical-only view at 2.78 mW each and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Limit or share
   * - mean register clock latency at SS
     - 258.6 ps from the ``clk`` pin
     - 373.6 ps from the ``clk`` port
     - 250 ps inside the partition, of the 595 ps cap
   * - insertion delay, every flop and SRAM clock pin
     - 
     - 142.4 to 453.1 ps
     - 595 ps
   * - port-register skew at SS
     - 20.1 ps
     - 37.8 ps (before the ECO's skew swaps)
     - 37.5 ps
   * - clock-pin slew at TT
     - 46.9 ps
     - 35.0 ps
     - 60 ps
   * - power at the workload
     - 41.93 mW (22.27 mW in the SRAMs)
     - 176.6 mW
     -
   * - static IR drop
     - 0.28%
     - 2.36%
     - 0.5% and 2.5%

The partition's mean latency stands 8.6 ps over its 250 ps share, which the
top's tree takes up: the whole insertion delay stays 142 ps inside the cap.
Paths through an SRAM, the SRAM's clock pins and every power and drop figure
rest on the typical-only view.
