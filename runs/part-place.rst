part-place
==========

The partition at three levels was taken from synthesis through floorplan,
global placement, scan stitching, repair and detailed placement with
``make place-part``, with clocks ideal.

The outline came from the synthesized area at 53% utilization::

  outline: cells 2781.8 um2 (3059.9 after scan), SRAMs 1685.4 um2, taps about 2894 (84.4 um2)
  outline: 4829.7 um2 at 53% gives core 85.536 x 106.920 um, die 88.128 x 109.080 um
  channel: 9.504 um between the SRAMs of one level

The worst paths are all in the read-modify-write loop of the bin pipelines::

   slack  cells  start -> end
    20.9     22  g_level[0].g_set[0].u_pipe.p5_high_select[3]_reg/QN -> g_level[0].g_set[0].u_pipe.p6_data[8]_reg/D
    21.0     22  g_level[0].g_set[0].u_pipe.p5_high_select[3]_reg/QN -> g_level[0].g_set[0].u_pipe.p6_data[40]_reg/D
  Design area 4793 um^2 52% utilization.

A forwarding select register drives about 64 multiplexer bits through an
inverter and two buffers, about 210 ps, before the multiplexer, then the
16-bit saturating add ripples through eight carry stages. The first placement
met at +14.9 ps. The second, after the partition's ports were kept as buses
and its pins moved inside the outline, met at +20.9 ps. Other groups have more
slack: the hash +45 ps, the decision +58 ps, the configuration read +73 ps,
the SRAM read data +266 ps (an estimate on the typical-only view).

Hold was not repaired, since it belongs after the clock tree (worst -10.5 ps
before it). Both placements are within the 42 ps allowed for placement, so no
RTL change followed. Replicating the select registers per 16-bit slice is held
in reserve should the loop lose slack to the clock tree.

Picture: ``sfb_part_place.png``.
