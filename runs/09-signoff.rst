=====================================
Sign-off of both levels, flat timing
=====================================

Both levels were laid out on commit 8d4d824 with the ECO stage, the longer
spine pins and the tile clock delays (record 08), and each was signed off
whole, every mode at every corner, with ``--record``: the tile first, then the
top on the tile's views and GDS.

Tile
====

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 684 s
   PASS  slack        30 of 30 items passed, 686 s
   PASS  ir           2 of 2 items passed, 807 s
           note: static, with ideal supplies: VDD over its 26 pin shapes on M6; VSS over its 26 pin shapes on M6
   PASS  gatesim      24 of 24 items passed, 932 s
   PASS  mutants      1 of 1 items passed, 950 s
   PASS  drc          3 of 3 items passed, 953 s
           note: the deck ran on 36 of the die's 80 windows; --seed draws others
   PASS  clocks       10 of 10 items passed, 1022 s
   SIGNOFF PASS dbp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - Setup slack, SS, func / shift
     - +1.3 ps / +6,084 ps
     - >= 0
   * - Hold slack, FF / SS
     - +7.5 ps / +23.6 ps
     - >= 0
   * - Clock skew at the flops / latency / slew
     - 12.5 ps / 208.0 ps / 28.8 ps
     - 70 ps inside the tile
   * - Port registers from the mean arrival
     - 5.7 ps
     - 30 ps
   * - Static IR drop from the M6 pins
     - 0.175% (1.2 mV)
     - 1.0%
   * - Power on the workload, TT
     - 24.8 mW
     - none
   * - Utilization / cell area / placed cells
     - 71.5% / 4,883.6 um2 / 31,640
     - 66% planned
   * - Router violations / DRC markers judged
     - 0 / 0
     - none
   * - Coverage, lines and branches
     - 100% / 100%
     - 90%

The deck ran on 36 of the tile's 80 windows, as the command draws them, so
the other 44 windows were not checked by this run. The rtl check rests 1,620
of its 16,056 compare points on 20,000 random cycles rather than a proof, as
its note says; the equivalence proof of the same netlist by the project's own
flow (``make equivalence-tile``) is complete.

Top
===

The top was timed with each tile by its Liberty view, so its slack leaves out
paths inside the tiles, which flat timing below covers. The SRAM paths, power
and IR drop rest on the SRAMs' typical-only views and are estimates.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 220 s
   PASS  slack        42 of 42 items passed, 220 s
   PASS  clocks       16 of 16 items passed, 316 s
   PASS  ir           2 of 2 items passed, 452 s
           note: static, with ideal supplies: VDD over its 61 pin shapes on M9; VSS over its 62 pin shapes on M9
   PASS  mutants      2 of 2 items passed, 1363 s
           note: survivor 102 (control): rtl/dbp_top_port_cfg.sv:43: u_port_cfg.request_q stuck at 0 in '!request_q', in the logic of u_port_cfg.accept
   PASS  drc          3 of 3 items passed, 2116 s
           note: the deck ran on 190 of the die's 950 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dbp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - Setup slack, SS, func / shift
     - +91.0 ps / +123.1 ps
     - >= 0
   * - Hold slack, FF / SS
     - +13.6 ps / +46.4 ps
     - >= 0
   * - Clock skew at the top's flops / latency / slew
     - 40.1 ps / 424.3 ps / 31.7 ps
     - 50 ps
   * - Port registers from the mean arrival
     - 16.7 ps
     - 30 ps
   * - Static IR drop from the M9 bumps (estimate)
     - 0.85% (5.9 mV)
     - 2.0%
   * - Power on the workload, TT (estimate)
     - 302.4 mW, of it 285.3 mW in the tiles and SRAMs
     - none
   * - Router violations / DRC markers judged
     - 0 / 0
     - none
   * - Cells at every level (synthesis)
     - 229,328
     - estimate 310,000

The slew pins and the V4 spacing markers of record 07 are gone: electrical
passes 13 of 13, and the deck judged no marker. The deck ran on 190 of the
die's 950 windows, so the other windows were not checked by this run. The
router, which now sees the tile's V4 cuts in its abstract, left no marker on
the whole die. The one control mutant that survives (102) changes no output
under legal host behaviour, as the bench's history explains, and stays
listed.

Flat timing
===========

``make flat-timing`` times both routed netlists as one design, with the SPEF of
each level, at SS and FF, in each mode in a session of its own. Every group
was found by query and timed. Figures at SS / FF in ``func``:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup
     - Hold
   * - Whole block
     - +9.2 / +245.9 ps
     - +23.5 / +7.6 ps
   * - Enable, ``en_q`` to the 368 tile clock gates
     - +152.2 / +383.0 ps
     - +196.0 / +107.5 ps
   * - Broadcast, ``profile_q`` to the 1,760 operand registers
     - +120.9 / +408.9 ps
     - +130.9 / +67.6 ps
   * - Seam, tile 7 to tile 0 and back
     - +190.8 and +272.5 / +448.6 and +485.2 ps
     - +130.1 and +130.6 / +70.8 and +70.4 ps
   * - Neighbour links, worst of 16 with the seam
     - +190.8 / +448.6 ps
     - +62.7 / +35.5 ps
   * - Results, tile result registers to the output registers
     - +95.9 / +359.8 ps
     - +114.8 / +70.1 ps

.. list-table::
   :header-rows: 1

   * - Skew at flops, SS / FF
     - Flat
     - Limit
   * - Whole block (43,839 flops)
     - 44.4 / 25.9 ps
     - 120 ps
   * - Inside each tile
     - 11.1 / 12.6 ps
     - 70 ps
   * - Tile means with the top's registers
     - 44.4 / 22.8 ps
     - 50 ps
   * - Mean arrivals of exchanging tiles, worst pair
     - 10.8 ps at SS
     - 30 ps
   * - Port registers from the block's mean
     - 18.9 / 16.5 ps
     - 30 ps

The block's worst setup path lies inside tile 0 (+9.2 ps flat, against +1.3 ps
for the tile alone at sign-off, whose port delays are budgets rather than the
top's real arrivals). FF hold is thinnest at +7.6 ps on a scan input inside
tile 7.

make signoff from a clean checkout
==================================

``make signoff`` ran on a fresh clone of commit 231d591, with an empty build
folder, and exited 0 after 62.5 minutes with 8 threads. It rebuilt both levels
to GDS, and the routed DEFs of both levels came out identical byte for byte to
the ones signed off above. Both whole runs gave SIGNOFF PASS again (tile 27
checks, top 29), and this time the record check compared every figure with
runs/signoff.csv and passed. The lock check had nothing to compare in the
clone. The project's own checks passed as well: the floorplan and route checks
at both levels, both equivalence proofs, the SLVT shares, flat timing and skew
in all four tables, the scan shift through all 19 chains and the four-state
check.

Further DRC draws
=================

The deck checks a sample of windows, so the drc check was run again alone on
the same layouts with other draws: seeds 2 and 3 on the tile (36 of 80
windows each) and seed 2 on the top (190 of 950 windows, 32 minutes). All
three passed with no marker judged.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 461 s      (tile, --seed 2)
   PASS  drc          3 of 3 items passed, 542 s      (tile, --seed 3)
   PASS  drc          3 of 3 items passed, 1917 s     (top, --seed 2)

How far the draws overlap was not worked out, so the share of windows checked
at least once is not known.
