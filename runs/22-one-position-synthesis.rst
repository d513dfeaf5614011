=================================
One-position derivative synthesis
=================================

Both levels of the one-position derivative were synthesized at full size at
the slow corner, with registers and clock gates kept, from commit e16319e
(``make synth-1p``, then the top's synthesis in ``make place-top-1p``). The
tile takes the repository's sources with ``DBP_ONE_POSITION``, and the top
the patched copy that carries release 1.3's change.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Clock gates
     - Area (um2)
     - Planned
   * - ``dbp_tile_1p``
     - 16,343
     - 3,541
     - 39
     - 2,436
     - 18,000
   * - ``dbp_top_1p``, own cells
     - 3,578
     - 1,205
     - 26
     - 26,389 with the macros
     - 11,000
   * - ``dbp_tile`` at two positions (release 1.4)
     - 28,579
     - 5,245
     - 61
     - 4,165
     - 36,000

The derivative comes to 8 x 16,343 + 3,578 = 134,322 synthesized cells. The
tile is 57% of the two-position tile, not half, because the neighbour
exchange keeps its widths (96 and 34 bits on each edge) and its delay lines
grow by one sample stage and one power stage. The top's own logic is 63% of
the two-position top's: the buffer write and read data halve, and the pointers,
the profile store's registers and the register port stay. The plan's
estimate of 18,000 and 11,000 was half the two-position estimate. The tile's
count is 9% under it and the top's far under it, because, as at two
positions, the top holds only registers, pointers and the register port.
Nothing in the function is missing, so the plan takes the synthesized
figures. Both levels stay far inside the locked ceilings of 36,000 and 22,000
cells and the sign-off machine's limit of about 110,000 cells per level.

The synthesized top holds the eight tiles, four ``fakeregfile_128x64`` and
two ``fakeram7_128x64``, six macros where the two-position top has ten.

Synthesis's layout estimate gave the tile +0.5 ps against 740.7 ps, on a
filter product sum of lane 1 (tap copy to the product register). The top's
estimate gave +7.5 ps, on the register port's ready flag to the staging
registers. The bench at one position passed under sign-off (bench, 16 of 16
items), with ``FIGURE latency_cycles 25`` and ``FIGURE throughput_msps
10801``.

Not run at this point: any layout, the equivalence proofs and gate-level
simulation.
