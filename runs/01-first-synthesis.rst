======================================
First synthesis and positions per tile
======================================

Both levels were synthesized at full size at the slow corner, with registers
and clock gates kept, from commit 569bee1 (tile) and ce4c25c (top). The
tile was taken at two positions per tile, the planned size.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Clock gates
     - Estimate of the specification
   * - ``dbp_tile``
     - 27,360
     - 4,984
     - 46
     - 36,000
   * - ``dbp_top``, own cells
     - 5,626
     - 1,970
     - 16
     - 22,000

The block comes to 8 x 27,360 + 5,626 = 224,506 synthesized cells against
the estimate of 310,000 placed cells. One position per tile would halve the
tile to roughly 14,000 cells and move the block further from the estimate,
so positions per tile stays at 2. The top's own logic is far below its
estimate because the top holds only registers, pointers and the register
port; nothing was added to reach a size. Both levels stay far inside the
sign-off machine's limit of about 110,000 cells per level.

The one-position configuration was synthesized and run bit-exact against
the reference model in the 8-tile ring (results and latency 25 cycles port
to port), which covers review finding R4.

Synthesis's layout estimate met 740.7 ps at the tile with 3 ps to spare.
Its latest path ran through the filter's product sum. At the top the
latest path was the synchronous core reset fan-out, which the layout buffers.
