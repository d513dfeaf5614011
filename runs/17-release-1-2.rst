===========
Release 1.2
===========

Release 1.2 is the layouts of commit 071bff9, with the spare cells, the flow
changes and the fixed top pins of `Spare cells <16-spares.rst>`__. This record
gives the sign-off of those layouts, the project's own checks, the digests of
the base and the clean-clone run of the release.

Sign-off record
===============

runs/signoff.csv took the new figures from sign-off runs of the release's
layouts with ``--record``: the tile's power, size, routing, placement and
slack checks, and the top's placement, slack and routing checks. The top's
power figure stays release 1.1's, because a run of the power check alone left
the tiles' power out (82.5 mW for the top's own cells and SRAMs); only a whole
run, after the tile's, counts the tiles.

Clean clone
===========

The release was built and judged from a clean clone of commit 071bff9, with
an empty build folder and home and CI's environment, by ``make signoff`` and
then ``make handoff``. Both levels were laid out from synthesis, and both
routed DEFs matched the digests of runs/base.sha256, so they are the layouts
of the build on which the figures of this record and of `Spare cells
<16-spares.rst>`__ were taken. ``make signoff`` exited 0 after 77.1 minutes
and ``make handoff`` after 2.3 minutes, while CI (``.ci/run``) ran beside it on
another clean clone of the same commit and passed in 31.6 minutes. ``make
check-base`` in the clone found both digests, and ``make compare-gds`` between
the clone's build and the project's found no difference in either level's
GDS (236 cells on 36 layers in the tile, 293 cells on 47 layers in the top),
although the files differ in their bytes, since the GDS carries write time
stamps.

The whole ``signoff`` runs, tile first:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 235 s
   PASS  power        3 of 3 items passed, 911 s
   PASS  drc          3 of 3 items passed, 945 s
   PASS  ir           2 of 2 items passed, 946 s
   PASS  mutants      2 of 2 items passed, 1031 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 23.04 (at most 22.3) [open: 23.04 mW in release 1.2 ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN dbp_tile (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  slack        42 of 42 items passed, 98 s
   PASS  power        4 of 4 items passed, 392 s
   PASS  ir           2 of 2 items passed, 595 s
   PASS  mutants      2 of 2 items passed, 1428 s
   PASS  drc          3 of 3 items passed, 2103 s
           note: the deck ran on 190 of the die's 950 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail dbp_tile: build/signoff/dbp_tile/report.json says OPEN [open: the tile's own sign-off lists its power goal as pending, above]
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN dbp_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Release 1.2
     - Release 1.1
   * - Setup at SS, tile / top
     - +5.1 / +32.3 ps
     - +4.8 / +55.3 ps
   * - Hold at FF, tile / top
     - +2.5 / +14.6 ps
     - +2.5 / +13.2 ps
   * - Power at TT on the workload, tile / top
     - 23.04 / 267.2 mW (top an estimate)
     - 22.97 / 265.2 mW
   * - Static IR drop, tile / top, VDD and VSS
     - 0.146% and 0.145% / 0.689% and 0.730% (estimate)
     - 0.145% / 0.65%
   * - Mutants caught, all / control, tile and top
     - 30 of 30 / 20 of 20 at both levels
     - the same
   * - Coverage of lines and branches
     - 100% at both levels
     - the same
   * - DRC deck windows, tile / top
     - 36 of 80 / 190 of 950, no marker judged
     - the same counts
   * - Cells, tile (synthesis) / top's own (synthesis)
     - 28,579 / 5,654
     - 28,579 / 5,659

The top's setup is +32.3 ps on ``in_data[371]`` to its input register, and
its FF hold +14.6 ps at an address input of the profile store. Among the
top's mutants one was set aside by sign-off's rule, as in release 1.1.

Own checks
==========

The project's own checks ran on the build of commit 071bff9 in the project's
folder, whose routed DEFs match the clean clone's by digest, and again at the
end of the clean clone's ``make signoff``, where every one passed: the
floorplan, cell and spare checks, flat timing with its tables the same line
for line, the hand-off view and constraint checks, the scan shift, the
four-state run and the digest check.

Flat timing of both levels (``make flat-timing``):

.. code-block:: text

   overall    worst paths                  0.8      23.0       -  ok     setup at g_tile[1].u_tile/g_rotation[1].u_smooth.pair_product[1][23]$_DFF_P_/D
   skew       block                      414.9     433.6     450.2   43847  ok     35.4 (limit 120)
   skew       tile 0                     425.7     433.2     439.8    5245  ok     14.0 (limit 70)
   skew       tile means and top         419.0     436.1     450.2    1895  ok     31.2 (limit 50)
   skew       port registers             425.4     433.6     448.9    1026  ok     15.3 (limit 30)

At FF the worst hold is +8.2 ps and setup +222.8 ps. The path list holds 594
enable endpoints (setup +102.0 and +356.5 ps at SS and FF, hold +41.8 and
+28.1 ps) and 1,808 broadcast endpoints (setup +79.6 and +344.8 ps, hold
+132.3 and +71.4 ps), every one an ordinary single-cycle path. The means of
exchanging tiles lie within 11.7 ps.

The hand-off view check passed with no group over 5 ps: its widest group
difference is 2.0 ps, tiles to top at SS (+64.1 ps flat, +62.1 ps in the view).
The resolved constraints gave the same worst slacks as the project's SDC to
0.0001 ps in all 64 comparisons. The scan shift run passed through the tile's
two chains and the top's 17, the four-state run found ``out_valid`` known from
5.5 ns and ``cfg_ack`` from 30.8 ns and no unknown ``out_data`` bit in 670
delivered vectors, and the SLVT shares are 8.9% in the tile, 14.3% in the
top's own cells and 9.2% over the block.

The base
========

runs/base.sha256 holds the SHA-256 digests of both routed DEFs, written by
``make base-digests`` on the build of commit 071bff9:

.. code-block:: text

   3ab2f362edd475a5ec0e53177264ce5e978deacb28e5a9cd43e3d303d951ef6e  dbp_tile/results/6_final.def
   7139a4f4d56c9b3bcad381aa645627cfd99758f902cb951b9b32c49956c750ba  dbp_top/results/6_final.def

``make check-base`` failed as it should on a copy of the tile's DEF with one
spare moved by a site:

.. code-block:: text

   dbp_tile/results/6_final.def: FAILED
   dbp_top/results/6_final.def: OK
   sha256sum: WARNING: 1 computed checksum did NOT match

The tile's ECO and recovery ran at 6 threads in a trial folder and again at 8
in the build, and the top of commit c0d7662 at 4 and at 8, with the same DEFs
byte for byte each time.
