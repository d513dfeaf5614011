===========
Release 1.0
===========

Release 1.0 hands the block to chip integration on the layouts of commit
8d4d824 and the RTL frozen at 4b15d2c. Before it, the locked limits gained a
goal on the die area of each level, and the bench gained the ``host_order``
run. This record gives the goals check, the bench and mutant run on the new
bench, and the clean-clone sign-off of the release.

Die-area goals
==============

The locked limits bound ``die_area_um2`` at 7,370 um2 for the tile and 91,400
um2 for the top, the outlines that 66% utilization of the tile's placed cells
gives. The goals check ran on the signed-off layouts of both levels, each with
the checks that measure its figures and an output folder of its own
(``signoff run signoff/dbp_tile.toml --only placement,goals`` and
``signoff run signoff/dbp_top.toml --only bench,placement,goals``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 9 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: die_area_um2=7236.1 core_area_um2=6869.7 cell_area_um2=4883.6
   SIGNOFF PARTIAL dbp_tile (not signed off): 2 passed; not run: ...

   PASS  placement    4 of 4 items passed, 20 s
   PASS  bench        16 of 16 items passed, 61 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_latency_cycles=23 bench_throughput_msps=21601 die_area_um2=90108 core_area_um2=89095 cell_area_um2=2035.5
   SIGNOFF PARTIAL dbp_top (not signed off): 3 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Level
     - Die area
     - Locked goal
     - Goal of the frozen outline
   * - tile
     - 7,236.1 um2
     - 7,370 um2
     - 7,236.1 um2
   * - top
     - 90,108 um2
     - 91,400 um2
     - 90,108.1 um2

Register port out of order
==========================

Control mutant 102 removes ``!request_q`` from the configuration side's
accept. With the host keeping the four-phase order it changed no output, and
it survived every earlier mutant run. The interface specification now gives
the port's outcome for each way a host can break that order, and the bench's
``host_order`` run checks 81 such orders against a cycle model of the port,
with every register written read back. The mutant lets a request raised again
during an access overwrite the held write flag, so a read's data is never
loaded into ``cfg_rdata``. The bench and mutants checks of the top, on the
bench of commit d2d2a82:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 510 s
           note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

A bench whose model expected the second request to be performed failed
``host_order`` with 668 errors, and so did one whose port model counted the
port free one edge early.
