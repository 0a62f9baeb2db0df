Trial synthesis
===============

The partition was synthesised at each polynomial order with the flow's own
synthesis script (``make poly-trial``, commit 21f7a91). The package
parameter was changed in a copy of the package under the build folder, so
the RTL itself kept order 2. Cells are counted without buffers and tie
cells, and without the four SRAMs.

.. list-table::
   :header-rows: 1

   * - POLY_ORDER
     - Cells
     - Flops
     - Cell area (um2)
     - Distance from 16,000
   * - 1
     - 12,038
     - 2,766
     - 228,016
     - -3,962
   * - 2
     - 16,002
     - 3,152
     - 281,832
     - +2
   * - 3
     - 20,061
     - 3,538
     - 339,163
     - +4,061

Order 2 comes nearest the estimate of 16,000 cells a partition and stays
at 2. Each further order adds one Horner step (two stages for each
projector), its delay line and about 4,000 cells.

The top's first synthesis, with the partition as a black box, gave 16,675
cells. Of these, 3,384 were FIFO storage flops and about 3,330 were mux2
cells that only recirculated FIFO entries, because the kit has no flop
with an enable. Clocking each FIFO entry through the clock gate wrapper
removed the recirculation and brought the top to 14,416 cells at commit
3db5495. The copy of the lane counters beside the register file and the
changes to the tap FIFO then gave 13,789 cells at cae105c, against the
estimate of 11,000 and the ceiling of 22,000 in the specification's
limits.
