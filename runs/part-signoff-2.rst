part-signoff-2
==============

The partition's clock tree was rebuilt with leaves of at most 30 registers
within 20 um, ``scan_en`` was buffered in the clock-tree stage, the SRAM clock
pins were hung on one branch about 50 ps ahead of the register mean, and the
hold margin before routing was set to 15 ps. The full sign-off run then ended
SIGNOFF OPEN with 24 checks passing. These stages were run with ``openroad``
on the scripts directly, from the placement database of run part-place.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - SS
     - -2.9 / -5.1 (2 endpoints)
     - +34.1
   * - TT
     - +240.3
     - +19.3
   * - FF
     - +370.0
     - +9.8

Insertion delay at SS from the partition's clock port is 196 to 257 ps to the
registers, against the 250 ps budget, with the SRAM clock pins at 179 to 191
ps. Clock-pin slew is 46 ps at TT. Global routing had no overflow, the router
left one M4 short at an SRAM pin edge, and the KLayout deck found none. Power
is 27.05 mW, 15.05 mW of it in the six SRAMs at 2.5 mW each. Static drop is
1.07% on VSS and 0.51% on VDD against the 0.5% share, so the grid over the
SRAM rows needs to be denser. A repair of the two setup endpoints on the
routed database crashed OpenROAD twice and is not in the flow. The open items
stand in ``signoff/pending``.
