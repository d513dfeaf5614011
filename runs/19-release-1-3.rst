===========
Release 1.3
===========

Release 1.3 is release 1.2's tile and release 1.2's top with the change in
metal alone of `Release 1.3 change <18-release-1-3-change.rst>`__. This
record gives the sign-off and the project's own checks of the release from
clean clones, the mutants of the flag that sign-off's draw leaves out, and
CI's run.

Sign-off record
===============

runs/signoff.csv took the changed top's figures, under the name
``dbp_top_1_3``, from sign-off runs with ``--record`` in the project's folder:
the bench, mutants, coverage and gate-level runs, then every other check but
those, and then power with the levels check after the tile's own run of the
same GDS, since the power check counts the tiles only then (267.19 mW, and
82.88 mW for the top's own cells and SRAMs without them). The tile's figures
are release 1.2's.

Clean clone
===========

The release was built and judged from a clean clone of commit afc822b, with
an empty build folder and home and CI's environment, by ``make signoff`` and
then ``make handoff``. The release commit differs from it in documents and
run records alone. Both levels were laid out from synthesis, both routed DEFs
matched runs/base.sha256, and the change's stage then ran on the rebuilt top.
``make signoff`` exited 0 after 100.4 minutes, most of them in the two
sign-off runs, and ``make handoff`` after 2.3, while CI and the flag's mutants
ran beside it.

A first clean clone, of commit d53eb94, had given the same verdicts and
figures (``make signoff`` exited 0 after 104.5 minutes, beside CI and the
flag's mutants, and ``make handoff`` after 3.4). Its log showed the top laid
out twice. The top's stamps hashed the tile's views and GDS only where those
files existed when make read the Makefile, so in a clean build the call of
``make check-base`` inside ``eco-layout`` found the top's inputs changed and
laid the top out again, in 3 minutes and to the same digests. Commit 876a8d1
lists those files whether or not they exist yet, and the clone of afc822b
synthesized and laid out the top once.

``make compare-gds`` in the clone of afc822b, with the clone of d53eb94 as
GDS_REFERENCE, found no difference in either level's GDS (236 cells on 36
layers in the tile, 293 cells on 47 layers in the top). The changed top's GDS
of the two clones, compared by scripts/gds_xor, showed no difference on any
of its 47 layers, and the two changed DEFs are equal byte for byte. ``make
check-base`` in the clone found both digests. ``signoff lock`` in the
project's folder gave LOCK PASS (0 of 2 locked files missing or changed); a
clone has no locked copy beside it, so its lock check is not applicable.

The whole ``signoff`` runs in the clone of afc822b, tile first:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 242 s
   PASS  power        3 of 3 items passed, 964 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 1304 s
           note: the deck ran on 36 of the die's 80 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1412 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 23.04 (at most 22.3) [open: 23.04 mW in release 1.2 ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN dbp_tile (not signed off): 26 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   PASS  frozen       8 of 8 items passed, 131 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        42 of 42 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  rtl          6 of 6 items passed, 428 s
   PASS  power        4 of 4 items passed, 578 s
   PASS  ir           2 of 2 items passed, 885 s
   PASS  gatesim      24 of 24 items passed, 945 s
   PASS  mutants      2 of 2 items passed, 1668 s
   PASS  drc          3 of 3 items passed, 2860 s
           note: the deck ran on 190 of the die's 950 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail dbp_tile: build/signoff/dbp_tile/report.json says OPEN [open: release 1.3's top rests on the tile of release 1.2, ...]
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN dbp_top_1_3 (not signed off): 29 passed; open: levels; not applicable: lock, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Clean clone of afc822b
     - The README
   * - Setup at SS, tile / top (sign-off)
     - +5.1 / +30.9 ps
     - +5.1 / +30.9 ps
   * - Hold at FF, tile / top (sign-off)
     - +2.5 / +14.6 ps
     - +2.5 / +14.6 ps
   * - Power at TT on the workload, tile / top
     - 23.04 / 267.19 mW, top an estimate
     - 23.04 / 267.2 mW, top an estimate
   * - Static IR drop, tile / top
     - 0.146% / 0.731% (estimate)
     - 0.146% / 0.73% (estimate)
   * - Frozen check: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 39
     - 0, 0, 0, 0; 39
   * - Mutants, all / control, tile and top
     - 30 of 30 / 20 of 20 at both levels
     - 30 of 30 / 20 of 20
   * - Router markers, tile / top
     - 0 / 0
     - 0 / 0
   * - Flat setup at SS / hold at FF
     - +0.8 / +8.2 ps
     - +0.8 / +8.2 ps
   * - Enable paths, setup at SS / hold at FF (flat)
     - +101.9 / +28.1 ps
     - +102.0 / +28.1 ps before this record (release 1.2's top)
   * - Broadcast paths, setup at SS / hold at FF (flat)
     - +79.4 / +71.5 ps
     - +79.6 / +71.4 ps before this record (release 1.2's top)

The changed top moves the enable and broadcast figures by 0.2 ps at most, and
the README now gives the clone's. The record check, which compares each
figure with runs/signoff.csv, passed at both levels.


Own checks
==========

The project's own checks ran at the end of the clone's ``make signoff``, and
each passed. Both levels' floorplan, cell and spare checks passed on the base,
and on the changed top the spare check found the 15 used spares off every tie
with their outputs driving loads and the other 308 inert, and the floorplan
check found the used flop on chain 3, clocked from ``clknet_leaf_72_clk``.
``make eco-masks`` found differences on M2, V1, V2, M3, V3 and M4 alone:

.. code-block:: text

   20/0 M2: 587 polygons, 3.5457 um2 differ within (130.855,0.648;190.175,141.138)
   21/0 V1: 111 polygons, 0.0360 um2 differ within (145.332,0.648;178.992,127.26)
   25/0 V2: 309 polygons, 0.1001 um2 differ within (130.86,0.648;190.17,141.138)
   30/0 M3: 647 polygons, 6.4709 um2 differ within (130.86,0.643;190.17,141.143)
   35/0 V3: 127 polygons, 0.0549 um2 differ within (143.532,1.536;189.27,127.368)
   40/0 M4: 197 polygons, 2.4197 um2 differ within (143.521,1.536;189.302,127.368)
   masks that differ: M2 V1 V2 M3 V3 M4
   PASS only M2 V1 V2 M3 V3 M4 may differ

Flat timing of both levels with the changed top (``make flat-timing``):

.. code-block:: text

   slow corner, func mode (ps)
   overall    worst paths                  0.8      23.0       -  ok     setup at g_tile[1].u_tile/g_rotation[1].u_smooth.pair_product[1][23]$_DFF_P_/D
   enable     every endpoint             101.9      41.9     594  ok     g_tile[0].u_tile/u_west_edge.u_sample_gate.u_cell/ENA
   broadcast  every endpoint              79.4     132.5    1808  ok     g_tile[3].u_tile/g_position_filter[0].g_lane[1].u_filter.u_copy_gate.u_cell/ENA
   skew       block                      414.9     433.6     450.2   43848  ok     35.4 (limit 120)
   skew       tile means and top         419.0     436.1     450.2    1896  ok     31.2 (limit 50)
   skew       port registers             425.4     433.6     448.9    1026  ok     15.3 (limit 30)
   slow corner, shift mode (ps)
   overall    worst paths                 51.5      23.0       -  ok     setup at u_port_core.read_data_q[6]$_DFFE_PP_/D
   fast corner, func mode (ps)
   overall    worst paths                222.8       8.2       -  ok     setup at u_input.data_q[371]$_DFF_P_/D
   enable     every endpoint             356.4      28.1     594  ok     g_tile[0].u_tile/u_east_edge.u_power_gate.u_cell/ENA
   broadcast  every endpoint             344.6      71.5    1808  ok     g_tile[3].u_tile/g_position_filter[1].g_lane[1].u_filter.u_copy_gate.u_cell/ENA
   fast corner, shift mode (ps)
   overall    worst paths                381.4       8.2       -  ok     setup at u_port_core.read_data_q[6]$_DFFE_PP_/D

The hand-off folders of the two clones hold the same files with the same
SHA-256, but for the two GDS files, which carry write time stamps and showed
no XOR difference, and the path list, whose header names the commit. The
tile's views, from the manifest:

.. code-block:: text

   dbp_tile/dbp_tile.lef          182295f1ad19ea6eaffe0f3c24e7955e75f33d88a67f7daef601d211d350a94b
   dbp_tile/dbp_tile.spef         3edccc195a40da795d9135fc950e1eb97e30d7edaf09536559ef64cfe277769c
   dbp_tile/dbp_tile.v            53bbd5062e83788bd5db27b2c5efa2d78613e941db2c9126a6c8819a853cf2aa
   dbp_tile/dbp_tile_fast.lib     fcae9908fe51145cc7033bede45e4498fdaa3697630ce32ac2fa07805e6ce984
   dbp_tile/dbp_tile_slow.lib     56bb5aefa0e1ebc40c989e6f73be79b00138d65073a332fde64c0df2adfbecab
   dbp_tile/dbp_tile_typical.lib  4ae0210d1ef01697cf03cd03008f7aca6fcb006916b2eb877977539806802821

The scan shift run passed through the tile's two chains and the changed top's
17, with chain 3 one flop longer than in the base and the 16 others as long.
The four-state run on the patched RTL and on the changed netlist found
``out_valid`` known from 5.5 ns and ``cfg_ack`` from 30.8 ns. The hand-off
view check found 0 mismatches over 5 ps, and the resolved constraints gave the
project's SDC's worst slacks in all 64 comparisons. The SLVT shares are 8.9%
in the tile, 14.3% in the top's own cells and 9.2% over the block.

Mutants of the flag
===================

Sign-off draws its own mutants, and its draw touches none of the flag's logic.
``make eco-flag-mutants`` (eco/flag_mutants.sh) builds the bench on a patched
copy for each of 13 mutants of ``dbp_top_port_core`` and runs all 12 runs.
The script of commit afc822b ran in the project's folder, beside the first
clean clone, in 86 minutes, nearly all of it in the 13 builds, and killed
every mutant. ``make eco-flag-mutants`` then ran it again in the project's
folder, beside the second clean clone, killed all 13 with the same runs and
exited 0 after 83.9 minutes.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Mutant
     - Change
     - Runs that failed
   * - id_revision
     - ``ID`` revision 3
     - all 12
   * - threshold_above
     - set above 96, not at it
     - overflow
   * - threshold_below
     - set at 95
     - overflow
   * - reset_kept
     - core reset keeps the flag
     - overflow, core_reset
   * - reset_set
     - core reset sets the flag
     - 7 of 12, the workload among them
   * - read_bit_zero
     - ``STATUS[2]`` reads 0
     - overflow, impulse
   * - read_bit_moved
     - the flag read at ``STATUS[3]``
     - overflow, impulse
   * - clear_bit
     - cleared by ``STATUS_CLEAR[1]``
     - overflow
   * - clear_never
     - never cleared
     - overflow
   * - clear_any_address
     - cleared by a write to any register
     - overflow
   * - clear_without_serve
     - cleared without the access being served
     - overflow
   * - clear_on_read
     - cleared by a read of ``STATUS_CLEAR``
     - overflow
   * - clear_first
     - a clear wins over a set at one edge
     - overflow

The script failed as it should on a copy with two added entries: an
equivalent mutant (``5'd0`` for ``5'b00000`` in the ``STATUS`` word), which
passed every run and was reported as surviving, and one whose substitution
matched nothing, reported as not run. It exited 1.

CI
==

``.ci/run`` ran on another clean clone of commit afc822b, in an empty
environment, and passed in 51.4 minutes. It laid out both levels, built the
change and ran the change's bench, mutants and coverage and its logic, frozen
and layout checks:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  rtl          6 of 6 items passed, 113 s
   PASS  frozen       8 of 8 items passed, 123 s
   PASS  routing      6 of 6 items passed, 352 s
   SIGNOFF PARTIAL dbp_top_1_3 (not signed off): 12 passed; not run: lock, design, bench, coverage, mutants, ...
   ci exit 0 after 3084 s

CI on the clone of d53eb94 had passed in 55.3 minutes, with the top laid out
twice.

What was not run
================

The whole sign-off ran on each level once in each clean clone; no run drew
other DRC windows with ``--seed``. The flag's mutants run outside CI and
``make signoff``.
