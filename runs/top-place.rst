top-place
=========

The top's own logic was synthesized with the partitions as black boxes,
floorplanned around four partition outlines, and placed with ``make
place-top``. The partition views used here are abstracts made from the
partition's floorplan, with pins but no timing arcs, so paths into and out of
the partitions were not timed in this run.

The die is 187.920 by 234.360 um with a 9.072 um spine, a 3.24 um channel and
5.4 um bands. Synthesis gave 10,467 cells (1,382 um2), of which 2,301 are
flops. After placement the top holds 12,989 instances, 1,895 of them taps.

The first placement missed by 116.7 ps because repair resized 12 scan flops,
which then dropped out of the chains. The flow now applies the don't-use list
in every stage, and the worst paths are::

   slack  cells  start -> end
    64.0      4  u_spine.vd_ready_reg/QN -> vd_ready
    73.0      8  u_core_reset_sync.second_stage_reg/QN -> u_stats.g_counter[5].u_counter.low[3]_reg/D

Picture: ``sfb_top_place.png``.
