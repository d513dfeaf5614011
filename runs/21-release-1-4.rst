===========
Release 1.4
===========

Release 1.4 changes no layout. Its limits are the specification's locked
limits, which no longer hold release 1.1's power goals, its pending list holds
only release 1.1's power miss as a row of the project's own, and its sources
build exactly what commit 497ceab builds. This record gives the sign-off and
the project's own checks of the release from a clean clone of that commit,
and the flush check that answers the one mutant that sign-off's draw left
alive. The timing questions of the hand-off are in `Timing questions
<20-timing-questions.rst>`__.

Clean clone
===========

The release was built and judged from a clean clone of commit 497ceab, with an
empty build folder and home and CI's environment, by ``make signoff``, then
``make handoff`` and ``make timing-paths``. Both levels were laid out from
synthesis, both routed DEFs matched runs/base.sha256, and release 1.3's change
then ran on the rebuilt top. ``make signoff`` exited 0 after 123.9 minutes,
beside a build of release 1.1 and other timing sessions, and ``make handoff``
after 3.6 minutes. The hand-off's tile views, netlist and parasitics have the
SHA-256 of release 1.3's (`Release 1.3 <19-release-1-3.rst>`__):

.. code-block:: text

   dbp_tile/dbp_tile.lef          182295f1ad19ea6eaffe0f3c24e7955e75f33d88a67f7daef601d211d350a94b
   dbp_tile/dbp_tile_slow.lib     56bb5aefa0e1ebc40c989e6f73be79b00138d65073a332fde64c0df2adfbecab
   dbp_tile/dbp_tile_fast.lib     fcae9908fe51145cc7033bede45e4498fdaa3697630ce32ac2fa07805e6ce984
   dbp_tile/dbp_tile.spef         3edccc195a40da795d9135fc950e1eb97e30d7edaf09536559ef64cfe277769c

``signoff lock`` in the project's folder gave LOCK PASS (0 of 2 locked files
missing or changed); a clone has no locked copy beside it, so its lock check
is not applicable there. ``make compare-gds`` in the clone, with the build of
CI's clean clone of release 1.3's sources (commit afc822b) as GDS_REFERENCE,
found no difference in either level's GDS (236 cells on 36 layers in the
tile, 293 cells on 47 layers in the top).

Sign-off
========

The whole ``signoff`` runs in the clone, tile first. Both levels are SIGNOFF
PASS:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 612 s
   PASS  power        3 of 3 items passed, 768 s
   PASS  ir           2 of 2 items passed, 1023 s
   PASS  drc          3 of 3 items passed, 1284 s
           note: the deck ran on 36 of the die's 80 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1442 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dbp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   PASS  frozen       8 of 8 items passed, 134 s
   PASS  slack        42 of 42 items passed, 157 s
   PASS  power        4 of 4 items passed, 633 s
           note: each dbp_tile counts with the 23.04 mW of its own run
   PASS  ir           2 of 2 items passed, 966 s
   PASS  gatesim      24 of 24 items passed, 1093 s
   PASS  mutants      2 of 2 items passed, 1921 s
           note: survivor 17 (all): build/release_1_3/source/rtl/dbp_top_feeder.sv:27: u_flow.read_q stuck at 1 as the condition of 'slice_q <= read_data[t*TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS];', in the logic of u_feeder.g_slice[3].slice_q
   PASS  drc          3 of 3 items passed, 3548 s
           note: the deck ran on 190 of the die's 950 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dbp_top_1_3: 30 passed; not applicable: lock, antenna, rebuilt, faults

The goals check now holds the tile's die and core area, and the top's
latency, throughput, die area and frozen goals, all passing; the power check
still measured both levels. Against the README, which gave
release 1.3's figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Clean clone of 497ceab
     - The README before this record
   * - Sign-off verdict, tile / top
     - SIGNOFF PASS / SIGNOFF PASS
     - SIGNOFF OPEN / SIGNOFF OPEN, on the tile's power goal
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
   * - Mutants, all / control, tile
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Mutants, all / control, top
     - 29 of 30 / 20 of 20, one survivor
     - 30 of 30 / 20 of 20
   * - Coverage of lines and branches, tile / top
     - 100% / 100%
     - 100% / 100%
   * - Flat setup at SS / hold at FF
     - +0.8 / +8.2 ps
     - +0.8 / +8.2 ps
   * - Enable paths, setup at SS / hold at FF (flat)
     - +101.9 / +28.1 ps
     - +101.9 / +28.1 ps
   * - Broadcast paths, setup at SS / hold at FF (flat)
     - +79.4 / +71.5 ps
     - +79.4 / +71.5 ps

Every figure but the verdicts and the top's mutants is the README's. The
record check, which compares each figure with runs/signoff.csv, passed at
both levels.

The mutant that survived
========================

Sign-off draws its mutants itself, and its draw for the changed top differed
from release 1.3's, whose 30 were all caught. Mutant 17 holds
``u_flow.read_q`` at 1 where feeder slice 3 chooses between the buffer's read
data and zero, so that the slice loads the read data at every enabled step.
The feeder loads zero without a read only in the flush after a core reset, and
the buffer's SRAM keeps its last read word through that reset, so the mutant
fills tile 3's history with a stale vector in place of zeros. The bench's
``core_reset`` run keeps the traffic running through the reset and selects a
profile only after it, and the profile after a core reset is zero, so the
stale history has left the tile before any result depends on it (read from
the bench, not traced in a simulation). That is why the results never showed
it.

``make flush-test`` (tests/dbp_flush_tb.sv, tools/flush_test.sh) checks the
plan's flush directly: after each of three core resets in the middle of
traffic, every feeder slice holds zero after each step without a read, while
the buffer's read data is stale and not zero. It runs the top's RTL and a copy
with the mutant's change, and passes only if the RTL passes and the mutant
fails. In the clone, with the sources of commit dda41b1:

.. code-block:: text

   rtl: FLUSH steps checked 84, with stale read data 84, failures 0
   rtl: bench PASS
   mutant: FLUSH steps checked 84, with stale read data 84, failures 84
   mutant: bench FAIL
   PASS the mutant is caught

The check runs in CI and in ``make signoff`` from commit 689c866 on; the clean
run of 497ceab ran before it and does not include it. Sign-off's own count
stays 29 of 30, since its bench is release 1.3's.

Own checks
==========

The project's own checks ran at the end of the clone's ``make signoff``, and
each passed: the floorplan checks (the tile's placed utilization 69.1%), the
SLVT shares (8.9% in the tile, 14.3% in the top's own cells, 9.2% over the
block), the spare checks (340 cells in the tile, 323 in the top, all in their
recorded places), flat timing and skew, the hand-off view check (0
mismatches), the resolved constraints (64 comparisons equal within 0.1 ps),
the scan shift through every chain with chain 3 one flop longer than the
base's, the four-state runs on the patched RTL and the changed netlist, the
base's digests and the change's masks (M2, V1, V2, M3, V3 and M4 alone).

.. code-block:: text

   overall    worst paths                  0.8      23.0       -  ok     setup at g_tile[1].u_tile/g_rotation[1].u_smooth.pair_product[1][23]$_DFF_P_/D
   enable     every endpoint             101.9      41.9     594  ok     g_tile[0].u_tile/u_west_edge.u_sample_gate.u_cell/ENA
   broadcast  every endpoint              79.4     132.5    1808  ok     g_tile[3].u_tile/g_position_filter[0].g_lane[1].u_filter.u_copy_gate.u_cell/ENA
   skew       block                      414.9     433.6     450.2   43848  ok     35.4 (limit 120)
   skew       tile means and top         419.0     436.1     450.2    1896  ok     31.2 (limit 50)
   skew       port registers             425.4     433.6     448.9    1026  ok     15.3 (limit 30)

The hand-off view check on the slow view, the groups' worst slack and the
widest pin differences (Liberty less flat, a positive figure optimism of the
view):

.. code-block:: text

   group         check  timed     flat  liberty   diff  pin diff from     to  widest at
   top to tiles  setup   1144    +79.4    +80.7   +1.3           +0.9   +1.4  g_tile[6].u_tile/profile[4]
   tiles to top  setup    528    +64.1    +62.1   -2.0          -34.0   +3.9  g_tile[4].u_tile/scan_out[0]
   tile to tile  setup   4160   +146.2   +145.0   -1.2           -5.9   +6.9  g_tile[7].u_tile/west_sample_out[59]
   0 mismatches (tolerance 5.0 ps on the worst slack of each group)

The layouts are release 1.3's, so the pictures of `Release 1.3 change
<18-release-1-3-change.rst>`__ stand for them.

What was not run
================

``.ci/run`` on another clean clone, of commit dda41b1 with the flush check,
in an empty environment, exited 0 after 58.2 minutes; the flush check passed
there as above. The whole sign-off ran once on each level; no run drew other DRC windows with
``--seed``. ``make eco-flag-mutants`` was not run again, since the flag, the
bench and the change are release 1.3's.
