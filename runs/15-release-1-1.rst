===========
Release 1.1
===========

Release 1.1 keeps the layouts of commit b9e8ad8, whose tile carries the copy
gates, threshold recovery and hold cells and whose top carries the SRAM clock
gates of `Power of release 1.1 <14-power.rst>`__. This record gives the
sign-off of those layouts, the mutant that sign-off's runs count in two ways,
and the clean-clone run of the release, commit f213fa0 (tag ``v1.1``).

Sign-off of the release layouts
===============================

``make signoff`` ran on the build of the release's layouts. Its record check
failed at both levels, since it holds the main figures within 2% of
runs/signoff.csv and the power, cell counts, wire length and the top's setup
slack had moved. runs/signoff.csv then took the new figures with ``signoff run
... --record``, on the tile's power, size, routing, placement and slack
checks and on the top's placement, slack and power checks. Every other check
passed, or was open on the pending list, as follows.

Tile:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 19 s
   PASS  lvs          7 of 7 items passed, 108 s
   PASS  routing      6 of 6 items passed, 364 s
   PASS  equiv        5 of 5 items passed, 428 s
   PASS  slack        30 of 30 items passed, 538 s
   PASS  bench        14 of 14 items passed, 883 s
   PASS  drc          3 of 3 items passed, 939 s
   PASS  gatesim      24 of 24 items passed, 962 s
   PASS  clocks       10 of 10 items passed, 1026 s
   PASS  power        3 of 3 items passed, 1046 s
   PASS  ir           2 of 2 items passed, 1083 s
   PASS  mutants      2 of 2 items passed, 1107 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 22.974 (at most 22.3) [open: 22.97 mW against 22.3 mW after three levers ...]
   FAIL  record       13 of 16 items passed, 0 s
           fail power_mw: 22.974, recorded as 24.802 (within 0.496)
           fail synth_cells: 28579, recorded as 27967 (within 559)
           fail wire_length_um: 1.4538e+05, recorded as 1.3748e+05 (within 2.75e+03)
   SIGNOFF FAIL dbp_tile (not signed off): 26 passed; failed: record; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 330 s
   PASS  bench        16 of 16 items passed, 354 s
   PASS  power        4 of 4 items passed, 374 s
   PASS  macros       15 of 15 items passed, 433 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  mutants      2 of 2 items passed, 1472 s
           note: all: set aside by rule, without proof, and redrawn: 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 2216 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail dbp_tile: build/signoff/dbp_tile/report.json says FAIL [open: the tile's own sign-off lists its power goal as pending, above]
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 1920, recorded as 2035.5 (within 40.7)
           fail power_mw: 265.2, recorded as 302.36 (within 6.05)
           fail setup_slack_ns: 0.055254, recorded as 0.090962 (within 0.0148)
   SIGNOFF FAIL dbp_top (not signed off): 28 passed; failed: record; open: levels; not applicable: frozen, antenna, rebuilt, faults

The tile's only open item is its power goal, listed in signoff/pending with
the levers that were tried (`Power of release 1.1 <14-power.rst>`__). The top's
``levels`` check follows the tile's verdict and stands in signoff/pending for
that reason alone.

The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check, tile and top
     - passed (tile 68.5% of the core placed)
   * - SLVT share, tile / top / block
     - 9.2% / 8.8% / 9.2% of cells, limit 25%
   * - flat timing and skew, SS and FF, both modes
     - 0 rows failed in each of the four tables
   * - view checks of the tile (LEF, GDS labels, three Liberty views)
     - 737 pins compared in each, 0 problems
   * - top on the tile's Liberty views against flat timing
     - 0 mismatches over 5 ps by group
   * - scan shift through every chain, routed netlists
     - 19 chains passed (17 at the top, 2 in the tile)
   * - four-state reset check, RTL and routed netlists
     - passed, 670 vectors delivered, 511 nonzero, no unknown bit

Flat timing and the path list (``make flat-timing``):

.. code-block:: text

   overall    worst paths  setup +1.2 ps (SS, func), hold +8.2 ps (FF, func)
   enable     every endpoint   594   setup +91.8 / +371.3 ps, hold +79.8 / +35.2 ps (SS / FF)
   broadcast  every endpoint  1808   setup +51.0 / +343.7 ps, hold +141.7 / +80.4 ps (SS / FF)
   skew       block                 55.3 (limit 120)
   skew       tile 0 to 7           17.5 (limit 70)
   skew       tile means and top    46.4 (limit 50)
   skew       means 1 and 2         21.2 (limit 30), the widest of the eight links
   skew       port registers        16.3 (limit 30)

Mutant 16 of the top's draw
===========================

The clean-clone run of commit d7a9434 counted mutant 16 of the top's ``all``
draw as a survivor (29 of 30 caught, 96.7%, against the bar of 85%), where the
runs of record 13 had set it aside by the command's rule for RAM read data
that is not used. The runs of this release set it aside again (number 17 in
their draw). The mutant holds ``u_flow.read_q`` at 1 as the condition of
``u_feeder.g_slice[3].slice_q``, so on the flush steps after a core reset that
slice loads the buffer SRAM's last read word in place of zeros.

No port can show it. ``read_q`` is low with ``en_q`` high only during the
flush, whose vectors leave the tiles with their valid bits low, so no result
of a flush vector reaches ``out_data`` with ``out_valid``. Slice 3 holds
positions 6 and 7. The filter reaches three positions across and the smoothing
two, and only across the seam does a value come from another vector. The first
valid vector after the flush takes the samples of positions 13 to 15 of the
last flush vector, and the powers of its positions 14 and 15, which the filter
formed from positions 11 to 15 of that vector and 0 to 2 of the next.
Positions 6 and 7 of a flush vector therefore reach only the results of that
flush vector. The
mutant is a survivor that no test at the ports can catch, so it needs no new
test. The bench is locked in this release and was not changed.

Clean-clone run
===============

Release 1.1 is commit f213fa0 (tag ``v1.1``). It was cloned next to the
project's other checkouts, so that the lock check compared the locked limits,
and built with an empty build folder, an empty home and the environment of
CI. ``make signoff`` ran first and ``make handoff`` after it. CI's own run
(``.ci/run`` on another clean clone of the same commit) shared the machine for
the first 34 minutes of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Command
     - Exit
     - Wall time
   * - ``make signoff NUM_THREADS=8``
     - 0
     - 5,299 s (88.3 minutes)
   * - ``make handoff NUM_THREADS=8``
     - 0
     - 157 s
   * - ``.ci/run`` (``make ci NUM_THREADS=8``)
     - 0
     - 2,035 s (33.9 minutes)

.. code-block:: text

   SIGNOFF OPEN dbp_tile (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN dbp_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   hard path list: 2,402 endpoints in build/flat/hard_paths.txt
   0 mismatches (tolerance 5.0 ps on the worst slack of each group)
   0 rows failed, tolerance 0.1 ps
   MANIFEST.txt: 25 files

The routed DEFs of both levels came out identical, byte for byte, to those of
the build that the section above signed off, and the GDS files have the same
size. Every figure of both sign-off reports came out the same but the bench's
simulation time, and so did the flat timing tables. The README's figures
therefore stand as written. The own checks passed as before: both floorplan
checks, the SLVT share, flat timing (0 rows failed in each table), the view
checks, the hand-off SDC check, the scan shift and the four-state check.
