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

Own checks on bad inputs
========================

The project's own checks that stay after the route check was taken out were
each run once on a doctored copy of their input, and each failed:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - Bad input
     - What it printed
   * - floorplan, pin alignment
     - tile: ``west_sample_in[0]`` moved to y 2.892
     - ``FAIL pins: west_sample_in[0] at y 2.892, east_sample_out[0] at
       2.028``
   * - floorplan, M6 bands
     - tile: one M6 blockage removed
     - ``FAIL keep-outs: no M6 blockage over the band from 47.060 to 50.680``
   * - floorplan, scan chains
     - tile: one scan input disconnected
     - ``FAIL scan: chain 0 breaks after 1090 flops``
   * - floorplan, utilization
     - tile: every ``INVx1`` upsized to ``INVx13``
     - ``FAIL utilization: 75.5% lies outside 62% to 70%``
   * - floorplan, channel widths
     - top: tiles 3 and 4 moved 2 um east
     - ``FAIL blocks: channel of 13.550 um between g_tile[2] and g_tile[3],
       limit 12.0``
   * - SLVT share
     - tile: RVT cells renamed to their SLVT twins
     - ``FAIL dbp_tile: SLVT 65.3%`` and ``FAIL block: SLVT 61.8%``
   * - scan shift
     - tile netlist: one scan input tied to 0
     - ``chain 0: no further scan point after 1090 flops``, the pattern never
       leaves the chain, FAIL
   * - four-state
     - top netlist: the ``out_valid`` register's D input set to x
     - ``out_valid is x at a falling clk edge``, FAIL
   * - flat timing and skew
     - ``FLAT_SKEW_LIMIT=10``
     - ``skew block ... FAIL 44.4 (limit 10)``, make exited 2

Each exited nonzero, and the clean DEFs of both levels still pass the
floorplan check. The hand-off checks were seen to fail on their own bad inputs
(`Resolved constraints for hand-off <10-handoff-sdc.rst>`__, `Hand-off views
and the hard path list <11-handoff-views.rst>`__).

Release run
===========

Release 1.0 is commit 981f32d (tag ``v1.0``). It was cloned next to the
project's other checkouts, so that the lock check compared the locked limits,
and built with an empty build folder, an empty home and the environment of
CI. ``make signoff`` ran first and ``make handoff`` after it:

.. list-table::
   :header-rows: 1

   * - Command
     - Exit
     - Wall time
   * - ``make signoff NUM_THREADS=8``
     - 0
     - 4,251 s (70.9 minutes)
   * - ``make handoff NUM_THREADS=8``
     - 0
     - 112 s

The routed DEFs of both levels came out identical, byte for byte, to those of
the layouts of 8d4d824 that record 09 signed off. The GDS files have the same
size and differ only in the date fields of their library and structure
records (1,320 bytes in the tile's, 1,650 in the top's).

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dbp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1200 s
   PASS  drc          3 of 3 items passed, 2232 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dbp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels signed off on the new locked limits, with the goals and the lock
check included. The record check found every main figure within 2% of
runs/signoff.csv, so the file stands as it is. The project's own checks all
passed in the same run: the floorplan check of both levels, the SLVT share,
flat timing and skew with the path list of 2,234 endpoints, the tile's views
(no mismatch, tolerance 5 ps), the resolved constraints (0 rows failed,
tolerance 0.1 ps), the scan shift through all 19 chains and the four-state
check.

The figures against the README's, which come from record 09 and the records
after it:

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup at SS, tile / top (sign-off)
     - +1.3 / +91.0 ps
     - +1.3 / +91.0 ps
   * - Hold at FF, tile / top (sign-off)
     - +7.5 / +13.6 ps
     - +7.5 / +13.6 ps
   * - Shift setup at SS, tile / top (sign-off)
     - +6.08 ns / +123.1 ps
     - +6.08 ns / +123.1 ps
   * - Skew, tile / top; port registers, tile / top (sign-off)
     - 12.5 / 40.1 ps; 5.7 / 16.7 ps
     - 12.5 / 40.1 ps; 5.7 / 16.7 ps
   * - IR drop, tile / top (the top an estimate)
     - 0.175% / 0.85%
     - 0.175% / 0.847%
   * - Power on the workload, tile / top (the top an estimate)
     - 24.8 / 302.4 mW
     - 24.8 / 302.4 mW
   * - DRC markers judged, tile / top
     - 0 / 0
     - 0 / 0
   * - Flat setup at SS / hold at FF
     - +9.2 / +7.6 ps
     - +9.2 / +7.6 ps
   * - Enable, setup / hold, SS and FF
     - +152.2, +383.0 / +61.5, +24.5 ps
     - +152.2, +383.0 / +61.5, +24.5 ps
   * - Broadcast, setup / hold, SS and FF
     - +120.9, +408.9 / +130.9, +67.6 ps
     - +120.9, +408.9 / +130.9, +67.6 ps
   * - Skew across the hierarchy, flat, SS
     - 44.4 ps
     - 44.4 ps
   * - Mutants, top, all / control
     - 30 of 30 / 20 of 20
     - 100% / 100%
   * - Die area, tile / top
     - 7,236.1 / 90,108 um2
     - 7,236.1 / 90,108 um2

The path list that ``make handoff`` put into ``build/handoff`` has the same
lines as the one that record 11 describes, its header aside. The DRC deck ran
on 36 of the tile's 80 windows and 190 of the top's 950, the command's own
draw, so the windows it did not draw were not checked by this run.
