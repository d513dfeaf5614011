=============================
One-position first full pass
=============================

Both levels of the one-position derivative were laid out to GDS from their
own flow configurations at 8 threads (tile at commit f635668, top at
528d46a; ``make tile-1p``, ``make top-1p``), judged by the whole ``signoff``
in both modes, the tile first, and checked by the project's own scripts at
one position. Both levels are SIGNOFF PASS. A clean clone of commit 4923c67
in CI's environment (``.ci/run``, which now runs the derivative's steps beside
the two-position block's) passed in 70.7 minutes, beside the top's sign-off
and other runs, and laid both derivative levels out again to routed DEFs with
the same SHA-256 as the layouts judged here:

.. code-block:: text

   d33452cb8c62167f35b489a63e7d8326adcd4da937a7ae91473a251ec2cd3c50  one_position/dbp_tile/results/6_final.def
   25805c56f7a345370e84c3c1ca9143382cd6dc42a3244c8de416bfea990f0d4a  one_position/dbp_top/results/6_final.def

Layouts
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells
     - Setup SS / hold FF, flow (ps)
     - Router
   * - ``dbp_tile_1p``
     - 58.752 x 77.760, 4,568.6 um2
     - 16,343 synthesized, 19,455 final with 1,646 hold cells, 260 port buffers and 204 spares
     - +9.6 / +4.6
     - 1 track over on 1 gcell edge after global routing, 0 markers
   * - ``dbp_top_1p``
     - 309.504 x 203.16, 62,879 um2 (1.52:1)
     - 3,578 synthesized, 9,195 final own cells with 520 repeaters and 170 spares
     - +70.2 / +8.2
     - 1 track over on 1 gcell edge after global routing, 4 markers

The tile's routed ECO kept its first round and undid the second for too
little gain, so it ended at +10.99 ps of setup and +4.63 ps of hold in the
flow's timing, short of its aims of 12 and 6 ps. Threshold recovery moved
4,854 and then 342 cells to a slower threshold and left 1,124 at theirs. All
260 link port buffers are in the final netlist with their cell, place and
dont_touch.

At the top, the routed ECO took hold from -42.4 to +8.2 ps with 867 buffers,
860 of them on the 257 sample-input paths (median 3 a path, at most 5). With
sign-off's FF parasitics the sample inputs keep hold of +12.3 ps at least and
+19.5 ps at the median, and setup of +132.6 ps at least at SS. Release 1.2's
inputs kept +45.82 ps of hold at least, with 3,130 hold cells at the top.

The router's own report keeps 4 Metal Spacing markers on M5, one at
``samples_in[24]`` of each lower-row tile (tile 7 at x 68.040 um, y 81.864 to
82.104 um), where the tile's abstract brings its own M6 within 64 nm of the
spine edge over that pin, against 192 nm elsewhere, and the top's global-route
setup caps the pin's inner end. A thin M4 blockage, a via in the pin and a
moved lower row did not clear it. Sign-off's routing check counts 0 rule
violations, 0 opens and 0 shorts, and its DRC deck passed on the windows it
drew. The fix is in the tile (its M6 kept off a band along the spine edge),
and the markers stand in signoff/pending.

Sign-off
========

.. code-block:: text

   PASS  slack        30 of 30 items passed, 792 s
   PASS  power        3 of 3 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 1634 s
           note: the deck ran on 36 of the die's 48 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1774 s
           note: survivor 29 (all): ...rtl/dbp_tile_edge.sv:81: u_east_edge.g_power[1].crossing stuck at 0
   figures: ... power_mw=14.548 period_ns=0.7407 setup_slack_ns=0.009854 hold_slack_ns=0.003069 timed_endpoints=14830
   SIGNOFF PASS dbp_tile_1p: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

   PASS  mutants      2 of 2 items passed, 1750 s
   PASS  drc          3 of 3 items passed, 2711 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
   figures: ... power_mw=158.17 period_ns=0.7407 setup_slack_ns=0.089127 hold_slack_ns=0.008076 timed_endpoints=12226
   SIGNOFF PASS dbp_top_1p: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``dbp_tile_1p``
     - ``dbp_top_1p``
   * - Setup at SS, func / shift (ps)
     - +9.9 / +6,070
     - +89.1 / +180.9
   * - Hold at FF, func and shift (ps)
     - +3.1
     - +8.1
   * - Static IR drop, VDD / VSS (share 1.0% / 2.0%)
     - 0.146% / 0.152%
     - 0.634% / 0.614%, estimate
   * - Power on the workload at TT
     - 14.55 mW
     - 158.17 mW, estimate (each tile at 14.55 mW)
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Coverage, lines and branches
     - 100% / 100%
     - 100% / 100%
   * - Bench: latency, throughput
     - 25 cycles, 10,801 MS/s
     - 25 cycles, 10,801 MS/s
   * - Levels
     - 
     - the tile's report says PASS

The top's levels check read the one-position tile's own report
(build/signoff/dbp_tile_1p/report.json). Both runs wrote their figures to
runs/signoff.csv (``--record``). The tile's mutant survivor is the east
edge's second power slot ignoring a seam within its reach: the block ties
every east strap to 0, so no run of the block's bench can show it. A bench of
two tiles as mirror images (tests/dbp_tile_mirror_tb.sv, commit e456637)
checks that a tile strapped on its east edge gives the results of one
strapped on its west edge with the same code; it fails on the mutant, and
with it under the tile's [[extra_bench]] sign-off's mutant check catches 30 of
30 and 20 of 20. The whole tile sign-off above ran before that bench was
added. A second draw at the top (``--seed 2``) left a profile copy gate's
compare of one bit alive, which tests/dbp_profile_change_tb.sv catches.

Own checks
==========

``make checks-1p scan-shift-1p four-state-1p equivalence-1p`` on the same
layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and chains, tile / top
     - pass: 66.4% placed, nine bands keep 33.3% of M6, 260 facing link pin
       pairs / 1.52:1, channels within 12 um, six memories in the spine,
       1,191 scan flops each in one chain
   * - Flat timing, SS / FF, func
     - setup +9.6 / +258.8 ps, hold +18.5 / +6.6 ps, 0 rows failed in any
       table
   * - Skew at flops, block / tile / top (flat, SS)
     - 37.8 / 10.9 / 37.8 ps against 120 / 70 / 50
   * - Mean arrivals, exchanging tiles / port registers
     - 15.0 ps (tiles 3 and 4) / 17.5 ps, against 30
   * - Enable paths, 420 endpoints
     - setup +111.9 / +398.8 ps, hold +126.0 / +43.6 ps (SS / FF)
   * - Broadcast paths, 1,024 endpoints
     - setup +86.8 / +377.6 ps, hold +122.6 / +49.6 ps (SS / FF)
   * - SLVT share, tile / top / block
     - 9.9% / 5.4% / 9.6%
   * - Spare cells, tile / top
     - 204 in 12 clusters, 0.80% of the cell area / 170 in 10 clusters, 1.73%
   * - Scan shift
     - 17 chains of 1,839 to 1,841 flops and one of 75, all pass
   * - Four-state, RTL / netlists
     - pass / pass
   * - Flush after a core reset
     - 90 of 90 steps, and the feeder slice 3 mutant caught
   * - Equivalence, tile / top final netlists
     - equivalent / equivalent
   * - Tile views against flat timing, pin by pin on the links
     - fail: 8 of 4,160 link pin checks at SS and 6 at FF outside 5 ps

The path list holds every endpoint of the enable and the broadcast at both
corners, as ordinary single-cycle paths: 39 enable endpoints in each tile and
108 at the top, and 128 broadcast endpoints in each tile.

The hand-off view check with every neighbour-link pin compared on its own
(``HANDOFF_LINK_PINS=1``) failed at the seam link 7W-0W alone, on bits 85
and 92 of the west sample buses in both directions:

.. code-block:: text

   tile to tile  setup   4160   +302.5   +301.5   -1.0           -1.9   +9.6  g_tile[7].u_tile/west_sample_out[85]
   tile to tile pin by pin
   setup   4160 pins, 8 outside the tolerance
   FAIL slow: setup at link pin g_tile[0].u_tile/west_sample_in[85] is +367.5 flat and +377.1 in Liberty, +9.6 against 5.0

Every group agrees within 5 ps but one, which this record first left out:
at FF the worst setup of the tiles-to-top pins is 9.5 ps lower on the view
than flat (`scan enable timing <26-scan-enable-timing.rst>`__). Release 1.4's
views, compared the same way,
had 64 link pins outside 5 ps, 52 of them on the seam link and up to 6.9 ps
optimistic. The four bits here keep over 360 ps of setup. Why they differ is
not traced, and the item stands in signoff/pending.

Not run
=======

The hand-off views of the derivative, its hand-off SDC check and ``make
timing-paths``. DRC ran on sampled windows only. The die-area goals are not
in the limits yet.
