trial-synthesis
===============

The partition was synthesized with the project's Yosys script at three level
counts to choose ``LEVELS``, the number of hash levels, nearest 22,000 cells.
The counts include the SRAM instances, port buffers and clock gates.

.. list-table::
   :header-rows: 1

   * - LEVELS
     - Cells
     - Area (um2)
     - SRAMs
   * - 3
     - 21,030
     - 4,393
     - 6
   * - 4
     - 27,185
     - 5,757
     - 8
   * - 6
     - 39,638
     - 8,471
     - 12

Three levels come nearest 22,000 and were chosen. The Toeplitz hash is the
largest unit, about 4,500 two-input exclusive-OR cells at four levels, and it
grows with the level count together with the bin pipelines. Five levels were
not synthesized, since the counts grow evenly with the level count.
