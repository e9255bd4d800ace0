Interface and behaviour
=======================

This document specifies what is seen at the ports and registers of ``sfb_top``
and of its partition ``sfb_part``. The reference model and the testbench are
written from it. Cycle numbers count rising edges of ``clk`` unless stated, and
cycle n begins at rising edge n. ``L`` is the number of hash levels (the RTL
parameter ``LEVELS``).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``ev_valid``
     - in
     - 4
     - clk
     - an event is presented for group g
   * - ``ev_dequeue``
     - in
     - 4
     - clk
     - 0 enqueue, 1 dequeue
   * - ``ev_ecn``
     - in
     - 4
     - clk
     - the packet is ECN-capable
   * - ``ev_generation``
     - in
     - 4
     - clk
     - on a dequeue, the generation that the packet's enqueue verdict carried
   * - ``ev_signature``
     - in
     - 256
     - clk
     - flow signature of group g in bits 64g+63 to 64g
   * - ``vd_valid``
     - out
     - 4
     - clk
     - a verdict is presented for group g
   * - ``vd_mark``
     - out
     - 4
     - clk
     - mark the packet (ECN)
   * - ``vd_drop``
     - out
     - 4
     - clk
     - drop the packet
   * - ``vd_generation``
     - out
     - 4
     - clk
     - generation in which the event was hashed
   * - ``vd_ready``
     - out
     - 1
     - clk
     - events are accepted
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - the bus is ready (HREADY)
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - the slave is ready (HREADYOUT)
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     -
     - scan chain outputs

Scan chains 0 to 15 are the partition chains (chain 4g+k is chain k of
partition g), chains 16 to 18 are the top's core-domain chains and chain 19
its fabric chain. In the RTL ``scan_out`` is driven low and ``scan_in`` is unused, because
the chains are stitched after synthesis.

Event and verdict timing
------------------------

An event is presented for group g in cycle c when ``ev_valid[g]`` is high. If
``vd_ready`` is high in cycle c, the event is accepted, and its verdict is
presented in cycle c+12 with ``vd_valid[g]`` high. Otherwise it is ignored and
gets no verdict. ``vd_valid[g]`` is high in exactly the cycles that carry a
verdict. Each group takes one event per cycle, so the block takes four events
per cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - ``vd_mark``
     - ``vd_drop``
   * - dequeue
     - 0
     - 0
   * - enqueue, pass
     - 0
     - 0
   * - enqueue, signature match
     - 0
     - 0
   * - enqueue, probabilistic verdict, ECN-capable
     - 1
     - 0
   * - enqueue, probabilistic verdict, not ECN-capable
     - 0
     - 1
   * - enqueue, penalty drop
     - 0
     - 1

``vd_generation`` is the partition's generation when the event was hashed (the
P2 stage below), for dequeues as well as enqueues. ``vd_mark``, ``vd_drop`` and ``vd_generation``
are not defined while ``vd_valid`` is low.

Bins
----

Each partition holds two bin sets, 0 and 1, and each set has L levels of 256
bins. A bin is 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - p
     - drop probability, 0xFFFF is saturated
   * - 26:16
     - q
     - occupancy, saturating at 2047
   * - 30:27
     - f
     - freeze stamp, the time base when p was last raised
   * - 31
     - e
     - epoch

Bin b of a level is in word b[7:1] of that level's SRAM, in bits 31:0 when
b[0] is 0 and in bits 63:32 when b[0] is 1. A bin whose e differs from its
set's epoch register reads as zero in every field. Every write writes the whole
word, with both bins carrying the set's epoch.

Hash
----

The bin index of level l in set s is a Toeplitz hash of the 64-bit signature
``sig`` with the 71-bit key ``K[s][l]``. Bit i of the index (i = 0 to 7) is the
exclusive OR over j = 0 to 63 of ``sig[j] & K[s][l][i+j]``.

Keys come from a 71-bit key generator state ``G``, which holds 71 terms of the
linear recurrence a(n+71) = a(n+35) xor a(n), with bit 0 the oldest term. Its
characteristic polynomial x^71 + x^35 + 1 is primitive. The step function ``S``
advances ``G`` by 64 terms:

* ``S(G)[i] = G[i+64]`` for i = 0 to 6;
* ``S(G)[7+k] = G[k+35] ^ G[k]`` for k = 0 to 35;
* ``S(G)[7+k] = S(G)[k-29] ^ G[k]`` for k = 36 to 63.

The keys of one set are L successive steps, so the rows of the 8L x 64 matrix
that maps a signature to the set's indexes are windows of the sequence that
start at 64l + i (l = 0 to L-1, i = 0 to 7). For L = 4 the 32 polynomials
x^(64l+i) modulo x^71 + x^35 + 1 are linearly independent, so no relation of the recurrence
ties one level's index bits to another's, and the matrix has full rank for all
but about 2^-32 of generator states. The testbench checks the rank of every
key set.

``K0`` is 71'h5A_C3E1_9B27_40D6_8F15. After a reset, ``K[0][l] = S^(l+1)(K0)``,
``K[1][l] = S^(L+l+1)(K0)`` and ``G = S^(2L)(K0)``. At a swap the retired set
r takes ``K[r][l] = S^(l+1)(G)`` and ``G`` becomes ``S^L(G)``. A write of v to
KEY_SEED sets ``G = K0 ^ {v[6:0], v, v, v, v}``. It changes no key until the
next swap.

Bin update
----------

Every operation reads the addressed bin of each level of each set that it
touches, updates it and writes the word back.

Enqueue:

* ``q' = min(q + 1, 2047)``;
* if ``q' > THRESHOLD`` and ``(now - f) mod 16 >= FREEZE_TICKS``, then
  ``p' = min(p + P_INCREMENT, 0xFFFF)`` and ``f' = now``; otherwise p and f are
  unchanged.

Dequeue:

* ``q' = max(q - 1, 0)``;
* if q was 1, ``p' = max(p - P_DECREMENT, 0)``; otherwise p is unchanged;
* f is unchanged.

Every enqueue event is followed by one dequeue event for its packet, also when
the packet was dropped.

``now`` is the partition's 4-bit time base when the event was hashed. Because
the stamp wraps, a bin left alone for a multiple of 16 ticks can see its next
raise delayed by up to ``FREEZE_TICKS`` ticks.

An enqueue touches both sets. A dequeue whose ``ev_generation`` equals the
partition's generation touches both sets. A dequeue whose ``ev_generation``
differs touches the active set only, because the packet was counted under keys
that the standby set no longer has. An event whose signature matches an enabled
match entry touches neither set (see Signature match).

Verdict
-------

An enqueue whose signature matches an enabled match entry passes. For any other
enqueue, ``pmin`` is the minimum over the L levels of the updated p of the
active set.

* If ``pmin`` is 0xFFFF, the event goes to the penalty box. If the bucket
  holds a token, the event passes and takes one token. Otherwise it is dropped
  (a penalty drop).
* Otherwise, if ``draw < pmin``, the verdict is probabilistic: mark if the
  event is ECN-capable, else drop (a probabilistic drop).
* Otherwise the event passes.

The draw generator is a 32-bit Galois register ``D``. Each step is
``D = (D >> 1) ^ (D[0] ? 32'h8020_0003 : 0)``. The draw is ``D[15:0]``. A write
of v to DRAW_SEED loads ``D = {v, ~v}``, and a reset loads it as for v = 16'hACE1.

The token bucket holds ``tokens``, at most BUCKET_DEPTH. A counter adds one
token at the end of every (BUCKET_INTERVAL + 1)th ready cycle. In each cycle
``tokens = min(tokens - take + add, BUCKET_DEPTH)``, where ``take`` is 1 when a
penalty-box event takes a token in that cycle. A reset sets ``tokens`` to the
reset value of BUCKET_DEPTH (16) and the counter to zero.

The time base ``now`` is a 4-bit counter that advances at the end of
every (TICK_CYCLES + 1)th ready cycle. A reset clears it and its cycle counter.

The draw register, the bucket and the time base step only in cycles in which
the partition is ready (see below), so their state when events are first
accepted is their reset state.

Rehash
------

The generation is the parity of the partition's swap count. The active set
starts as set 0. At a swap the standby set becomes active, and the old active
set is retired: it becomes the standby set, takes new keys, and its epoch
register flips, so all its bins read as zero. The generation flips.

A scrub then walks the retired set's 128 words in cycles in which P1 holds no
accepted event, reading each word of every level of that set and writing it
back in the current epoch. A swap request that arrives while a scrub is
walking, or while a swap is already pending, is discarded; the partition swaps
on the next request that finds it idle. A pending swap therefore waits only for
the clear after reset, and the swaps of a partition are never closer together
than the requests that caused them. Were a late request kept pending instead, a
swap delayed by a long scrub could be followed by the next periodic swap soon
after, and a packet enqueued just before the first could be dequeued after the
second with a generation bit that reads as current.

Events that were hashed before a swap are completed with the tags they were
hashed with: their verdict uses the set that was active when they were hashed,
and their generation is the old one. Their writes to the retired set are
cancelled, so that the retired set holds only operations hashed after the swap.

The rehash interval must exceed the longest time that a packet can stay in the
queue manager, so that at most one swap falls within any packet's stay, and it
must exceed the scrub time. At 595 Mpps, two events a packet, a group carries
1,190.5 M events/s in 1,200 M cycles/s, one free cycle in 126 on average, so a
scrub takes about 16,200 cycles on average. The reset value of REHASH_CYCLES
(65,536) leaves room for it.

Partition pipeline
------------------

An event presented at the partition ports in cycle t is held in stage Pk in
cycle t+k.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Action
   * - P1
     - t+1
     - event registered, if accepted in cycle t
   * - P2
     - t+2
     - indexes, set and epoch tags, signature match, generation and ``now``
       registered; a scrub operation enters here when P1 is empty
   * - P3
     - t+3
     - SRAM read address registered
   * - P4
     - t+4
     - SRAM read (the SRAM latches the address at the start of t+4)
   * - P5
     - t+5
     - read word registered, stale bins zeroed
   * - P6
     - t+6
     - updated word registered, drives the SRAM write port
   * - P7
     - t+7
     - two partial minimums of the active set's updated p registered
   * - P8
     - t+8
     - verdict registered and presented

The tags and ``now`` are taken from the control registers in cycle t+1. The
update of P6 uses THRESHOLD, P_INCREMENT, P_DECREMENT and FREEZE_TICKS as they
are in cycle t+5. The decision uses ``D`` and ``tokens`` as they are in cycle
t+7. The write of the word lands at the end of cycle t+6.

Consecutive operations on one word
----------------------------------

Operations in back-to-back cycles may address the same word, the same bin or
the other bin of one word, in any pattern, including a scrub. Each operation
sees every earlier operation's update of the word, exactly as if they were
applied one after the other in the order in which they were hashed. This holds
for the bin that an operation addresses and for the other bin of its word.

Signature match
---------------

Each partition holds eight match entries that exempt chosen flows, such as
control-plane traffic, from the dropper. Entry n (n = 0 to 7) holds a 64-bit
signature, with bits 16k+15 to 16k in MATCH_SIGNATURE[n][k], and is enabled by
bit n of MATCH_ENABLE. An event matches when its ``ev_signature`` equals the
signature of at least one enabled entry. Any number of entries may hold the same
signature or match one event, and the outcome is then the same as for one. An
entry whose enable bit is clear never matches, whatever its signature, so no
event matches after a reset.

A matched event is accepted and gets its verdict in the same cycle as any other
event, t+8 at the partition and 12 cycles after acceptance at the top, but it
reads and writes no bin. Every bin of both sets keeps its occupancy,
probability, freeze stamp and epoch, for enqueues and dequeues alike.

.. list-table::
   :header-rows: 1

   * - Port
     - Matched enqueue
     - Matched dequeue
   * - ``vd_valid``
     - 1
     - 1
   * - ``vd_mark``, ``vd_drop``
     - 0
     - 0
   * - ``vd_generation``
     - generation when hashed
     - generation when hashed
   * - ``st_enqueue``, ``st_pass``
     - 1
     - 0
   * - ``st_dequeue``
     - 0
     - 1
   * - ``st_mark``, ``st_drop_prob``, ``st_drop_penalty``, ``st_underflow``
     - 0
     - 0

At the top, a matched enqueue therefore counts in statistics counters 0 and 2,
and a matched dequeue in counter 1 only. No counter tells matched events from
others. The ``ev_generation`` of a matched dequeue is not used.

A matched enqueue takes no token from the penalty-box bucket, whatever the
bins of its flow hold. The draw register, the bucket's refill and the time base
step in every ready cycle, matched event or not.

Because a matched event makes no update, the operations hashed before and after
it on the same bin or word see each other's updates exactly as if it were
absent (see Consecutive operations on one word).

The scrub counts a matched event as an accepted event. It does not use the
cycle in which a matched event is in P1, although that event touches no bin,
and the bound on the scrub time given in Rehash holds as stated.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

An event presented in cycle t is compared in cycle t+1 (P1) with the entries
and enable bits as they are in that cycle, and the result stays with the event
until its verdict. A write to MATCH_ENABLE or to a MATCH_SIGNATURE register
presented in cycle c takes effect at the end of cycle c+1. Events presented in
cycle c or earlier are therefore compared with the old value, and events
presented in cycle c+1 or later with the new one. A write never changes the
outcome of an event that has passed P1.

At the top, an event accepted in cycle e is compared in cycle e+3, and the cycle
in which a write lands is open within the window given in Register access.
Events compared before the landing see the old value and the others the new
one, so once an event of a group has seen the new value every later event of
that group sees it too.

Each MATCH_SIGNATURE write changes one 16-bit slice. An event compared between
the writes that rewrite an enabled entry meets a signature made of old and new
slices. To avoid that, the entry's enable bit is cleared first, the four slices
are written and the bit is set again. A MATCH_ENABLE write changes all eight
enable bits in the same cycle.

A core reset clears every signature and enable bit. ``hresetn`` leaves them
unchanged.

Reset and ready
---------------

The partition's ``rst_n`` is synchronous and active low. While it is low every
register is cleared. After it rises, every word of every SRAM is written with
zero, with the epoch registers at zero, and then ``vd_ready`` rises. Events
presented while ``vd_ready`` is low are ignored.

At the top, ``rst_n`` is asynchronous. Its fall resets the core domain at the
next rising edge of ``clk``. Events in flight are discarded and get no verdict,
and ``vd_ready`` falls. If rising edge c of ``clk`` is the first to sample
``rst_n`` high, ``vd_ready`` is high from cycle c+138, once every partition has
cleared its SRAMs. The core
domain's registers and statistics hold their reset values. The fabric domain is
unaffected, except that transfers get ERROR while it sees the core in reset.

The partitions see events two cycles after the top ports, and their
``vd_ready`` reaches the port two cycles late. So the first event accepted at
the top after a reset reaches its partition when the partition has been ready
for four cycles, and its draw register, bucket and time base have stepped four
times.

``hresetn`` resets the fabric domain only. The core domain keeps its registers
and event traffic goes on.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 20 ns, which is 24 ``clk`` periods
at 1.2 GHz and 10 ``hclk`` periods. This covers each side's two-flop
synchronizer of the other side's reset and request, and the handshake's return
to idle. Both resets may be asserted together, in any order and at any time.

Register access
---------------

The AHB-Lite slave takes 32-bit single transfers (HSIZE 2). A transfer of any
other size gets a two-cycle ERROR response and has no effect. So does any
transfer while the fabric side sees the core domain in reset. HREADYOUT is low
while a transfer is pending. An address phase is sampled when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high, so NONSEQ and SEQ both start a
transfer, and ``ahb_haddr[1:0]`` is ignored. HRDATA carries the read data in
the cycle that completes a read, is not defined in the cycle that completes a
write, and is zero in every other cycle. A transfer to an address that holds no
register reads as zero, ignores a write and gets OKAY.

While ``hresetn`` is low, HREADYOUT is high and HRESP is OKAY. An address phase
sampled on the first or second rising edge of ``hclk`` after ``hresetn`` rises
is ignored, whatever the state of the core: it gets OKAY, a read returns zero
and a write has no effect. From the third edge on, transfers are performed.

After ``rst_n`` rises, the fabric side sees the core leave reset one to two
``clk`` periods plus two to three ``hclk`` periods later (at most 8 ns). An
address phase in that window gets either ERROR with no effect or OKAY with its
effect. Earlier ones get ERROR, later ones OKAY. A transfer that is pending
when ``rst_n`` falls ends with OKAY, if the core performed it first, or with
ERROR. If ``hresetn`` falls while a transfer is pending, that transfer may or
may not be performed.

A register write lands in the core domain in one ``clk`` cycle between the
address phase and the rising edge at which HREADYOUT returns high. Which cycle
is not specified. A read returns the register's value in one such cycle.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x5FB1_0000 + L
     - identification and level count
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0: rehash timer enable
   * - 0x008
     - REHASH_CYCLES
     - RW
     - 0x0001_0000
     - cycles between swap requests
   * - 0x00C
     - STATUS
     - RO
     -
     - bit 0: ``vd_ready``; bits 7:4: partition g's swap pending or scrub
       walking (bit 4+g)
   * - 0x100 + 0x20g + 4k
     - STAT[g][k]
     - RW
     - 0
     - statistics counter k of group g; a write clears it

The rehash timer counts ``clk`` cycles while CONTROL bit 0 is set and
``vd_ready`` is high. When the count reaches REHASH_CYCLES - 1 it requests a
swap in every partition and starts again from zero, so REHASH_CYCLES = 1
requests one in every cycle and 0 one in every 2^32 cycles. If the count is at
REHASH_CYCLES - 1 in cycle x, an idle partition's swap takes effect at the end
of cycle x+3, so events accepted at the top in cycle x or earlier carry the old
tags and generation, and STAT[g][7] counts the swap at the end of cycle x+5.
Clearing the enable clears the count. A count that has passed REHASH_CYCLES - 1
when the register is lowered runs on to the 32-bit wrap before the next
request, so the enable is cleared before REHASH_CYCLES is lowered. CONTROL bits
31:1 and the STATUS bits not listed read as zero.

Statistics counters are 32 bits and wrap. Each counts the verdicts presented
at the ports, in the cycle of the verdict. A write that lands in the same cycle
as a count clears the counter, and that count is lost.

.. list-table::
   :header-rows: 1

   * - k
     - Counts
   * - 0
     - enqueue verdicts
   * - 1
     - dequeue verdicts
   * - 2
     - enqueue verdicts that pass
   * - 3
     - marks
   * - 4
     - probabilistic drops
   * - 5
     - penalty drops
   * - 6
     - dequeues that found a bin of the active set at zero occupancy
   * - 7
     - swaps

Partition registers
~~~~~~~~~~~~~~~~~~~

Partition g's registers are at 0x1000 + 0x400g + 4r, for register r from 0 to
255. They are 16 bits wide, in bits 15:0, and bits 31:16 read as zero.

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - THRESHOLD
     - RW
     - 16
     - bits 10:0, occupancy above which p rises
   * - 0x01
     - P_INCREMENT
     - RW
     - 0x0400
     - step of p on a raise
   * - 0x02
     - P_DECREMENT
     - RW
     - 0x0080
     - step of p on a fall
   * - 0x03
     - FREEZE_TICKS
     - RW
     - 2
     - bits 3:0, ticks between raises of one bin
   * - 0x04
     - TICK_CYCLES
     - RW
     - 0x00FF
     - the time base advances every TICK_CYCLES + 1 ready cycles
   * - 0x05
     - BUCKET_INTERVAL
     - RW
     - 0x003F
     - a token is added every BUCKET_INTERVAL + 1 ready cycles
   * - 0x06
     - BUCKET_DEPTH
     - RW
     - 16
     - most tokens held
   * - 0x07
     - DRAW_SEED
     - RW
     - 0xACE1
     - a write reloads the draw register; reads the last value written
   * - 0x08
     - KEY_SEED
     - RW
     - 0
     - a write reloads the key generator; reads the last value written
   * - 0x10
     - STATUS
     - RO
     -
     - bit 0 ready, bit 1 generation, bit 2 active set, bit 3 swap pending,
       bit 4 scrub walking, bits 11:8 ``now``
   * - 0x11
     - TOKENS
     - RO
     -
     - tokens in the bucket
   * - 0x20
     - MATCH_ENABLE
     - RW
     - 0
     - bits 7:0, bit n enables match entry n
   * - 0x40 + 4n + k
     - MATCH_SIGNATURE[n][k]
     - RW
     - 0
     - bits 16k+15 to 16k of the signature of match entry n (n = 0 to 7,
       k = 0 to 3)

THRESHOLD keeps 11 bits, FREEZE_TICKS 4 bits and MATCH_ENABLE 8 bits, and their
other bits read as zero. The time base and bucket counters restart when their
count reaches or passes the limit, so lowering TICK_CYCLES or BUCKET_INTERVAL
takes effect at once. The scrub-walking flag is high from the cycle after a
swap through the 128th cycle after it in which P1 holds no accepted event.
Other addresses read as zero and ignore writes.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``ev_valid``, ``ev_dequeue``, ``ev_ecn``, ``ev_generation``
     - in
     - 1 each
     - event, as at the top for one group
   * - ``ev_signature``
     - in
     - 64
     - flow signature
   * - ``vd_valid``, ``vd_mark``, ``vd_drop``, ``vd_generation``
     - out
     - 1 each
     - verdict, eight cycles after its event
   * - ``vd_ready``
     - out
     - 1
     - events are accepted
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1 each
     - configuration access
   * - ``cfg_addr``
     - in
     - 8
     - register number r
   * - ``cfg_wdata``
     - in
     - 16
     - write data
   * - ``cfg_rdata``
     - out
     - 16
     - read data
   * - ``st_enqueue``, ``st_dequeue``, ``st_pass``, ``st_mark``,
       ``st_drop_prob``, ``st_drop_penalty``, ``st_underflow``
     - out
     - 1 each
     - statistics strobes, in the cycle of the verdict
   * - ``st_swap``
     - out
     - 1
     - a swap took effect at the end of the previous cycle
   * - ``rehash_request``
     - in
     - 1
     - swap request, sampled in every cycle
   * - ``rehash_busy``
     - out
     - 1
     - a swap is pending or a scrub is walking
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

A configuration access is presented in cycle c with ``cfg_valid`` high. A
write takes effect at the end of cycle c+1. A write to DRAW_SEED or KEY_SEED
loads its generator at that edge in place of that cycle's step, also while the
partition is not ready. A KEY_SEED write at the edge of a swap loads ``G`` with
the seed, and the retired set's new keys come from the old ``G``. A read
returns the register's value in cycle c+1. A read drives the register's value
on ``cfg_rdata`` in cycle c+2, and ``cfg_rdata`` holds it until the next
read's data.

A ``rehash_request`` sampled high in cycle c, while ``rehash_busy`` is low,
makes a swap pending from cycle c+1; sampled while ``rehash_busy`` is high, it is
discarded. A swap takes effect at the end of the first cycle k, from c+1 on, in
which a swap is pending and no scrub is walking; once the partition is ready
that is cycle c+1. Events hashed in cycle k or earlier
(P1 in cycle k) carry the old tags, and later ones the new.

The partition registers ``rst_n`` once before use, so every effect of a reset
comes one cycle later than the port. If ``rst_n`` is first sampled high in cycle
c, the SRAM clear runs and ``vd_ready`` is high from cycle c+134. The partition
stays ready until ``rst_n`` falls. A swap takes effect only while the partition is
ready. A request that arrives during the clear stays pending until then.

Speed grade 1.333 GHz
---------------------

Release 1.1 runs the same RTL with ``clk`` at 1.333 GHz (750 ps), and ``hclk``
stays at 500 MHz. Every cycle number in this specification holds unchanged at
the grade, for example the verdict 12 cycles after its event (9.0 ns) and
``vd_ready`` 138 cycles after the core reset is released (103.5 ns). The
figures that are given above at 1.2 GHz change as follows.

Cycle-counted registers
~~~~~~~~~~~~~~~~~~~~~~~

REHASH_CYCLES, TICK_CYCLES and BUCKET_INTERVAL set a time as a count of
``clk`` cycles, so their reset values give times 10% shorter and rates 11%
higher than at 1.2 GHz. To keep release 1.0's times, software writes the
scaled values, which are the nearest counts at 750 ps.

.. list-table::
   :header-rows: 1

   * - Register
     - Interval (cycles)
     - Reset value
     - Time at 1.2 GHz
     - Time at 1.333 GHz
     - Scaled value
     - Scaled time at 1.333 GHz
   * - REHASH_CYCLES
     - N
     - 65,536
     - 54.61 us
     - 49.15 us
     - 72,818 (0x0001_1C72)
     - 54.61 us
   * - TICK_CYCLES
     - N + 1
     - 0x00FF
     - 213.3 ns
     - 192.0 ns
     - 283 (0x011B)
     - 213.0 ns
   * - BUCKET_INTERVAL
     - N + 1
     - 0x003F
     - 53.3 ns (18.75 M tokens/s)
     - 48.0 ns (20.83 M tokens/s)
     - 70 (0x0046)
     - 53.25 ns (18.78 M tokens/s)

N is the register's value. A time takes 10/9 as many cycles at the grade as at
1.2 GHz. FREEZE_TICKS counts ticks of the time base, so the freeze time and the
stamp's wrap after 16 ticks follow TICK_CYCLES and FREEZE_TICKS keeps its
value. THRESHOLD, P_INCREMENT, P_DECREMENT and BUCKET_DEPTH count no time. A
statistics counter counts at most once a cycle, so it wraps after no fewer
than 2^32 cycles, 3.22 s against 3.58 s at 1.2 GHz.

Rehash interval and scrub
~~~~~~~~~~~~~~~~~~~~~~~~~

The rehash interval must exceed the longest stay of a packet in the queue
manager (see Rehash). A stay of T needs REHASH_CYCLES above T / 0.75 ns, which
is 1,333.3 cycles for every microsecond of stay against 1,200 at 1.2 GHz. The
smallest value is the next whole count, for example 72,818 for the 54.61 us
that the reset value gives at 1.2 GHz. At the grade the reset value covers
stays shorter than 49.15 us only.

A scrub needs 128 cycles in which P1 holds no accepted event, whatever the
clock. The share of such free cycles depends on the clock, because the packet
rate fixes the event rate in time.

.. list-table::
   :header-rows: 1

   * - At 595 Mpps
     - 1.2 GHz
     - 1.333 GHz
   * - events of one group
     - 1,190.5 M/s
     - 1,190.5 M/s
   * - free cycles
     - 9.5 M/s, one in 126
     - 142.9 M/s, one in 9.3
   * - scrub, on average
     - about 16,200 cycles (13.5 us)
     - about 1,200 cycles (0.90 us)

At a packet rate R and a clock f a scrub takes 128 / (1 - 2R / f) cycles on
average. It does not end while every cycle carries an event, which at the
grade is 666.7 Mpps. The rehash interval must also exceed the scrub time, so
REHASH_CYCLES must stay above about 1,200 at 595 Mpps.

Reset length
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz
     - 1.333 GHz
   * - each reset held low for at least
     - 20 ns, 24 ``clk`` and 10 ``hclk`` periods
     - 20 ns, 26.7 ``clk`` periods (27 whole periods) and 10 ``hclk`` periods
   * - synchronizers and handshake, four periods of each clock
     - 11.3 ns
     - 11.0 ns
   * - fabric side sees the core leave reset, one to two ``clk`` and two to
       three ``hclk`` periods after ``rst_n`` rises
     - 4.8 to 7.7 ns
     - 4.75 to 7.5 ns

Note that 24 ``clk`` periods last only 18 ns at 750 ps, so a reset generator
that counts ``clk`` cycles must count at least 27. The bound of 8 ns given in
Register access holds at the grade.
