Closure
=======

Runs that took the full-size top and the signature-match ECO further, each
read at global route or after the router before the next was started. The
flow files are those of the commit that carries this record; figures of
runs that were stopped name the change that followed them.

Top: clock trunk, taps and port registers
------------------------------------------

The full-size run (see *Full size*) failed sign-off on three things, each
traced to its cause in the routed database:

- Routing: the south tap, the root of its tree, five delay buffers ahead of
  it and the south pair buffer all stood within 2.5 x 2 um of the spine at
  (104, 69) um, where the pair's double-spaced clock wires leave the spine
  for the partitions' ``clk`` pins. Every remaining router violation lay
  there.
- Port skew: the placer put the event port registers of groups 2 and 3 up
  the spine towards its centre. On the taps nearest their heights they were
  clocked 55 ps after those in the band (about 365 against 310 ps at SS), and
  25 of the 295 port registers fell more than 41.65 ps before the mean.
- Clock slew: one leaf buffer of the north band's tree stood in the spine 70
  um below and 60 um west of the nine statistics registers that it drove,
  which saw 67.9 ps at TT.

The clock script now (1) puts the taps of the pairs 5.4 um nearer the centre
than the pair buffers, and each further delay buffer ahead of a trunk buffer
0.54 um further along the trunk; (2) moves a leaf buffer more than 15 um from
the middle of its registers to that middle, with the tree builder's dummy
loads; (3) hangs the event and verdict port registers on a sixth tap of their
own, balanced like the other taps, so that one tree holds them together.

Two other attempts were made and dropped:

- Port registers held in the band beside their pins during placement. The
  port skew was then settled (their clock spread 11 ps at SS at the clock
  tree), but the hold repair for the event inputs put about 1,900 buffers
  into the band with them (the input budgets count from the mean arrival, and
  the 5% derates part the two clock paths by tens of ps), the band between
  x = 60 and 160 um filled to 85%, and the router left 411 violations there
  (all at x = 138 to 156 um, y = 0 to 6 um) after four rounds. The run was
  stopped in its second pass.
- The same with the port registers' tap balanced on its own: the band still
  took 2,191 hold buffers, and setup at global route fell to -52.3 ps on the
  statistics read path (``counter_select`` to ``group_value``).

Two tool effects were found on the way. The tree builder's root nets carry
a double-spacing rule; with the sixth tree climbing the spine from the band,
the first global route round overflowed on M6 and M7 in the spine (27 after
ten iterations), and the trees' own nets now take the default rule (the trunk
keeps its double spacing). And the taps, left as PLACED, had been moved by
the legalisation after the trees: the band taps 15 um up the spine and the
pairs' taps back beside the pair buffers, so the first two runs here did not
have their taps where the script put them. The trunk buffers and taps are now
FIRM from their first legalisation.

.. code-block:: text

   run                               place     cts      global route   overflow
   full-size (before)                +2.2      +3.7     +20.4 / +17.4   0
   port registers in the band       +21.9      +2.5     +15.8 / +22.1   0
   band, port tap                   +21.9       n/a     -52.3 / +22.9   0
   port tap, taps held in place      +2.2       n/a     +13.7 / +22.4   0

(setup at SS / hold at FF in ps; "n/a" where the stage's slack was not read.)

Signature-match ECO: placement density
--------------------------------------

The placer counts a fixed cell at the target density times its area. At a
target of 0.7 the module packed the central band from 50% to 80 to 88% in 5
um bins, and the router left 107 violations there. Two targets were tried:

.. code-block:: text

   target   setup SS   hold FF   wire (GR)    overflow   router, 6 rounds + second pass
   0.70      +16.0      +10.7    301,731 um    0          60, then 107 on 52 nets
   0.25      -17.9      +13.4    334,657 um   14          stopped at global route
   0.50      +10.5      +10.9    305,728 um    0          13, then 13 on 16 nets

At 0.25 the module spread over the whole logic area and into the north SRAMs'
pin edge, where global routing overflowed. At 0.5 (with the
routability-driven mode, which widened no cell) the densest 5 um bin held
84%, and 12 of the 13 violations left sit in one spot of the central band, x
= 83 to 85 um, y = 66 to 69 um, where a new clock gate's net meets module
nets and a frozen clock leaf. A scripted stage then takes up the wires of
every net with a pin within 2 um of a violation and routes again.

The clean-up stage then put 64 clock buffers (BUFx4) under the 32 clock gates
of the module with more than 12 registers, which brought the estimated clock
slew of the module's registers at SS from 202.7 ps (routed, extracted) to
68.4 ps (placement estimate), with the latest register at 374.9 ps. Its route
ended with 0 router violations, but the stage's check for unrouted nets
failed and the database was not kept. The buffers' new nets had most likely
no global route guides, which the router needs: the stage now makes its
edits inside an incremental global route and writes the database before the
check. That form was then run (flow files of commit 0576872): 0 router
violations, no unrouted net, but the final stage's extraction read

.. code-block:: text

   clock slow: registers 238.8 to 519.1 ps, mean 269.8, SRAMs 214.8 to 239.0 ps, register clock slew up to 466.9 ps
   clock slow: the 530 registers of u_match 248.8 to 519.1 ps
   slack slow setup: worst -139.3 ps, total -2168.7 ps, 98 endpoints failing
   slack fast hold: worst -121.0 ps, total -2589.4 ps, 92 endpoints failing

The worst setup path starts at ``u_match.signature[64]_reg``, clocked at
409.7 ps against 229.4 ps at its frozen end; the worst hold paths end at
module registers clocked at up to 370.7 ps at FF. Each gate drives its
buffers across the central band, and the buffers add a level. Frozen paths
lost slack too: ``u_regs.access_addr`` to ``u_regs.cfg_rdata`` through the
module's read-back (-90.9 ps), and ``u_hash.signature`` to ``bin_index``
(-86.4 ps), whose launching register's leaf now carries the module's clock
loads (290.2 ps against at most 279.3 ps in the frozen partition). The stage
now clones each gate with more than 12 registers into copies at the middle
of each group of at most 12, on the gate's own clock net, and repairs the
module's own cells and nets with the frozen ones dont_touch.

Top: the routed run
-------------------

With the port tap, the taps held in place and the tree nets on the default
rule, global routing had no overflow, +13.7 ps of setup at SS and +22.4 ps of
hold at FF. The router left 9 violations after four rounds and 11 on 9 nets
after the second pass, of two kinds only: M4 wires against the abstract of
the mirrored east partitions at their edge (x = 109.23 um), where the
copies' M4 pins lie 12 nm off the top's M4 tracks, and M3 wires against the
power straps in the spine at x = 104.5 um. The timing ECO swapped 126 cells
to LVT. The full sign-off run with ``--record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2856 s
   PASS  lvs          7 of 7 items passed, 728 s
   PASS  slack        36 of 36 items passed, 492 s
   OPEN  routing      5 of 7 items passed, 543 s
         fail rules/Metal_Spacing/M3: 1 ...: VDD and net2779 at 105.791 18.630 um
         fail rules/Metal_Spacing/M4: 1 ...: inst:u_part2 and net379 at 109.262 60.588 um
   FAIL  clocks       16 of 17 items passed, 703 s
         fail pending/*: nothing fails under the pending row sfb_top:clocks: remove the row
   SIGNOFF FAIL sfb_top (not signed off): 28 passed; failed: clocks; open: routing

.. list-table::
   :header-rows: 1

   * - Figure
     - full-size
     - closure
   * - setup, hold (top, partitions by their views)
     - +1.1 ps, +17.2 ps
     - +14.0 ps, +15.8 ps
   * - port-register skew at SS, clock-pin slew at TT
     - 43.7 ps, 67.9 ps
     - 32.0 ps, 36.4 ps
   * - routing violations read by sign-off
     - 33
     - 2
   * - DRC, LVS
     - not run
     - clean, clean
   * - static drop (VSS, VDD), power
     - 2.05%, 153.4 mW
     - 2.05%, 1.39%, 154.0 mW (estimates)
   * - lines, branches, mutants, control mutants
     - not run
     - 98.7%, 98.7%, 28 of 30, 20 of 20

The project's own checks on this layout, with the signed partition:

.. code-block:: text

   flat: sfb_top func slow: setup wns 18.1 ps tns 0.0 ps, hold wns 37.4 ps tns 0.0 ps
   flat: sfb_top func fast: setup wns 267.4 ps tns 0.0 ps, hold wns 11.2 ps tns 0.0 ps
   flat: sfb_top shift slow: setup wns 343.8 ps tns 0.0 ps, hold wns 37.4 ps tns 0.0 ps
   flat: sfb_top shift fast: setup wns 557.4 ps tns 0.0 ps, hold wns 11.2 ps tns 0.0 ps
   insertion: 19494 clock pins from 134.4 to 420.9 ps, latest at u_part3/g_level[3].g_set[1].u_pipe.h2_data[24]_reg/CLK
   slvt: 0 of 16555 cells (0.0%), 0.0% of their area, in build/sfb_top/final.odb

Top: the last router violations
-------------------------------

The router's 11 violations on 9 nets (run above) were read in the routed
database:

- At the pin edge of the mirrored east partitions (x = 109.296 um), the
  nets into the partitions' M2 pins came down from M6 in a via stack on the
  last M3 track before the edge (x = 109.197 um), and its M4 landing ended
  68 nm from the partition's M4 blockage. The abstract blocks the whole of
  M4, so the blockage counts as wide metal, and M4's spacing table wants 72
  nm from wide metal.
- In the spine, wires beside the 90 nm M3 landings of the M2-to-M5 supply
  vias under the M5 straps (x = 104.445 to 104.535 um).

A scripted stage, ``flow/sfb_top/route_clean.tcl``, runs between routing and
the final stage. It puts an M4 blockage 0.1 um wide outside each
partition's pin edge, open for 0.1 um above and below each M4 pin, takes up
the wires of the 266 nets with an M3, M4 or M5 point within reach of those
strips and of every net of a cell within 2 um of a violation (1,175 nets in
all), and routes them again with the rest of the layout kept:

.. code-block:: text

   route_clean: 11 violations in build/sfb_top/reports/route_drc.rpt
   route_clean: 1175 nets lose their wires
   [INFO DRT-0199]   Number of violations = 2594.   (round 0)
   [INFO DRT-0199]   Number of violations = 0.      (round 4)
   route_clean: 0 violations left

The stage took 23 minutes on seven threads. The threshold swaps of the timing
ECO are still computed on the routed database before the clean-up, which
moves no cell, and the final stage applies them to the cleaned-up one.

The full sign-off run with ``--record`` on it (run route-clean, flow files of
commit bbde476) ended SIGNOFF PASS:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 308 s
   PASS  slack        36 of 36 items passed, 466 s
   PASS  clocks       16 of 16 items passed, 625 s
   PASS  lvs          7 of 7 items passed, 693 s
   PASS  mutants      2 of 2 items passed, 2285 s
   PASS  drc          3 of 3 items passed, 2970 s
   SIGNOFF PASS sfb_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - closure
     - route-clean
   * - router violations; routing violations read by sign-off
     - 11; 2
     - 0; 0
   * - setup, hold (top, partitions by their views)
     - +14.0 ps, +15.8 ps
     - +13.5 ps, +16.0 ps
   * - port-register skew at SS, clock-pin slew at TT
     - 32.0 ps, 36.4 ps
     - 31.7 ps, 36.6 ps
   * - static drop (VSS, VDD), power
     - 2.05%, 1.39%, 154.0 mW (estimates)
     - 2.05%, 1.39%, 154.0 mW (estimates)
   * - lines, branches, mutants
     - 98.7%, 98.7%, 28 of 30
     - 98.7%, 98.7%, 28 of 30

The worst setup is now the scan path from ``scan_in[14]`` into
``u_part3/scan_in[2]``, whose nets were among those routed again. The
project's own checks on this layout, with the signed partition:

.. code-block:: text

   flat: sfb_top func slow: setup wns 17.5 ps tns 0.0 ps, hold wns 37.4 ps tns 0.0 ps
   flat: sfb_top func fast: setup wns 266.1 ps tns 0.0 ps, hold wns 11.2 ps tns 0.0 ps
   flat: sfb_top shift slow: setup wns 344.8 ps tns 0.0 ps, hold wns 37.4 ps tns 0.0 ps
   flat: sfb_top shift fast: setup wns 558.9 ps tns 0.0 ps, hold wns 11.2 ps tns 0.0 ps
   insertion: 19494 clock pins from 134.4 to 421.1 ps, latest at u_part3/g_level[3].g_set[1].u_pipe.h2_data[24]_reg/CLK
   slvt: 0 of 16555 cells (0.0%), 0.0% of their area, in build/sfb_top/final.odb
   scan_shift: 20 chains of sfb_top shift 1070 bits each

Signature-match ECO: clock gate copies and repair
-------------------------------------------------

The clean-up stage with the clock gates cloned (flow files of commit
5522696) put 32 copies on 33 gates, at most 12 registers to a gate, on the
gates' own clock nets. At placement estimates the module's registers were
clocked 248.6 to 357.4 ps at SS, with 112.8 ps of clock slew, and repair of
the module's own cells and nets found little to do (setup +4.8 ps, one
buffer, 11 cells resized, 3 hold buffers). The 3,280 nets of the module's
cells lost their wires. The router held 13,720 violations after its first
round, 81 from the seventh to the ninth, and 27 after ten (14 metal spacing,
5 shorts, 4 end-of-line keep-out, 2 end-of-line spacing, one cut short, one
cut spacing), in 90 minutes on eight threads. The final stage's extraction
of that layout:

.. code-block:: text

   clock slow: the 530 registers of u_match 248.3 to 379.3 ps
   clock slow: registers 238.7 to 379.3 ps, mean 267.1, register clock slew up to 145.6 ps
   slack slow setup: worst -106.6 ps, total -3336.4 ps, 112 endpoints failing
   slack fast hold: worst -36.8 ps, total -433.5 ps, 37 endpoints failing
   eco_match_clock_gate_29/ENA           320.00  503.78 -183.78 (VIOLATED)

Against the buffered layout, the module's latest register came 140 ps
earlier, setup from the module's registers no longer leads, and hold at FF
went from -121.0 to -36.8 ps. What leads now are frozen paths that the ECO
runs through:

- ``u_regs.access_addr`` to ``u_regs.cfg_rdata`` (-106.6 ps): the read-back
  now passes the module's address decode and its 8 x 65-bit read mux in the
  same cycle, nine cells after a tap inverter.
- ``u_hash.signature`` to ``bin_index`` and to ``u_control.p2_touch``
  (-104.1 and -75.9 ps): the signature registers now also drive the
  module's compare logic through their taps.
- Slew on the module's long nets (58 pins over 320 ps at SS, the worst the
  enable of a gate copy, 503.8 ps): the routed nets run well past what the
  placement estimates that repair used allowed for, in the central band that
  the module shares with the hash and register blocks.

These are limits of the ECO's logic placement and pipeline rather than of
the router: the read-back and the compare each need a register stage or
the module's cells need room away from the band, which is a change to the
patch and to the layout stage. A second clean-up stage (commit 430889f) took up the wires of the 842 nets
near the 27 violations and routed again: 5,846 violations after its first
round and 1,129 after its second, and then the router stopped in its third
round with DRT-1231 (``u_draw.state[6]_reg/SI`` has no access point), on a
net that the stage had not touched. The stage was taken out again, and the
final stage reads the reroute stage's database, whose figures are those
above.

The partition's sign-off run on that layout (``make signoff-part-eco``,
flow files of commit 765aba6, without ``--record``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 201 s
   FAIL  electrical   7 of 13 items passed, 211 s
         fail slew/func/SS: 58 pins over; worst eco_match_clock_gate_29/ENA 0.5038 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.10664 ns (at least 0), u_regs.access_addr[1]_reg/QN to u_regs.cfg_rdata[9]_reg/D; 112 of 10340 endpoints miss
         fail hold/func/FF: -0.036773 ns (at least 0), g_level[1].g_set[1].u_pipe.p5_data[34]_reg/QN to g_level[1].g_set[1].u_pipe.p5_low_select_to_p[4]_reg/SI; 41 of 10340 endpoints miss
   FAIL  lvs          6 of 7 items passed, 255 s
         fail shorts: 3 shorts: VSS to _22607_, _22625_ to u_match._0393_ to u_match._2230_, net2457 to net2617
   FAIL  clocks       5 of 10 items passed, 359 s
         fail port_skew/func/SS/clk: 0.088829 ns (at most 0.04165), u_match.signature[99]_reg/CLK at 0.3559, mean 0.2671; 3 of 132 port registers over
         fail slew/func/TT: 120 ps (at most 60), u_match.signature[333]_reg/CLK; 142 of 4809 pins over
   FAIL  routing      4 of 16 items passed, 840 s
   FAIL  drc          3 of 6 items passed, 924 s
   PASS  mutants      2 of 2 items passed, 942 s
   PASS  ir           2 of 2 items passed, 1116 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sfb_part_eco (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical, record

The frozen table (ports, pins, pin order, outline, placement, clock tree)
and equivalence with the resynthesized patched RTL hold, as do the bench,
coverage, mutants, power, IR and the ECO's goals on added, moved, removed and
resized cells. The router's 27 violations stand as routing, DRC (6 markers
in M4 spacing and bends, at x = 60 to 85 um) and LVS (3 shorts) failures.
The clock slew at TT and the skew of the port registers come from the
module's registers (``u_match.signature``), whose gate copies still drive
groups spread over tens of microns. The record row was not written, since
the run was made without ``--record``.

Signature-match ECO: registered compare, own clock subtree, incremental routing
-------------------------------------------------------------------------------

Three changes followed the sign-off run above (flow files of commit 98bf547):

- The patch registers each entry's compare at P2 (``p2_equal``, eight flops)
  and gates the two P3 touch tags with ``p2_skip``, in place of the P2 touch
  tags with the unregistered compare, so that no frozen path gains a
  comparator. The bench, coverage and mutants pass on the patched copy at
  both levels.
- The module's 33 gates (with 32 copies, at most 12 registers each) and its
  ungated registers hang on a subtree of their own: a buffer on
  ``clknet_0_clk``, a root buffer and 16 group buffers, so that no frozen
  clock net gains a gate or a register.
- Only the 122 frozen nets that gain a pin lose their wires, inside an
  incremental global route; every other frozen net keeps the signed wiring.
  The reroute stage first repairs the module's own cells and nets on the
  routed ECO's extracted parasitics, then takes up the wires of the nets near
  the router's last violations.

.. code-block:: text

   eco_placed: slow           23.2        0.0       37.3        0.0   (setup, hold wns and tns, placement estimates)
   eco_placed: fast          401.2        0.0       14.4        0.0
   [INFO DRT-0199]   Number of violations = 13060.   (round 0, 11 minutes)
   [INFO DRT-0199]   Number of violations = 12.      (round 8)
   route: 7 nets in violations after the second pass   (12 violations, 30 more minutes)
   eco_routed: slow         -259.1    -5310.8       30.5        0.0   (extracted, before repair)
   reroute: repair added 23 cells and changed 253 nets
   reroute: 221 nets lose their wires
   [INFO DRT-0199]   Number of violations = 4530.    (round 0)
   reroute: 0 violations left                        (round 9)
   clock slow: the 537 registers of u_match 203.1 to 276.2 ps
   slack slow setup: worst -57.4 ps, total -670.1 ps, 38 endpoints failing
   slack fast hold: worst 10.2 ps, total 0.0 ps, 0 endpoints failing

The layout stage took 98 minutes on eight threads and the reroute stage 63.
The router ended clean. Extracted before repair, the module's own paths were
the worst: the compare into ``p2_equal`` (-259.1 ps), launched by a signature
register whose output net, routed again with the module's tap on it among
wires that stayed, reached 20.6 fF and 263 ps of slew, and captured by a
module register clocked 96 ps earlier than the signature register; and the
enables of the module's gate copies. Repair on the extracted wires sized 115
cells and added 23, and the final extraction's worst paths are now frozen
ones whose launching registers carry a module tap:

- ``u_regs.access_addr[1]`` to ``u_regs.cfg_rdata[7]`` (-57.4 ps), every
  cell of it frozen but the OR: the register's output net carries 25.0 fF
  and 322.6 ps of slew, 184.7 ps from clock to output.
- ``u_hash.signature[59]`` to ``bin_index`` (-45.0 ps): the output net 24.3
  fF, 310.6 ps of slew, 186.1 ps from clock to output.
- Slew on frozen nets over the 320 ps limit at SS, up to 559.7 ps, among them
  ``u_regs.access_data[12]``'s output (514.2 ps), which carries a tap.

A tap on a frozen register's output reroutes that net among wires that stay,
and the frozen paths from it pay for the detour. The next layout feeds the
module from the data inputs of those registers instead, into twins of them
in the module (see the plan, Signature-match ECO).

The partition's sign-off run on that layout (``make signoff-part-eco``, flow
files of commit 98bf547, without ``--record``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 310 s
   FAIL  electrical   7 of 13 items passed, 369 s
         fail slew/func/SS: 33 pins over; worst _48104_/A1 0.5597 ns (at most 0.32), _47059_/B 0.5552 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 373 s
         fail setup/func/SS: -0.057419 ns (at least 0), u_regs.access_addr[1]_reg/QN to u_regs.cfg_rdata[7]_reg/D; 38 of 10354 endpoints miss, by 0.6701 ns in all
   PASS  routing      6 of 6 items passed, 773 s
   FAIL  clocks       8 of 10 items passed, 821 s
         fail slew/func/TT: 105.27 ps (at most 60), u_match.signature[392]_reg/CLK; 62 of 4816 pins over
   PASS  drc          3 of 3 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1067 s
   PASS  mutants      2 of 2 items passed, 1072 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sfb_part_eco (not signed off): 26 passed; failed: slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - gate copies, full reroute (765aba6)
     - registered compare, incremental (98bf547)
   * - router violations; routing, DRC, LVS at sign-off
     - 27; fail, fail (6), fail (3 shorts)
     - 0; clean, clean, clean
   * - setup at SS, hold at FF
     - -106.6 ps, -36.8 ps
     - -57.4 ps, +10.2 ps
   * - pins over the slew limit at SS
     - 58 (module nets)
     - 33 (frozen nets with module taps)
   * - clock slew at TT; port-register skew
     - 120 ps; 88.8 ps
     - 105.3 ps; within 41.65 ps
   * - checks passed
     - 23
     - 26

Routing, DRC and LVS are clean, and the port-register skew now passes. The
clock slew at TT comes from the gate copies, which the layout stage splits by
count only: a copy drove 8 registers spread over up to 68 um. The reroute
stage now also splits each gate of the module until no group of its
registers spreads over 20 um (94 more copies on this layout). The setup and
slew misses are on frozen nets that carry module taps, which the next
layout's twins take away.

The layout of that run was drawn from its GDS with the picture script of
``make pictures-eco``: the module's cells filled the east half of the logic
area more densely than the frozen cells around them. That picture has since
been replaced by the read data register layout's (below).

Signature-match ECO: twins of the access and signature registers
----------------------------------------------------------------

The flow files of commit 22e97a4 feed the module from the data inputs of the
access and signature registers into 90 twins in the module, clock it at the
frozen registers' mean, route once, and split the gates' register groups by
spread in the reroute stage. Its layout was run in a build folder of its own,
with seven threads for the layout stage (the flow's default is eight). What
had run when this record was written:

.. code-block:: text

   eco: 627 scan flops, 33 clock gates, 140 clock sinks on the tree
   clock slow: frozen registers' mean 259.4 ps, the module's mean 259.9 ps, 220.2 to 298.5 ps
   eco_placed: slow           21.3        0.0       35.0        0.0   (placement estimates, after repair)
   eco_placed: fast          350.1        0.0       10.4        0.0
   [INFO DRT-0199]   Number of violations = 15103.   (round 0)
   [INFO DRT-0199]   Number of violations = 144.     (round 8)
   route: 101 nets in violations
   eco_routed: slow         -180.9    -3220.4       -9.4      -27.2   (extracted, before repair)
   eco_routed: fast          274.5        0.0      -48.4     -539.2
   reroute: 110 more gate copies on 65 gates, no group spread over 20 um
   reroute: repair added 106 cells and changed 497 nets

Repair on the extracted wires left one class of setup miss, into the read
data register ``u_regs.cfg_rdata`` (-41.6 ps in repair's estimate, with the
new nets' wires not yet routed), and mended hold to +6.7 ps with 85 buffers.
That class was first taken for the module's own read-back; the final stage's
path report (below) shows it running through the frozen read mux.

The session that ran this layout ended in the reroute stage, which was then
run again from the saved layout-stage database. It did not route clean, and
its final stage (``flow/sfb_part_eco/final.tcl``, OpenROAD on the extracted
layout) read:

.. code-block:: text

   reroute: 110 more gate copies on 65 gates, no group spread over 20 um
   reroute: repair added 106 cells and changed 497 nets
   reroute: 144 violations in build/sfb_part_eco/reports/eco_route_drc.rpt
   reroute: 791 nets lose their wires
   reroute: 113 violations left
   clock slow: the 627 registers of u_match 211.3 to 424.1 ps
   slack slow setup: worst -105.8 ps, total -433.6 ps, 20 endpoints failing
   slack fast hold: worst -104.0 ps, total -1948.8 ps, 74 endpoints failing
   eco_match_clock_regroup_96/SE         320.00  652.18 -332.18 (VIOLATED)
   eco_match_scan_link_3/A               320.00  340.53  -20.53 (VIOLATED)
   _48502_/A                             320.00  499.98 -179.98 (VIOLATED)

No sign-off run was made on it. Three causes were read from it, and the flow
files of the next layout carry a fix for each:

- The gate copies that the reroute stage adds join nets whose parasitics come
  from the extraction before them, so repair sees the test enable and enable
  nets as they were, and the copies' registers are clocked up to 424 ps at
  SS. The split by spread now happens in the layout stage, with the split by
  count, ahead of repair and routing.
- The entry buffer of each scan chain's module share sat beside the module's
  first flop, up to 86 um from the last frozen flop, whose output net then
  reached 340 ps of slew; the module's last flop drove the scan output's port
  buffer over 73 um (500 ps). The entry buffer now sits beside the last
  frozen flop, and an exit buffer beside the port buffer.
- The 144 violations after the layout stage sat at the south-east corner of
  the SRAM of level 1, set 0 (x 50 to 70 um, y 80 to 100 um), and the
  neighbour rip-up took 791 nets, a frozen clock leaf among them: the frozen
  read path from ``u_regs.access_addr[7]`` was launched 28 ps later than in
  the signed layout. Clock nets near a violation now keep their wires unless
  the violation names them.

The read-back misses of this layout (-56.2 ps at ``u_regs.cfg_rdata[4]``)
run through the frozen read mux, not the module's, and so did the -57.4 ps
of the layout of commit 98bf547 (its cells ``_47583_`` to ``_47661_`` are
frozen). The frozen path has +64.6 ps in the signed layout (OpenROAD, signed
parasitics), and the ECO adds the OR gate at the register's input (51 ps at
SS) and the later launch.

Signature-match ECO: the access address registered decoded
----------------------------------------------------------

Commit beff281 registered the module's access address decoded, as 33
selects (one for each of the module's registers), so that the module's own
read-back into the OR before ``u_regs.cfg_rdata`` became an AND-OR of the
selects. Reads and writes see the same selects in the same cycle as they saw
the address compares, so the module's behaviour is unchanged cycle for
cycle; bench, coverage and mutants passed at the partition (15 of 15,
100%/100%, 100%/95.0%) and bench and coverage at the top (16 of 16,
98.8%/98.7%). A read data register loaded one cycle ahead from the bus
address was considered and not taken, since its mux would sit in the input
path after the ports' 300 ps budget.

Its layout (flow files of that commit, seven threads, own build folder)
routed clean in the layout stage and stayed clean through the reroute
stage, which still copied gates on the routed layout (29 copies). Its final
stage read:

.. code-block:: text

   clock slow: the 652 registers of u_match 218.8 to 312.2 ps
   slack slow setup: worst -60.2 ps, total -766.5 ps, 23 endpoints failing
   slack fast hold: worst 2.3 ps, total 0.0 ps, 0 endpoints failing
      -60.2      8  cfg_addr[4] -> u_match.select_signature[10]_reg/D
      -24.9      9  u_regs.access_addr[7]_reg/QN -> u_regs.cfg_rdata[7]_reg/D
      -22.3      9  u_hash.signature[59]_reg/QN -> u_hash.g_set[0].g_level[3].bin_index[7]_reg/D
   eco_match_scan_link_3/A               320.00  398.99  -78.99 (VIOLATED)

The decode moved into the input path: after the port's budget and the
frozen hold buffers (125 ps) it had about 300 ps, and the selects, spread
over the module and clocked at 202 ps against the port's reference of 301
ps, missed by up to 60.2 ps. The module's own read-back had not been among
the failing paths of the twins layout either. The decode therefore goes back
to the read side, and the patch returns to the twin of ``access_addr``.

The paths that missed at ``u_regs.cfg_rdata`` in this layout and the
earlier ones run through the frozen read mux. Traced cell by cell, the path
from ``u_regs.access_addr[7]`` to ``cfg_rdata[4]`` has +64.6 ps in the signed
layout (OpenROAD, signed parasitics) and -15.7 ps here: the OR at the
register's input costs 43 ps, coupling to the module's wires adds 2.9 fF to
the frozen net ``_23931_`` (about 30 ps), and the launch clock is 12.5 ps
later. The patch therefore gives the module a read data register of its own,
loaded on every read as the register block's is, and ORs the two after their
registers, at the inputs of the ``cfg_rdata`` port buffers, where the output
path has several hundred ps to spare. Both registers clear at reset and each
is zero outside its own registers, so the port sees the same value in every
cycle as before. The module has 643 flops and 434.9 um2.

On the patched sources with the module's read data register (``signoff run``
with ``--only``): partition bench 15 of 15, coverage 100%/100%, mutants
100%/95.0%; top bench 16 of 16, coverage 98.8%/98.7%.

Signature-match ECO: read data register, gates split ahead of routing
---------------------------------------------------------------------

The flow files of commit 5c9f7fc carry the module's read data register (the
OR at the ``cfg_rdata`` port buffers), the gate split by count and by spread
in the layout stage, the scan links beside the frozen chain ends, a clock
subtree of root, 8 middle buffers and 64 group buffers, and the reroute
stage that moves the module's cells out of the layout stage's crowded spots.
Commit 825ef5d had a root that drove all 64 group buffers: its net routed to
900 ps of slew at SS, the routed layout read -268.7 ps setup and -255.7 ps
hold, and that run was stopped in its reroute stage. The run of 5c9f7fc
(own build folder, eight threads) read:

.. code-block:: text

   eco: 643 scan flops, 34 clock gates, 141 clock sinks on the tree
   clock: 34 gates and 148 copies, 323 sinks of the module's tree
   clock: 64 group buffers under 8 middle buffers and the root
   clock slow: frozen registers' mean 259.4 ps, the module's mean 227.8 ps, 200.1 to 244.4 ps
   scan: chain 0, 1069 frozen and 161 new flops
   eco_placed: slow           29.2        0.0       34.8        0.0   (placement estimates)
   eco_placed: fast          340.1        0.0       14.4        0.0
   [INFO DRT-0199]   Number of violations = 14.      (round 8)
   eco_routed: slow          -90.3    -3419.8       30.2        0.0   (extracted, before repair)
   eco_routed: fast          296.6        0.0        7.6        0.0
   reroute: repair added 19 cells and changed 70 nets
   reroute: 14 crowded spots, 216 of the module's cells moved out
   reroute: 141 nets lose their wires
   [INFO DRT-0199]   Number of violations = 29042.   (round 0 of the reroute)

Register clock slew came to 42.0 ps at SS after placement (72.4 ps with the
gates split on the routed layout). The root is now the tap itself, so the
module is clocked 31.6 ps ahead of the frozen registers' mean: no ungated
frozen net is earlier than ``clknet_0_clk``, which the tap choice took. Repair
on the extracted wires ended at -5.5 ps at SS (its estimate, with the
repaired nets not yet routed), on the frozen hash path into
``u_hash.g_set[1].g_level[0].bin_index[3]``, which repair may not change,
and at +7.6 ps of hold at FF.

The reroute stage then moved 216 of the module's cells out of the 14 crowded
spots and routed again. It did not converge: the router's rounds read 29,042,
6,109, 4,203, 3,047, 2,698 and 2,531 violations, and the run was stopped in
its seventh round. The moved cells went up to 11.7 um, and their nets lost
their wires; why the router then gained so little per round was not taken
further, since the stage without the move (below) took the same layout down
to one violation.

Signature-match ECO: reroute without the move, strap move and spacing
---------------------------------------------------------------------

The reroute stage no longer moves the module's cells. It takes up the wires of
every signal net with a pin within 2 um of a layout-stage violation, routes
again, and widens the reach to 4 and then 6 um around what is left. On the
same layout stage (flow files of commit 5c9f7fc up to the layout stage):

.. code-block:: text

   reroute: repair added 19 cells and changed 70 nets
   reroute: 14 violations in build/sfb_part_eco/reports/eco_route_drc.rpt
   reroute: 794 nets within 2.0 um lose their wires
   [INFO DRT-0199]   Number of violations = 6493.   (round 0; then 1005, 580, 161, 61, 10, 5, 5, 1, 1, 1)
   reroute: 554 nets within 4.0 um lose their wires
   [INFO DRT-0199]   Number of violations = 4170.   (round 0; then 483, 245, 102, 47, 1, 1, 1, 1)
   reroute: 1037 nets within 6.0 um lose their wires
   [INFO DRT-0199]   Number of violations = 5941.   (round 0; then 639, 315, 38, 6, 5, 5, 1, 1, 1, 1)
   reroute: 1 violations left

The one violation left is an M3 spacing between the VDD strap and the module's
net ``u_match._0117_`` at (82.89, 64.51), where the input pin A1 of
``u_match._3849_`` (OAI21x1) lies under the strap. Taking up wider
neighbourhoods cannot clear it, since the strap does not move.

On the extracted wires of the rerouted layout (OpenSTA, SS) setup reads
-64.1 ps (TNS -71.0 ps) and hold +7.5 ps at FF:

.. code-block:: text

   u_match.match_read_data[11]_reg/D              1033.7 1097.8  -64.1 (VIOLATED)
   u_hash.g_set[1].g_level[0].bin_index[3]_reg/D  1032.0 1039.0   -7.0 (VIOLATED)
   u_hash.g_set[0].g_level[3].bin_index[1]_reg/D  1023.4 1020.3    3.1 (MET)

The worst path runs from ``u_match.access_addr[1]`` through the module's read
mux, where ``u_match._3435_`` (NOR2x1) drives 27.1 fF at 347 ps of slew and
the repair buffer ``eco_match_route_repair_7`` (BUFx2) 31.8 fF. Repair had
met this path on estimated wires before the reroute, so the module needs a
repair round on the rerouted wires.

The final stage on this layout (same flow, one router violation left) reads:

.. code-block:: text

   clock slow: registers 206.0 to 284.6 ps, mean 251.3, SRAMs 207.3 to 225.2 ps, register clock slew up to 75.8 ps
   clock slow: the 643 registers of u_match 206.0 to 259.4 ps
   slack slow setup: worst -64.1 ps, total -71.0 ps, 2 endpoints failing
   slack fast hold: worst 7.5 ps, total 0.0 ps, 0 endpoints failing
   u_match._3444_/A                      320.00  416.22  -96.22 (VIOLATED)
   u_match.signature[138]_reg/SI         320.00  381.40  -61.40 (VIOLATED)

Fourteen pins of the module are over the 320 ps slew limit at SS. Most of them
were over it by about as much before the repair round (for example
``u_match.signature[138]_reg/SI`` at 382.1 ps and 381.4 ps), so repair left
their nets alone. The repair round opens a net only where every pin is on the
module's cells; whether these nets carry a frozen pin, such as the scan input
of a frozen flop after a module flop in the chain, was not checked.

The frozen hash path from ``u_hash.signature[30]`` into
``u_hash.g_set[1].g_level[0].bin_index[3]`` has +20.9 ps in the signed layout
and -5.5 ps on the layout stage's extracted wires:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Signed partition
     - Layout stage
   * - launch clock at the register
     - 268.1 ps
     - 283.2 ps
   * - capture clock at the register
     - 1,056.7 ps
     - 1,061.0 ps
   * - data, register to D
     - 739.1 ps
     - 754.8 ps
   * - load of ``clkbuf_4_13__f_clk_regs``
     - 23.5 fF
     - 28.6 fF
   * - loads of ``place3442``, ``place3441``, ``_31068_``, ``_31132_``
     - 44.3, 27.4, 9.1, 6.4 fF
     - 45.9, 28.4, 9.8, 7.7 fF

No pin was added to these nets, so the added load is the coupling to the
module's wires beside them, which the extraction counts to ground. Repair may
not resize frozen cells (the ECO's goal of no resized cell).

A stage after the reroute (commit 7ffcadc) tried both fixes on the rerouted
database. It moved ``u_match._3849_`` past the strap and legalised it with
every other cell locked, but legalisation put it back on its own site
(82.836, 64.53), so the strap violation stayed. It gave the 93 signal nets of
the setup paths within 10 ps of failing at SS a rule that keeps the
neighbouring track on each side empty and routed them again: the router read
7,730 violations in its first round and 7,937 in its second, and the run was
stopped. The stage was taken out of the flow again. A placement blockage over
the strap spot during legalisation, and spacing for a few nets only, the
frozen ones of the failing paths, are what the next run has to try.

The final stage's layout, drawn from its GDS with the picture script of
``make pictures-eco`` (the reassembled top's picture does not exist yet), is
``runs/sfb_part_eco_final.png``.
