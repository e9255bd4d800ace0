Pohutukawa-SFB implementation plan
==================================

Pohutukawa-SFB is the stochastic fair BLUE flow dropper of one 1.6 Tb/s egress
slice of a traffic manager. Each clock cycle it takes one bin event from the
queue manager for each of four 400GbE port groups and returns a pass, mark or
drop verdict for each, exactly 12 cycles later. It runs at 1.2 GHz in ASAP7,
which gives 4.8 G events/s for the block. It is built as one top level,
``sfb_top``, and four instances of one hardened partition, ``sfb_part``, one
for each port group. The ports, registers and behaviour are specified in
*Interface and behaviour*.

Function
--------

A partition keeps two sets of bins, each of L levels of 256 bins. Each
event is hashed into one bin of every level of both sets by a Toeplitz hash of
its 64-bit flow signature. An enqueue raises the occupancy of its bins, and
above a threshold, outside a freeze time, raises their drop probability. A
dequeue lowers the occupancy, and the one that empties a bin lowers its
probability. The verdict compares the minimum probability of the active set
with a pseudo-random draw. A flow whose minimum has saturated is held to the
rate of a token bucket (the penalty box).

Each set lives in L SRAMs of 128 words of 64 bits (``fakeregfile_128x64``), two
bins to a word, so a partition holds 2L SRAMs. With L = 4 (see Sizing) that is
eight SRAMs and eight bin pipelines a partition, and 32 SRAMs on the die. A
rehash timer at the top periodically swaps the sets. The retired set gets new
keys and a new epoch, which makes all its bins read as zero, and a scrub then
rewrites its words in idle cycles.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Place
   * - T1
     - event port register
     - south band
   * - T2
     - outbound spine station
     - spine, beside the partition pins
   * - P1
     - event input
     - beside the partition pins
   * - P2
     - 2L bin indexes, tags, scrub insertion
     - central band
   * - P3
     - SRAM read address
     - beside each SRAM
   * - P4
     - SRAM read (address latched by the macro)
     - SRAM
   * - P5
     - read word, stale bins zeroed
     - beside each SRAM
   * - P6
     - updated word, drives the SRAM write port
     - beside each SRAM
   * - P7
     - two partial minimums of the active set
     - between the levels of each row
   * - P8
     - verdict
     - beside the partition pins
   * - T3
     - inbound spine station
     - spine
   * - T4
     - verdict port register
     - south band

That makes 12 registers from ``ev_*`` to ``vd_*``. The queue manager's
packet-head delay line fixes this latency, so no stage is added or removed
during closure.

The read-modify-write loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The write of operation n lands at the end of its P6 cycle, so operations n+1
and n+2 read a stale word and n+3 reads on the edge of the write, which the
SRAM does not define. P5, P6 and three history registers therefore hold whole
64-bit words with their word addresses, and the next P6 is taken from a
priority multiplexer of P6, the history registers and the read word. The
third history register serves a swap: the writes to the retired set of
operations hashed before it are cancelled, so an operation hashed in the
swap's cycle can find the last update of its word four operations back, in
no SRAM word. The word and epoch equalities that select the source are
registered one stage earlier, so the one-cycle loop holds only the
multiplexer, the saturating 16-bit and 11-bit arithmetic on the addressed half
and the final select.

The SRAM's read data is registered before use because its clock-to-output is
218 ps in its typical-only view (240 ps with the 10% derate, an estimate), a
quarter of the cycle.

Sizing
------

The requirements give each partition eight bin pipelines, one per level and
set, a minimum gathered from four SRAMs, and 32 SRAMs on the die, so L = 4.
The first estimate of 22,000 cells a partition was made before synthesis. The
trial synthesis (run *trial-synthesis* in runs/) gave the following, and the
planned size is the L = 4 row, about 110,000 cells for the four partitions and
the top's logic on top of that.

.. list-table::
   :header-rows: 1

   * - L
     - Cells
     - Area (um2, SRAMs included)
   * - 3
     - 21,030
     - 4,393
   * - 4
     - 27,185
     - 5,757
   * - 6
     - 39,638
     - 8,471

The first pass was built at L = 3, chosen as the count nearest the cell
estimate, which left the block at 24 SRAMs and six pipelines a partition. The
synthesis of the RTL at L = 4 with the level keys of *Interface and
behaviour* (Hash) gives 27,676 cells, 4,279 of them registers (run
*full-size*). The Toeplitz hash is about a third of the partition's cells,
and it and the bin pipelines grow with L. Throughput does not depend on L.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle whose placed cells, taps and SRAMs fill 53% of
its core. From the synthesized netlist at L = 4 (run *full-size*), the
standard cells take 3,681 um2, or 4,049 um2 after the scan swap (a growth of
10%), the eight SRAMs 2,247 um2 and about 3,600 taps 104 um2, 6,400 um2 in
all. At 53% and the height to width ratio of the first estimate (105 to 84),
snapped to 0.432 um (whole sites and M5 tracks) in x and 0.54 um in y, the core
is 98.496 um by 123.120 um and the outline 101.088 um by 125.280 um, 12,664
um2 against the 13,200 um2 ceiling. The free area that 53% leaves takes later
logic without moving the outline, pins or SRAMs.

The SRAMs sit in two rows of two level pairs along the north and south edges,
levels 0 and 1 in the north row and levels 2 and 3 in the south row. Each
level's set-1 SRAM (placed MY) and set-0 SRAM (R0) face one shared channel with
their pin edges. The P7 registers, each the minimum of one row's two levels,
fall between the two pairs of their row, and the P8 minimum of the two rows
sits at the middle of the east edge. The channel
holds both pipelines' P3 to P6 registers, which end the SRAMs' 128 data pins
each. Sized for the read-data registers at 30% density, since the forwarding
registers crowd in beside them, and with a 1.08 um keep-out on each side, it
needs 11.664 um. It is 11.880 um wide, for the reason given in Power.
The hash unit and configuration registers sit in the central band, and the P8
logic and all pins at the middle of the east edge, which faces the spine. Pins
alternate between M4 and M2 on their tracks, with ``clk`` at the middle.

Top
~~~

The die holds two columns of two partitions either side of a vertical spine.
The west partitions (``u_part0`` south, ``u_part1`` north) are placed R0 and
the east ones (``u_part2`` south, ``u_part3`` north) MY, so every partition's
pins face the spine.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - spine
     - 6.912
     - the narrowest width of at least 4.32 um for which partition and spine
       make a multiple of 5.4 um, twice the M5 strap pitch, so that the
       mirrored column's M5 straps fall on the west column's strap grid; at
       most 12
   * - channel between north and south partitions
     - 2.16
     - the least gap of at least 2.16 um that puts the north partitions on the
       2.16 um grid where rows and M2, M4 and M5 tracks repeat; at most 12
   * - south and north bands
     - 5.4 each
     - port registers T1 and T4 in the south, the AHB-Lite slave and register
       block in the north
   * - die
     - 211.680 x 265.680
     - 2 x 1.296 + 2 x 101.088 + 6.912 wide, 2 x 1.08 + 2 x 5.4 + 2 x
       125.280 + 2.16 high

The die area (die_area_um2) is 56,239 um2 against the 58,000 um2 ceiling, from
the partition outline that 53% utilization gives. The queue manager ports are
on the south edge, in group order from west to east, with ``clk``, ``rst_n``
and ``scan_en`` at the middle and the scan ports of the partitions' chains at
both ends. The top's own scan ports sit beside ``scan_en``. The AHB-Lite
ports, ``hclk`` and ``hresetn`` are on the north edge. Top signals route on M1
to M7 and cross the partitions on M6 and M7.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 833 ps (10 ns in scan shift)
     - events, partitions, statistics, register block
   * - ``hclk``
     - 2 ns (10 ns in scan shift)
     - AHB-Lite slave

The two clocks are asynchronous. Register accesses cross between them by a
four-phase request and acknowledge handshake, each level through a two-flop
synchronizer, with the held address, write data and read data in registers
without reset. Each domain's reset state is synchronized into the other.

Both resets are asynchronous at the pins and released through a two-flop
synchronizer in their own domain. Every other register has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A core reset must last until the fabric side has seen it and dropped any
pending request, and until the core's own request synchronizer has flushed
that request. That is one ``clk`` period to assert, three ``hclk`` periods for
the fabric to see it, one ``hclk`` period to drop the request, and three
``clk`` periods for the core to see the request low, 11.3 ns in all. A fabric
reset must last until the core has seen the request low and dropped its
acknowledge, one ``hclk`` period, three ``clk`` periods and one more ``clk``
period, 5.3 ns, and the fabric's acknowledge synchronizer, which samples during
reset, then needs three ``hclk`` periods, 11.3 ns in all. Both resets are
specified at 20 ns, 24 ``clk`` periods, which also covers the two-stage reset
path from the core synchronizer to the partitions.

Insertion delay
~~~~~~~~~~~~~~~

The queue manager and scheduler balance against an insertion delay of at most
595 ps from the ``clk`` port to any flop or SRAM clock pin. It is split as 300
ps from the port, at the middle of the south edge, up a balanced M7 trunk in
the spine to the clock pin of each partition, and 250 ps inside a partition,
which leaves 45 ps of margin. The top's own registers are balanced to the
partitions' register arrival, so the spine stations and the partition port
registers see little skew. The SRAM clock pins are clocked early by about the
SRAM's 50 ps hold time, because their address and write inputs come straight
from registers with most of a cycle to spare.

Port timing
~~~~~~~~~~~

The queue manager's clock is balanced against the same insertion delay, so
the budgets of the ``ev_*`` and ``vd_*`` ports count from the mean clock
arrival at the registers, not from the ``clk`` port. T1 and T4 are balanced
to that mean with the other top registers. A verdict then has 833 -
330 - 25 = 478 ps from the T4 clock edge for the register's clock-to-output
and the output buffer. An event with its minimum input delay of 0 meets hold
at T1 through its input buffer and wire, which cover the 8 ps hold uncertainty
and T1's small skew from the mean. Clocking T1 and T4 early, on a
branch of their own near the port, would move the same skew onto the T1 to T2
hold and the T3 to T4 setup paths. The AHB-Lite ports count alike from the mean
arrival of ``hclk``.

Power
-----

Each partition has M1 and M2 follow-pin rails and vertical M5 straps over its
whole area, including the SRAMs, whose M4 supply stripes the straps cross. Each
net has a 0.12 um strap every 2.7 um, so that no cell is more than 1.35 um of
thin rail from a strap of its net. With a strap every 5.4 um the drop on the
rails of the channels between SRAMs reached 1.07% (run part-signoff-2). The
M5 straps are the partition's supply pins and are symmetric about its vertical
centre line, so the mirrored copies land on the top's grid. The top adds M5
straps in the spine and bands, M6 and M7 straps, and an M8 and M9 mesh over the
die, joined to every partition strap by via stacks.

The static IR budget of 3% per rail, of the 0.7 V nominal supply at which
sign-off computes drop, is shared out as 2.5% at the top and 0.5% inside a
partition, since the drops add. The drop along a partition's M5 straps between
the top's M6 crossings falls in the top's share, since the partition is
analysed with its straps fed over their whole length. Each SRAM counts 2.5 mW in all, an
estimate. The kit's SRAM view carries placeholder clock-pin energy of its own,
so power analysis reads a copy of that view without its internal-power groups,
made at run time by a committed script, with timing unchanged.

A partition draws about 20 mW in its eight SRAMs and about 16 mW in its
logic, scaled by the cell count from the 12.4 mW of logic at L = 3 (run
*first-pass*), some 36 mW over 12,664 um2, which is 2.8 W/mm2. On this kit's
M9, bumps 50 um apart for each rail with feed points along the straps under a
16 um pad gave 1.3% of drop at 1.6 W/mm2 (the sign-off tool's notes on
ASAP7). Drop scales with power density and
with the square of the pitch, so at 2.8 W/mm2 and a pitch of 34.56 um the top
drop is about 1.3% x 2.8/1.6 x (34.56/50)^2 = 1.1%, inside the 2.5% share. One feed point per bump roughly doubles that, so each
12 um bump site feeds the M9 strap under it at four points. M8 and M9 straps
are 1.6 um wide at an 8.64 um pitch, M7 straps 0.544 um at 10.8 um, and M6
straps 0.288 um at 10.8 um.
A partition fed over all its M5 straps must stay inside its 0.5% share. An
SRAM takes its current from the M5 straps that cross its M4 supply stripes,
and those straps are fed over their whole length, so the SRAMs add little to
the drop on the rails. At L = 3 the worst drop, 3.1 mV or 0.44%, was at a
clock buffer at the end of a row beside an SRAM keep-out, and it fell below
2 mV within 1 um along the rail (run *first-pass*). The partition's drop is
therefore set by cells at rail ends, not by the SRAM count, and the strap
pitch of 2.7 um per net is kept at L = 4. Where a row ends at a keep-out it
is fed from one side only, so the SRAM block starts 0.54 um in from the core's
edge, each channel is 0.216 um wider than its register count needs, and the
two pairs of a row stand 1.08 um apart. That puts a strap of each net within
1.5 um of every row end beside an SRAM, against 2.2 um with the pairs abutting
at the core's edge.

Test
----

Scan is mux-D with the kit's SDFH flops, whose QN output inverts each chain.
Chains stay within one clock domain and none ends on a synchronizer's first
stage. Each partition has four chains of about 1,070 flops. The top's 2,218
core-domain flops are split over three chains, so that no top chain is longer
than a partition's, and its fabric flops form a fourth. In ``shift`` both
clock ports carry 100 MHz with ``scan_en`` high. Clock gates are ICG cells with
their test enable tied to ``scan_en``.

RTL freeze
----------

The RTL was first frozen at commit 9d8c298, after the first full pass (run
*first-pass*). It was changed again at commit 13ab29e for three reasons found
after that pass: the block was short of its 32 SRAMs at L = 3, the level keys
of one set were linearly tied, and the top's single core chain set the shift
time at more than twice a partition chain's length. The RTL is frozen again
from that commit. Coverage runs in CI at both levels. A later RTL change
needs a reason from a report, a review or a failing test, and is listed with
that reason in the run record that follows it.

Signature-match ECO
-------------------

The signature match of *Interface and behaviour* (section Signature match) is
added after sign-off as an ECO of the partition master, so all four instances
take it and the outline, pins, SRAM placement and port budgets stay as frozen.
Its logic is one new module, ``sfb_match``, with the eight entries and their
enable bits, the 64-bit comparators, the match tags from P2 to P7 and the read
data of its registers, with twins of the 90 registers that it reads from the
configuration bus and the event signature, and a read data register of its
own. The frozen modules change only by a gate on the input of
seven existing registers (the two P3 touch tags, one for each set, which
synthesis keeps in place of the four levels' equal copies; the P7 enqueue and
underflow tags; and the P8 verdict-valid, enqueue and pass strobes) and by an OR
on each bit of the configuration read data after its register, about 24 cells
in all.
A matched event takes the existing path of an event that touches no set, so the
read-modify-write forwarding is not changed. The patch and the list of edits
that the layout ECO follows are kept in eco/.

Each entry's P1 compare ends in a register of its own, and the OR of the eight
results, the match tag that keeps the P3 touch tags low and the P3 to P7 tags
come in P2 and later. The compare therefore has the whole of P1 from the
signature registers, and no path of the frozen design gains a comparator. The
first layout of the ECO gated the P2 touch tags with the unregistered OR, and
that path missed setup by 75.9 ps at SS once routed.

The module registers the configuration access and the event signature itself,
in twins of the register block's access registers and of the hash's P1
signature registers, fed from the same data inputs after the ports' hold
buffers. Every path of the module then starts at a register of its own, and
the frozen registers' outputs keep their loads: fed from those outputs, the
first layouts rerouted the 64 signature nets with the module's taps on them,
and the frozen hash paths from them lost slack. The twins sit by the event
pins just north of ``clk`` on the east edge. The entries are written from the
configuration bus, whose pins are further north on the same edge, and are read
only by the comparators and the read data multiplexer, so they stay with the
comparators. The match tags end at the P3 touch tags and at the P7 and P8
registers. The match logic is therefore placed in the free area east of the
SRAM rows and north of the middle, beside the event pins, so that the 64
signature wires and the tags stay short.

The module's registers and clock gates take a clock subtree of their own, a
root buffer and group buffers under one buffer on a frozen clock net, so that
the frozen tree's nets keep their loads; each clock gate is copied so that none
drives more than 12 registers. The frozen nets keep their wires except those
that gain a pin, and only the new and changed nets are routed.

The patched partition was synthesized with ``make synth-part`` on a copy of
commit 13ab29e with the first version of the patch applied, which gated the P2
touch tags with the unregistered compare, and compared with the synthesis of
that commit. The two tables below come from that synthesis and were not made
again for the present patch. Its module, synthesized alone by ``make
synth-part-eco``, has 643 flops and 434.9 um2 of cells, against 530 flops and
400.7 um2 for the first version. The entries' compare results take eight
registers in place of one, the twins of the access and signature registers 90,
and the module's read data 16. The module's read data register loads on every
read, as the register block's does, and the two are ORed after their
registers, ahead of the ``cfg_rdata`` port buffers, so that the register
block's read path keeps its timing.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Frozen
     - With the ECO
   * - cells
     - 27,676
     - 29,856
   * - flops
     - 4,279
     - 4,809
   * - clock gates
     - 17
     - 50
   * - standard-cell area (um2, as the floorplan counts it)
     - 3,681
     - 4,023

The 530 new flops are the 512 signature bits, 8 enable bits and 10 match tags.
The 342 um2 of added cells, 376 um2 after the scan swap, raise the use of the
frozen core (98.496 by 123.120 um, from the outline rule of Floorplan applied
to the frozen synthesis) from 52.8% to about 55.9%, an estimate from synthesis
areas.

The added paths were timed by OpenSTA on both synthesized netlists at SS, with
ideal clocks and no wire parasitics, so the slacks below are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Frozen slack (ps)
     - ECO slack (ps)
   * - P1 signature to P2 touch tags, through the compare
     -
     - 306
   * - P1 signature to the P2 match tag
     -
     - 335
   * - entries to the P2 touch tags
     -
     - 365
   * - P1 signature to P2 indexes (hash)
     - 287
     - 267
   * - access registers to configuration read data
     - 309
     - 264
   * - P7 to the P8 verdict-valid, enqueue and pass registers
     - 290
     - 259

The compare is 13 cells deep and keeps more slack than the hash's XOR trees
from the same registers. Their depth does not depend on L, and they met timing
in the routed partition of run part-signoff-3, where only two read-modify-write
paths failed. The extra load on the signature registers costs the hash about 20
ps here, so the layout ECO buffers the taps beside the registers. The gates on
existing registers add one cell each to paths with at least 259 ps of slack.

Known weaknesses
----------------

The keys of the two sets are always eight successive steps of the key
generator, and the 64 windows that make them satisfy three fixed linear
relations, so the 64 index bits of both sets carry at most 61 independent
bits. Two flows that share every bin of one set then share every bin of the
other with a probability of about 2^-29 rather than 2^-32. The requirement
of independent levels holds within each set.

One mutant of the hash, an inverted index of one level and set, survives the
testbench. It relabels that level's bins consistently, which no port or
register shows. The same-word bench run draws its bin patterns at random and
falls back to a random signature when no signature gives the pattern, so only
part of its planned same-word sequences are hit. The rehash run draws bins
for which a signature exists.

One mutant of the signature match survives the top's bench: its read data
register loading on writes as well as reads (``!access_write`` stuck at 1 in
the read strobe). The top takes a partition's read data only at the capture
step of its own access, and after a read the register holds that read's value
again, so by reasoning no port of the top shows it. At the partition, where
the bench sees the partition's read data after each write, the same change is
caught by the match test.

One mutant of the partition's control survives the design's own bench: a
swap request that waits is dropped after one cycle (``swap_pending & !swap``
stuck at 0). A request waits only while its partition is not ready, and the
top's rehash timer counts only while ``vd_ready`` is high, so by reasoning no
port of the top shows it. The partition bench's rehash tests, which drive the
request pin during the clear after reset, catch it.

No test had queued more than 128 packets of one flow, so bit 7 of the bin
count stuck at 0 in one level's bin words went unseen. The ``deep_standing``
test holds 300 packets of each of 16 flows a group across a swap, and catches
it.

Speed grade 1.333 GHz
---------------------

Release 1.1 is the same function at a 750 ps clock (1.333 GHz). Its latency
stays 12 cycles (9.0 ns), since the queue manager's delay line counts cycles,
and the block takes 5.33 events/ns. It is built as ``sfb_part_g1333`` and
``sfb_top_g1333`` from the frozen sources with the signature-match patch
applied, synthesized whole, so that the match logic is placed with the rest
from the start. Release 1.0's partition outline, pins, SRAM placement, die,
partition placement and bump plan are kept, so integration sees the same views
apart from timing. Setup is timed at SS with 25 ps of uncertainty and 5%
derates (10% on the SRAM), as in release 1.0. The crossings between the two
clocks and the reset inputs are bounded to one period, 750 ps.

A figure that names a run was measured in that run. Run *budget-750* timed
release 1.0's partition at 750 ps against the grade's constraints, on the
final netlist and extraction of a rebuild of run *full-size* with the same
slack (+20.9 ps of setup at SS, +11.2 ps of hold at FF). The other runs named
here were at 833 ps, and a figure without a run is derived here. Figures on
paths through an SRAM and every power and drop figure rest on the SRAM's
typical-only view and are estimates.

Cycle budget
~~~~~~~~~~~~

A register-to-register path keeps its delays, derates and uncertainty when
the period shrinks, so a path with slack S at 833 ps has S - 83 ps at 750 ps.
Less the uncertainty, 725 ps remain for the clock-to-output, the logic and the
setup time, against 808 ps in release 1.0. A slack at 833 ps given below
without a run is that of run *budget-750* plus 83 ps, on the same layout.

The kit's slow views give a cell at mid-table slew and load 19 to 25% less
delay in LVT than in RVT, and 15 to 21% less in SLVT than in LVT. Release
1.0's paths still contain many RVT cells, so LVT is the first step and SLVT
the second. In run *budget-750* every RVT cell with a negative slack at its
output took its LVT twin, and then every such LVT cell took its SLVT twin,
each step in rounds until no such cell was left. A twin has the same footprint
and pins, so the extraction still holds, and the swaps were not written to the
database. A swapped cell counts to the group of the worst path through its
output at the start of its round. The table gives each group's worst path in
run *budget-750* and the swaps that closed it, and derives the rows of the
match compare and the spine hops.

.. list-table::
   :header-rows: 1

   * - Path (worst of the group)
     - Slack at 833 ps (ps)
     - Slack at 750 ps (ps)
     - Failing endpoints
     - To LVT (cells)
     - To SLVT (cells)
   * - read-modify-write loop, ``p5_high_select_to_qf[0]`` to
       ``p6_data[47]`` of level 1 set 1, 14 cells
     - +21.5 (full-size)
     - -61.5
     - 380
     - 2,030
     - 890
   * - hash trees, ``u_hash.signature[30]`` to ``bin_index[3]`` of level 0
       set 1, 10 cells
     - +20.9 (full-size)
     - -62.1
     - 64
     - 2,360
     - 0
   * - minimum gather, ``u_decide.stage_generation[6]`` to ``p7_row0[0]``,
       19 cells
     - +43.2
     - -39.8
     - 30
     - 127
     - 0
   * - token bucket, ``u_bucket.tokens[0]`` to ``tokens[6]`` and to its
       clock gate's enable, 22 cells
     - +42.1
     - -40.9
     - 15
     - 57
     - 55
   * - configuration read, ``u_regs.access_addr[7]`` to ``cfg_rdata[4]``,
       9 cells
     - +64.6 (closure)
     - -18.4
     - 2
     - 14
     - 0
   * - P4 tag to the P5 forwarding selects, ``p4_tag`` of level 3 set 0 to
       ``p5_high_select_to_other[3]`` of level 0 set 0, 7 cells
     - +72.3
     - -10.7
     - 12
     - 11
     - 0
   * - clock gate enables of the register block and control,
       ``u_control.tick_count[0]`` to a gate's enable, 14 cells
     - +57.2
     - -25.8
     - 2
     - 10
     - 0
   * - cells on no failing path
     -
     -
     -
     - 45
     - 2
   * - SRAM read data to P5 (estimate)
     - +242.2
     - +159.2
     - 0
     -
     -
   * - match compare, signature twins to the P2 compare registers
     - at least +12.1 (eco-clocks)
     - about -14 (estimate)
     - not timed
     - not timed
     - not timed
   * - spine hops at the top (T1 to T2, T3 to T4)
     - at least +13.5 (route-clean)
     - at least -69.5
     - not timed
     - not timed
     - not timed
   * - whole partition
     - +20.9 (full-size)
     - -62.1, and +2.0 after the swaps
     - 505, and 0 after the swaps
     - 4,654
     - 947

The hash trees need no SLVT. The RVT cells of their worst path take 666 ps of
its 739 ps, so LVT gains 127 to 167 ps there against the 62.1 ps missing. The
read-modify-write loop's worst path is half LVT already (361 ps of 738 ps, the
launching flop included), and the loop still misses by 41.3 ps after the LVT
step, so nearly all the SLVT cells go there, 890 cells or about 111 a bin
pipeline. The minimum gather and the configuration read close with LVT. The
cells on no failing path had a negative slack at their output but no failing
path through it at SS.

The match compare did not exist in release 1.0's partition, and in the ECO
partition its slack is known only to be at least the ECO's worst. At synthesis
the compare into a P2 register had 335 ps (Signature-match ECO) against the
hash's 287 ps, and the hash lost 266 ps from synthesis to the routed layout.
The same loss puts the compare at about +69 ps at 833 ps and -14 ps at 750
ps. The compare is built like the hash, from exclusive-OR gates on the
signature bits and a tree 13 cells deep, and the hash closed with LVT alone.

The top was not timed at 750 ps. Its worst path at 833 ps was a scan path, so
no spine hop is more than 69.5 ps short, or 65.0 ps on the ECO top (+18.0 ps,
eco-clocks). The spine hops are mostly wire, which SLVT does not speed up, and
their split between wire and cells is measured on the grade's top.

After the swaps the partition met setup with +2.0 ps, and hold at FF with
+10.0 ps against +11.2 ps before, its worst hold path being a scan link in a
bin pipeline (run *budget-750*). The SLVT share is counted in cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - 35% share (cells)
     - SLVT needed (cells)
   * - partition of release 1.0 (full-size)
     - 31,328
     - 10,964
     - 947 (3.0%, budget-750), on release 1.0's layout
   * - partition with the match logic (eco-clocks)
     - 34,847
     - 12,196
     - not timed, about the same if the compare closes with LVT
   * - top (route-clean)
     - 16,555
     - 5,794
     - left to the grade's top runs

The count keeps release 1.0's placement, wires and drives, so it sizes the
need rather than predicting the grade's layout, whose synthesis at 750 ps
maps more of the logic to LVT from the start.

Port budgets
~~~~~~~~~~~~

The partition's budgets count from the mean clock arrival at its registers,
as in release 1.0 (Port timing). At 750 ps they keep release 1.0's shares of
the period, 30% for the event, verdict and statistics ports and 36% for the
configuration bus and reset. The scan pins are budgeted net of the top's wire.
The last column is the worst slack of release 1.0's partition against the
grade's budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
     - Release 1.0, max (ps)
     - Slack at 750 ps, budget-750 (ps)
   * - ``ev_*``, ``rehash_request``
     - func
     - 225, 0
     -
     - 250
     - +275.1
   * - ``vd_*`` (``vd_ready`` among them), ``st_*``, ``rehash_busy``
     - func
     -
     - 225, 0
     - 250
     - +278.1
   * - ``rst_n``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - func
     - 270, 0
     -
     - 300
     - +229.3
   * - ``cfg_rdata``
     - func
     -
     - 270, 0
     - 300
     - +257.8
   * - ``scan_in``
     - func
     - 500, 0
     -
     - 250
     - +63.6 (``scan_in[2]``) against 450 ps, +13.6 against 500 ps
   * - ``scan_out``
     - func
     -
     - 500, 0
     - 250
     - +25.3 (``scan_out[3]``) against 450 ps, -24.7 against 500 ps
   * - every port
     - shift (10 ns)
     - 3,000, 0
     - 3,000, 0
     - 3,000
     -

The top keeps its external delays as absolute times, 330 ps on ``ev_*`` and
``vd_*`` and 1.0 ns on the AHB-Lite ports, so a verdict has 750 - 330 - 25 =
395 ps from the T4 clock edge. The verdict outputs had at least 160.1 ps of
slack at 833 ps in run first-pass (L = 3), which leaves about 77 ps.

Each scan chain runs from a top port to a partition pin, up to about 233 um
to a north partition, with no top flop between. The top's scan ports take 30%
of the period outside (225 ps), so a flat scan path has 750 - 25 - 225 = 500
ps for the top's port-to-pin delay t and the partition's delay p between
the pin and the chain's first or last flop. The worst flat path of release
1.0, ``scan_in[14]`` to ``u_part3/scan_in[2]``, took t + p = 540.5 ps with
+17.5 ps of slack (route-clean), so every scan path of release 1.0 is at most
40.5 ps short at 750 ps. Neither level's own timing sees it, since each times
only its side of the pin (design review of the speed grade, G2). The
partition's scan pins are therefore budgeted at 225 ps plus t, which holds p
to 500 - t.

In release 1.0's partition p is 211.4 ps on ``scan_in[2]`` (750 - 25 - 450 -
63.6, run *budget-750*), so t on that chain was at most 540.5 - 211.4 = 329.1
ps. On the grade's first top, after its clock tree (run *grade-first*), t
measured 271.5 ps from ``scan_in[6]`` to ``u_part1/scan_in[2]`` and 265.4 ps
from ``u_part1/scan_out[2]`` to ``scan_out[6]``, the north chains being the
longest. The scan pins are budgeted at 225 + 275 = 500 ps in both directions,
which holds p to 225 ps, and flat timing of both levels in both modes judges
the result.

Utilization
~~~~~~~~~~~

The grade keeps release 1.0's outline, 101.088 x 125.280 um with a core of
98.496 x 123.120 um (12,126.8 um2), which was sized at 53% from the frozen
netlist (Floorplan). Sized again at 53% from the merged netlist, the outline
and the die would exceed their area ceilings of 13,200 and 58,000 um2 (design
review of the speed grade, G1), and integration's views would change. The
merged netlist fills more of the kept core, and the grade's floorplan check
holds the window derived here.

The check counts the area of every instance, SRAMs and taps included, against
the core. The merged netlist adds the patch's cells, about 376 um2 at
synthesis (342 um2 for the first version of the patch, Signature-match ECO,
and 34.2 um2 more for the present module), and the scan swap of its 643 new
flops, 0.0729 um2 each (SDFHx1 against DFFHQNx1).

.. list-table::
   :header-rows: 1

   * - Netlist and stage
     - Area (um2)
     - Use of the core
     - Source
   * - frozen, floorplan
     - 6,309
     - 52.0%
     - rebuild of full-size at floorplan, the sum of 3,680.7 um2 of cells,
       4,279 flops at 0.0729 um2, 2,247.2 um2 of SRAMs and 69.2 um2 of taps
   * - frozen, routed
     - 6,658
     - 54.9%
     - full-size
   * - ECO, routed
     - 7,236
     - 59.7%
     - eco-clocks, 4,919.6 um2 of cells with the same SRAMs and taps
   * - merged, floorplan
     - 6,732
     - 55.5%
     - derived, 6,309 + 376 + 643 x 0.0729
   * - merged, routed
     - about 7,120
     - about 58.7%
     - derived, release 1.0's growth of 349 um2 scaled by the standard-cell
       area (4,416 against 3,993 um2)

The outline script's own estimate, which adds 10% for the scan swap and
counts 104 um2 of taps, gives 52.8% and 56.2% for the same two netlists at
floorplan. The repair at 750 ps sizes and buffers more than at 833 ps, so the
routed figure is a lower estimate, and about 59% is expected.

.. list-table::
   :header-rows: 1

   * - Stages
     - Window
     - Derivation
   * - floorplan, global placement
     - 54 to 58%
     - The lower bound lies above the frozen netlist's 52.0%, so a netlist
       without the match logic fails. The upper bound leaves 2.5 points
       (about 300 um2) above the merged netlist's 55.5% for RTL patches that
       close timing.
   * - detailed placement and later
     - 54 to 61%
     - Repair adds cells, so the merged netlist stays above 55.5%, and the
       lower bound keeps 1.5 points for downsizing. The upper bound leaves
       2.3 points (about 280 um2) over the 58.7% of release 1.0's growth for
       the further repair at 750 ps, and lies above the ECO partition's
       59.7% at 833 ps.

Clock
~~~~~

The insertion cap stays 595 ps from the ``clk`` port to any flop or SRAM
clock pin, because the queue manager balances against it as an absolute
delay. At 750 ps that is 79% of the period, which moves no stage. The split
of Insertion delay holds, 300 ps to the partition clock pins, 250 ps inside a
partition and 45 ps of margin, and the SRAM clock pins are still clocked
about 50 ps early for the SRAM's hold time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (measured)
     - Grade
   * - insertion delay to every flop and SRAM clock pin
     - 134.4 to 424.6 ps over 22,066 pins (eco-clocks)
     - at most 595 ps
   * - partition registers from its ``clk`` port, at SS
     - 206.3 to 285.5 ps, mean 251.5 ps (eco-clocks)
     - 250 ps share of the cap
   * - port-register skew from the mean (5% of the period)
     - partition 12.3 ps (full-size), ECO partition 39.3 ps (eco-clocks),
       top 31.7 ps (route-clean), against 41.65 ps
     - at most 37.5 ps
   * - clock-pin slew at TT
     - ECO partition 58.2 ps (eco-clocks), top 36.6 ps (route-clean)
     - at most 60 ps

In the ECO partition the match module's registers hang on a subtree of their
own, and its twins of the access registers, which capture the ``cfg_*``
inputs and count as port registers, were clocked 39.3 ps before the mean. That
fails the grade's 37.5 ps bar, so the grade builds one clock tree for the
whole partition, with the match module's registers and clock gates as
ordinary sinks balanced to the same mean as the frozen ones. The top's port
registers, within 31.7 ps in release 1.0, keep 5.8 ps inside the new bar.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power rises with the frequency, by 1.111, and the SRAM estimate of
2.5 mW becomes 2.78 mW. Leakage stays negligible. The partition's leakage was
16 uW of 54.7 mW at the default activity (the rebuild's power report of the
final stage), and the kit's typical views give an SLVT cell about ten times
the leakage of its LVT cell, 8 to 24 nW for the cells of these paths, so even
the full SLVT share of 12,196 cells adds at most about 0.3 mW. Static drop is
linear in current on a fixed grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 ECO at 1.2 GHz (eco-clocks, estimates)
     - Grade at 1.333 GHz (derived, estimates)
     - Share
   * - SRAM power, each
     - 2.5 mW
     - 2.78 mW
     -
   * - partition power, of which SRAMs
     - 38.78 mW, 20.05 mW
     - 43.05 mW, 22.24 mW
     -
   * - partition power density over the outline
     - 3.06 W/mm2
     - 3.40 W/mm2
     -
   * - partition drop, VSS and VDD
     - 0.38%, 0.24%
     - 0.42%, 0.27%
     - 0.5%
   * - top power, partitions included
     - 162.9 mW (7.8 mW in the top's own logic)
     - 180.9 mW
     -
   * - top drop, VSS and VDD
     - 2.18%, 1.47%
     - 2.42%, 1.64%
     - 2.5%

The partition keeps its grid (Power), with 0.08 points of its share left. The
top's grid is derived again here for the higher current. With release 1.0's
grid, straps and bumps (*Integration notes*, Power and bumps), VSS reaches
2.42%, 16.9 mV of the 17.5 mV share, and would reach 2.5% at 187.0 mW, about
6 mW above the derived power. That is less than the uncertainty of an estimate
resting on the SRAM's typical-only view, and the LVT synthesis and its hold
buffers are not in it, so the grade keeps release 1.0's grid and the sign-off
IR run of its top decides. VSS has the larger drop and the fewer feeds, since
each of its 35 pads feeds one M9 strap at four points (140 feed points), where
each of the 48 VDD pads feeds two (384). The bump plan is part of the kept
footprint, so a change of the top's grid must leave the bump positions as they
are.

Figures left to the grade's runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's runs measure what is derived here: the slack of the merged
partition and its SLVT share in cells, the match compare's slack, the top's
spine hops and its SLVT share, each scan chain's port-to-pin delay t and the
scan budgets set from it, the utilization at each stage against the window,
the port-register skew of the one tree, and the power and drop at both
levels.
