===================
Scan enable timing
===================

Until commit e5d76c6 no sign-off mode timed a path from ``scan_en``. The
functional constraints of both levels held it at 0 and the shift constraints
at 1, each by case analysis, and every sign-off and timing script read the
constraints without the variable that leaves it free in the layout flows. The
tree from the pin to the scan enable of every scan flop and the test enable of
every clock gate was therefore timed at neither level of either block, in
neither mode and at neither corner, so a tree of any delay passed. The layout
flows had timed and repaired it at the functional period all along.

The shift constraints now leave ``scan_en`` free, with its input delay of 30%
of the 10 ns period on ``clk``, so that sign-off's shift mode times the tree
together with the shift and capture paths. The cfg_clk registers take it at
the edges of their own clock, which runs at the same period in that mode. The
functional constraints still hold it at 0. Flat timing's shift sessions gained
a group that times ``scan_en`` to every scan enable that it reaches in the top
and in each tile, and fails a group that reaches or times none. With the old
shift constraints every row of that group fails:

.. code-block:: text

   scan_en    top                            -         -       -  FAIL   no scan enable reached
   scan_en    tile 0                         -         -       -  FAIL   no scan enable reached
   ...
   9 rows failed

No layout changed. The new constraints are read by no stage that builds a
layout, but the functional constraints' comments are, so every stage of both
blocks ran again from synthesis at 8 threads. The two-position DEFs matched
runs/base.sha256 and the one-position DEFs the digests of the derivative's
first pass (d33452cb..., 25805c56...). No path from ``scan_en`` needed
repair, so no ECO was made.

Paths from scan_en
==================

Flat timing of the routed block in shift mode, with the flow's extraction of
both levels (``make flat-timing``, ``make checks-1p``), worst of each group:

.. list-table::
   :header-rows: 1

   * - Block
     - Scan enables reached
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
   * - Two-position
     - 44,439: 1,991 at the top, 5,306 in each tile
     - +5,096.4
     - +128.7 / +73.2
   * - One-position
     - 29,857: 1,217 at the top, 3,580 in each tile
     - +5,658.7
     - +55.0 / +33.4

The worst hold at both blocks lies at the top's own registers. Inside the
tiles the least is +205.3 ps (two-position) and +153.2 ps (one-position) at
FF.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` at commit edfcbc7 judged the
two-position tile and the changed top (signoff/dbp_top_1_3.toml) on the
rebuilt layouts, and ``make signoff-1p SIGNOFF_FLAGS=--record`` then judged
the one-position levels, one after the other. Every level is SIGNOFF PASS.
The record check is not applicable in these runs, since they wrote their
figures to runs/signoff.csv, where the timed endpoints and the exception
count moved:

.. code-block:: text

   SIGNOFF PASS dbp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dbp_top_1_3: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dbp_tile_1p: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dbp_top_1p: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Timed endpoints
     - Exceptions
     - Setup SS, func / shift (ps)
     - Hold FF, func and shift (ps)
   * - ``dbp_tile``
     - 21,720 -> 27,060
     - 2 -> 1
     - +5.1 / +6,065.9
     - +2.5
   * - ``dbp_top_1_3``
     - 16,970 -> 18,969
     - 22 -> 21
     - +30.9 / +64.6
     - +14.6
   * - ``dbp_tile_1p``
     - 14,830 -> 18,410
     - 2 -> 1
     - +9.9 / +6,070.4
     - +3.1
   * - ``dbp_top_1p``
     - 12,226 -> 13,451
     - 22 -> 21
     - +89.1 / +180.9
     - +8.1

The functional figures and every other figure are those of the last sign-off
of the same layouts. Shift hold equals functional hold, since the capture
paths are now timed in shift too and their worst is the same.

Own checks
==========

The two-position run's own checks all passed: floorplan and chains, SLVT
share (8.9% / 14.3% / 9.2%), spares, flat timing (0 rows failed in each of
the four tables), the tile's views against flat timing (0 mismatches), the
resolved constraints, scan shift through 19 chains, four-state, flush, the
routed DEFs against runs/base.sha256, and release 1.3's masks and checks.
``make signoff`` exited 0 in 110 minutes on the prebuilt folder, beside the
CI run below.

The hand-off SDC check had timed each shift table a second time with the case
analysis left out, because a plain timer passes no rising edge through the
kit's clock gates while ``scan_en`` is held at 1. Those tables now repeated
the plain ones and were dropped (commit 4631fef); run again after that change,
the check compared 16 tables with 0 rows failed at 0.1 ps.

The one-position run's own checks passed as on the first pass: floorplan and
chains, SLVT share (9.9% / 5.4% / 9.6%), spares, flat timing (0 rows failed
in each table, skew 37.8 / 10.9 / 37.8 ps), scan shift through 17 chains,
four-state and flush. The tile's views against flat timing, with every link
pin compared on its own, failed as listed in signoff/pending: 8 link pins at
SS and 6 at FF outside 5 ps, all on bits 85 and 92 of the seam link 7W-0W.
The same check also fails a group, which the first pass's record did not
report:

.. code-block:: text

   FAIL fast: worst setup of tiles to top is +258.8 flat and +249.3 in Liberty, -9.5 against 5.0

The pin is ``g_tile[4].u_tile/scan_out[1]``, where the fast view is 9.5 ps
pessimistic. The layouts are those of the first pass, its flat figure is the
first pass's, and the top's session on the views, run again with the first
pass's functional constraints, gives the same slack at every tile pin, so the
first pass had this miss too and its record left it out. It is added to the
pending row. ``make signoff-1p`` exited 2 on this view check alone, in 55
minutes on the prebuilt folder.

CI
==

``.ci/run`` on a clean clone of commit edfcbc7, in an empty environment,
exited 0 in 61.0 minutes beside the two-position sign-off. It now runs
mutants and coverage on the one-position tile as well:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 379 s
   SIGNOFF PARTIAL dbp_tile_1p (not signed off): 4 passed; not applicable: lock; ...

All 30 of the draw and 20 of the control draw are caught, and 11 drawn
mutants were replaced as proved equivalent. The main bench alone catches 29
of 30: the east edge's second power slot stuck at 0 is caught by the mirror bench
(tests/dbp_tile_mirror_tb.sv), which counts for mutants and coverage but not
at a release. The clone's layouts matched runs/base.sha256 and the
derivative's digests. A clean clone of commit 139744f, which adds the hand-off
SDC change, this record and the documents, passed the same way in 56.1
minutes.

Not run
=======

DRC ran on sampled windows only: 36 of 80 at the tile and 190 of 950 at the
top, 36 of 48 and 131 of 651 at one position. No ECO was needed, so none was made.
