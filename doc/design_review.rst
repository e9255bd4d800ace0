Design review
=============

The plan was reviewed before design work by engineers who had no part in it and
who read only the requirements and the plan. Each finding below comes with the
case that fails, and the plan was changed for each. The last column names the
test or run that covers the finding. R7 comes from a second review of the
plan, made once the RTL was written. R8 and R9 were found after the first full
pass, and R10 to R13 come from a third review, of the plan as changed for
them, by an engineer who had read neither the plan nor the requirements
before. That review also held that the verdict
outputs could not meet their output delay with T4 clocked at the partitions'
register arrival. It does not hold, because the port budgets count from the
mean clock arrival at the registers (see the plan, Port timing), and the top's
sign-off timing run checks those ports.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Event n updates bin 2w and event n+3 updates bin 2w+1 of the same
       word. The write of n lands on the edge at which n+3's read address is
       latched, and forwarding by 8-bit bin index does not match, so n+3 builds
       on an undefined read and writes back a wrong neighbour bin.
     - high
     - The read, update and history registers hold whole 64-bit words and
       forwarding is selected by the 7-bit word address. Whole words are
       written with the mask at all ones. The SRAM simulation model returns X
       on a read that meets a write to the same word.
     - Bench run ``test=same_word``: events n to bin 2w with n+1, n+2 and n+3
       to bin 2w+1, and a scrub operation meeting events, on the X-returning
       model.
   * - R2
     - A standing unresponsive flow has 400 packets queued at a swap. The
       retired set restarts from zero under new keys, and the dequeues of those
       packets drive it to zero, so the flow is not penalized after the next
       swap, and every dequeue at zero counts as an underflow.
     - high
     - Each verdict carries the generation, the parity of the swap count. The
       queue manager returns it with the dequeue, and a dequeue of the previous
       generation updates the active set only. The rehash interval must exceed
       the longest stay of a packet.
     - Bench run ``test=standing``: a standing unresponsive flow across
       at least two swaps, checked against the model, with the underflow count
       zero.
   * - R3
     - With a toggle handshake, a core reset while a read's request toggle is
       in flight leaves the two sides' toggles out of step. Every later read
       then completes at once with the previous data, or a held write is
       replayed after the reset.
     - high
     - Four-phase request and acknowledge, each level through a two-flop
       synchronizer. A request starts only while the acknowledge is low. Each
       domain's reset state is synchronized into the other, the fabric side
       answers ERROR while it sees the core in reset, and each reset's minimum
       length covers the other side's synchronizer and the handshake's return
       to idle.
     - Bench run ``test=reset_sweep``: each domain reset alone in each
       cycle of a read and of a write, then known registers read back with data
       and response checked.
   * - R4
     - A fabric reset clears the held address and write data on an ``hclk``
       edge inside the core's capture of them, giving a write to a mixed
       address.
     - high
     - The held address, write data and read data registers have no reset.
       They change only when a new request starts, which waits for the
       acknowledge to be low.
     - Bench run ``test=reset_sweep`` with writes, reading back every
       register afterwards.
   * - R5
     - The sign-off power adds 2.5 mW to each SRAM on top of the 1.345 pJ per
       edge that the kit's view states on both clock pins, about 9 mW per SRAM
       in all, so both IR shares fail only at layout sign-off.
     - high
     - Each SRAM counts 2.5 mW in all. Power analysis reads a run-time copy of
       the SRAM view without its internal-power groups, made by a committed
       script, with timing unchanged.
     - The partition's sign-off power report, with 2.5 mW for each SRAM
       instance, recorded in the run records.
   * - R6
     - At 2.5 mW per SRAM the partition draws about 3.1 W/mm2. With bumps 50
       um apart and one feed point each, the top's drop is about 5%, against a
       2% share.
     - high
     - The 3% budget is split as 2.5% at the top and 0.5% in the partition.
       Bump sites are at most 35 um apart for each rail, each fed at several
       points along the M9 straps under its pad. The plan derives pitch and
       strap widths from the budget.
     - The top's and the partition's sign-off IR runs, compared with the hand
       estimate in the plan.
   * - R7
     - With a rehash interval of 100,000 cycles, a group that carries an event
       in every cycle stalls the scrub after a swap, so the next periodic
       request waits and its swap comes late, near cycle 199,200. The request
       at 200,000 then swaps again at once. A packet enqueued just before the
       late swap and dequeued after the next one carries a generation bit that
       reads as current, so its dequeue is applied to both sets, whose keys
       have both changed, and decrements other flows' bins.
     - high
     - A swap request that arrives while a swap is pending or a scrub is
       walking is discarded, so a partition's swaps are never closer together
       than the rehash interval.
     - Bench run ``test=rehash_stall``, and a bench assertion in every run
       that a partition's swaps are at least REHASH_CYCLES apart.

   * - R8
     - Three hash levels give each partition six bin pipelines and the die 24
       SRAMs, while the requirements ask for eight pipelines a partition, a
       minimum gathered from four SRAMs and 32 SRAMs on the die. L = 3 had
       been chosen to meet a cell estimate, which is only an estimate.
     - high
     - L = 4. The planned size is corrected to what synthesis gives (27,676
       cells), and the outline and die are derived again at 53%.
     - The synthesis and floorplan reports of run *full-size* (eight SRAMs a
       partition, 32 on the die), and the bench at L = 4.
   * - R9
     - The keys of one set were successive 64-term steps of the recurrence
       a(n+71) = a(n+6) ^ a(n), which ties bit 7 of each level's index to bits
       6 and 0 of the previous level's for every signature. The 32 index bits
       of a set carried at most 29 independent bits, so two flows that meet in
       one level meet in the next far more often than independent levels
       allow, and the bench found no signature for many bin patterns.
     - medium
     - The recurrence is a(n+71) = a(n+35) ^ a(n), for which the 32 windows
       that make one set's keys are linearly independent, so the matrix from
       the signature to a set's indexes has full rank for all but about
       2^-32 of generator states.
     - A bench assertion of full rank for every key set after reset and
       after every swap, which fails on the first-pass keys (rank 29 of 32).
       The same-word run now reaches 800 of its 800 planned sequences and the
       rehash run 32 of its 32 planned drains.
   * - R10
     - A row that ends at an SRAM keep-out is fed from one side only, and the
       nearest strap of a net could be 2.2 um from its end. The first pass's
       worst drop, 0.44% against the partition's 0.5% share, was a clock
       buffer at such an end, and L = 4 adds about 30% more logic power and
       more row ends.
     - medium
     - The SRAM block starts 0.54 um in from the core's edge, the channels are
       0.216 um wider and the pairs of a row stand 1.08 um apart, which puts a
       strap of each net within 1.5 um of every such row end. The plan states
       that drop is taken of the 0.7 V nominal supply.
     - The partition's sign-off IR run in run *full-size*.
   * - R11
     - The channel between the two SRAMs of a level is sized for the 256
       read-data registers, but both pipelines' P5, P6 and history words, about
       600 registers with the loop logic, are meant to sit in it. If they spill
       into the central band, the one-cycle loop runs across the SRAM's pin
       column.
     - medium
     - No change to the channel. Spilled registers sit beside the channel's
       open end, and the loops close with margin.
     - The P6 loop paths at L = 4: +20.2 ps at SS after the clock tree, and
       the partition's sign-off setup in run *full-size*.
   * - R12
     - The keys of the two sets are always eight successive generator steps,
       and their 64 windows satisfy three fixed linear relations, so two flows
       that share every bin of one set share every bin of the other with a
       probability of about 2^-29 rather than 2^-32.
     - low
     - Stated in the plan under Known weaknesses. The requirement of
       independent levels holds within each set.
     - No test. The relations were found by computing the rank of the 64
       windows over GF(2).
   * - R13
     - 595 Mpps with two events a packet is 1,190.5 M events/s in 1,200 M
       cycles/s, one free cycle in 126 rather than the one in 120 that the
       specification stated, so a scrub takes about 16,200 cycles on average.
     - low
     - The specification gives the corrected rate. The reset value of
       REHASH_CYCLES (65,536) still leaves room for the scrub.
     - Specification text. The bench run ``test=rehash_stall`` stalls a
       scrub across several requests.

The third review also held that an operation four places behind another on
the same word, hashed in the cycle of a swap, would miss the first one's
update, whose write the swap cancels. It does not hold: the pipeline has a
third history register for that case (see the plan, The read-modify-write
loop), whose text had not been updated. It also asked for the pin edges of
the resets and scan ports, which the plan now gives, and whether the
insertion-delay cap is checked with the 5% late derate, which it is (the
insertion-delay check reads late arrivals with the mode's derates).

The first review also recomputed the partition area and SRAM rows, the pin counts on
both edges, the die width with a 12 um spine, the 12 stages against their
places, the SRAM read path, the minimum gather, the port budgets, and the
insertion-delay split against the 595 ps cap with hold at the SRAM pins, and
found that they hold. The read-modify-write loop closes with about 40 ps to
spare in RVT when its register also drives the SRAM write pins, so its fan-out
is watched from the first placement. The epoch bit across two retirements,
swaps with events in flight and during a scrub, the freeze-stamp wrap, the
SRAM clear after reset, the draw and bucket at their limits, and 3 and 6
levels were worked through without a fault being shown.

Speed grade 1.333 GHz
---------------------

The plan's section for the 1.333 GHz grade was reviewed twice. The first
review recomputed the budgets at 750 ps from release 1.0's measured figures
and found G1 and G2. The second was made by a reviewer who had not read the
plan before, given the requirements, the plan with its grade section, the
grade's limits and constraints and release 1.0's records. It found G3 to G7
and held the answer to G1 sound. Its arithmetic checks of the slack table,
the port budgets, the utilization, the SLVT shares and the power scaling
found no error.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The kept core is 12,127 um2. The merged netlist fills 56.2% of it at
       floorplan and about 59% after routing, while the floorplan check holds
       51 to 55% and 58%. Sized again at 53%, the outline and die would be
       about 13,400 and 59,300 um2, over both ceilings.
     - high
     - The grade keeps release 1.0's outline, and its floorplan check holds
       the window that the plan derives from the merged netlist, 54 to 58% at
       floorplan and 54 to 61% from placement on.
     - The grade's floorplan check on its placed partition, and its damaged
       input ``floorplan_cells_added`` (63.9%, fails).
   * - G2
     - Release 1.0's worst flat path runs from ``scan_in[14]`` across about
       233 um of top wire to ``u_part3/scan_in[2]`` and took 540.5 ps. At 750
       ps with 225 ps outside, 500 ps are left, so it fails by about 40 ps
       while each level alone passes.
     - medium
     - The partition's scan pins are budgeted net of the top's port-to-pin
       delay, so that each chain's first and last flops stand beside the
       pins.
     - Flat timing of the grade at SS and FF in both modes, and the scan
       shift simulation through every chain of both levels.
   * - G3
     - The scan budget of 450 ps assumed the top reaches each partition scan
       pin in 225 ps. The only figure, from release 1.0, allowed up to 329 ps,
       and the grade's first top measured 271.5 ps (``scan_in[6]`` to
       ``u_part1/scan_in[2]``) after its clock tree, where those paths stood
       at -0.6 to +0.1 ps. The top's own sign-off sees this path through the
       partition's timing view, not only flat timing.
     - medium
     - The scan pins take 225 + 275 = 500 ps outside in both directions, from
       the measured delay of the north chains.
     - The top's sign-off slack and flat timing of the grade, both listing
       the partition scan pins, and the scan shift simulation.
   * - G4
     - The top's VSS drop is derived at 2.42% of its 2.5% share, which leaves
       about 6 mW of power. The derivation scales release 1.0's power, which
       had more RVT cells and fewer hold buffers than the grade's LVT
       synthesis gives. The plan also called the grid both re-derived and
       kept.
     - medium
     - The top keeps release 1.0's grid and bump plan, on the derivation, and
       the sign-off IR run of the grade's top decides. The plan says so once.
     - The grade top's sign-off IR and power checks, against the derived
       180.9 mW and 2.42%.
   * - G5
     - The rehash interval, the freeze tick and the bucket interval count
       cycles, so the same register values give 11% less time at 1.333 GHz,
       and the specification still gave its figures at 1.2 GHz only. The
       rehash interval must exceed a packet's longest stay, which is a time.
     - medium
     - The interface specification gives the grade's clock, the scaled
       register values that keep release 1.0's times, the rehash rule in
       cycles, the scrub at 595 Mpps and the reset length in clk periods.
     - Specification text, and the grade's bench runs at 750 ps
       (``test=standing``, ``test=rehash_stall``), which program these
       registers in cycles.
   * - G6
     - The read-modify-write loop's LVT step gained 20.2 ps, against the 72
       to 94 ps that 377 ps of RVT delay and a 19 to 25% gain would give,
       so the SLVT count rested on the timing run alone.
     - low
     - The budget run prints the worst path's delay in LVT and RVT cells, and
       the plan takes the cell counts from it.
     - Run *budget-750* (``make budget-g1333``).
   * - G7
     - The verdict outputs' slack was taken from the first pass at L = 3,
       and the match compare's from an estimate, where L = 4 layouts exist.
     - low
     - The grade's own sign-off runs measure both.
     - The sign-off slack of the grade's partition and top.

The second review also left risks that are not faults: the statistics read
round trip across the top (about 250 um), the configuration bus and the
partition reset from the north band to the south partitions, hold buffers from
the LVT synthesis, the port-register skew bar of 37.5 ps on the top's port
registers (31.7 ps in release 1.0), the clock slew of one tree with the match
module's sinks, the partition's drop at row ends, and the shorter resolution
time of the synchronizers, which lose about 83 ps of each period.
