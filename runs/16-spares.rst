===========
Spare cells
===========

Release 1.2 lays out both levels again with the spare cell clusters of the
plan, on the RTL, testbench, constraints, pins and outlines of release 1.1.
This record gives the trials that decided the insertion and the tile's flow
settings, the checks of the spares with the bad inputs on which each was seen
to fail, the spare report and the power of both levels beside release 1.1's.
The sign-off of the release's layouts and the clean-clone run are in `Release
1.2 <17-release-1-2.rst>`__.

Insertion
=========

The insertion stage runs after the power grid and places each cluster of 17
cells FIRM at the free spot of two rows nearest its planned point. Its first
run left the spare flops' clock pins open, since it tied only pins of the
signal type and ``CLK`` is of the clock type. In the first tile and top
trials, 40 and 38 spare flops had ``CLK`` on no net, and the chain trace, the
floorplan check and the spare check each reported every one, with lines such
as ``CLK is open, not on a tie cell`` and ``FAIL ties: spare_feeder0_sdfh_0
CLK is on no net, not spare_feeder0_low``. The stage now ties inputs of both
types.

The tile's 20 clusters took 340 cells and 40.2 um2, and the top's 19 clusters
323 cells and 38.2 um2. Every other cell of both levels came out of synthesis
as before.

Tile timing with the spares
===========================

With the clusters on the plain grid, the routed tile lost most of its setup
margin. Extracted after detailed routing, the worst setup slack fell from
+4.28 ps (release 1.1) to +1.37 ps, the routed ECO stopped at +2.09 ps against
its aim of 6 ps, and the threshold recovery after it took every path down to
that floor, so the finished tile missed setup by 1.2 ps in the flow's own
timing. The ECO stopped on port paths: its own report named
``east_power_out[28]`` and the receive registers of the east links
(``u_east_edge.g_sample[2].taps[15]``) as the worst, and sizing could not
gain more on them. Of the 40 worst paths before the ECO, the cells of every
one lay 1.4 to 11 um from a cluster, most of them from ``spare_x1y1``,
``spare_x3y0`` and ``spare_x0y0``, the clusters among the registers and port
buffers of the neighbour links at the south ends of the west and east edges.
Raising the ECO's weight of period against area to 20 (the router's own
setting) gave +1.65 ps and was not kept.

Each trial below is a full tile run with one change, and its slacks are the
flow's, extracted.

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Tile trial
     - Routed setup
     - After the ECO, setup and hold
     - Kept
   * - release 1.1, no spares
     - +4.28
     - +6.33, +4.23
     -
   * - clusters on the grid
     - +1.37
     - +2.09, +1.06
     - no
   * - clusters 12 um off the neighbour-pin edges
     - -2.21
     - +3.62, +2.08
     - yes
   * - the same at 20 um
     - -16.06
     - +1.19, +1.98
     - no
   * - clusters on the grid, repairs before routing at 8 ps of setup
     - +2.58
     - +2.44, +1.42
     - no
   * - 12 um off those edges and 8 ps of setup
     - -1.14
     - +6.52, +1.70
     - yes
   * - both, and V4 cuts 0.15 um inside the west and east edges
     - -0.32
     - +4.77, +2.13
     - yes

The slack after routing moves by several ps from one layout to the next, so
no single trial proves a cause. The two changes that were kept each have a
reason of their own. The clusters near the neighbour pins take sites that the
link registers and their port buffers want, and those paths set the tile's
slack. The repairs before routing now hold 8 ps of setup, as they hold 8 ps of
hold, so that the ECO starts within reach of its aim.

The top's first layout on the grid tile ended with two router markers that
neither detailed routing nor the ECO cleared, M5 spacing between the links
``_03046_`` and ``_04212_`` and tiles 4 and 7. Both lay at the tiles' east
edges, 42 nm outside a V4 cut of the tile's own on a neighbour pin's outer
end, which the tile's abstract lists. The tile now keeps its V4 cuts
0.15 um inside its west and east edges by routing blockages that the abstract
leaves out, and the top routed with no marker.

In the tile finished with these settings, the threshold recovery had moved the
buffers behind the ``enable`` pin to RVT, since the tile's own timing showed
81 ps to spare there. The top times the enable and broadcast through the
tile's view, so that slack is the top's as well: the top's flow timing fell to
+10.5 ps on the enable into tile 0, against +96.1 ps in release 1.1. The
recovery now leaves the 680 cells behind the ``enable`` and ``profile`` pins at
their threshold, and the tile's ``enable`` slack came back to +69.8 ps.

A last look at the finished tile in the block's flat timing showed a path
inside tile 1, from the smoothing taps' copy registers to
``g_rotation[1].u_smooth.pair_product[1][23]``, at -0.2 ps, where the tile
alone timed it at +5.1 ps: its data path came out 5.2 ps slower there. The
recovery had let cells with slack to spare move until their paths came down to
the tile's worst slack, +4.77 ps, which the port paths set below the margin
of 6 ps. A batch of the recovery now holds only if every path through a moved
cell keeps the margin as well.

The same flat timing gave the top's registers and the tiles' means a spread
of 51.8 ps at SS, against the top's share of 50. The flow's own timing put the
feeder registers of slice 1 at +28 ps and ``u_flow.deliver_q`` and the buffer
pointers at -28 ps from the mean, a spread of 56.0 ps although the tree
builder's limit was 40 ps. The memory clock gates and the repairs come after
the tree. With a limit of 30 ps the spread was 29.4 ps (a limit of 25 ps gave
the same tree), for 68 ps more insertion and a worst FF hold of +5.0 ps
against +7.9 ps in the flow's timing.

Top pins
========

The first release layout of the top had the same pin spans, layers and counts
as release 1.1, but 1,098 of its 1,140 signal pins stood elsewhere in their
spans, since the top's pin placer places them after a first global placement,
which the spares changed. The tile's pins, which its own script places, were
the same. A block handed to integration keeps its pins, so the top now places
every signal pin fixed at release 1.1's place and skips the pin placer. The
first way, place_pin for each pin, made the M6 and M7 stubs 70 nm long in
place of 69, since it centres a shape on a whole database unit, and 131 east
M6 pins reached 1 nm past the die edge, where the floorplan check found them
(``FAIL pins: out_data[147] is not on the east edge``). The flow now gives each
pin the exact box of release 1.1's layout through the database, and all 1,140
signal pins match that layout's DEF.

Views
=====

On the layouts of commit 5eb53b2, the hand-off view check (``make
handoff-check``) found the tiles-to-top setup group at SS at +95.3 ps in the
tile's Liberty view against +89.8 ps flat, 5.5 ps over its tolerance of 5 ps,
at ``g_tile[0].u_tile/scan_out[0]``. The view was 5.5 to 6.4 ps optimistic on
every tile's ``scan_out`` arcs. Release 1.1's views showed -7.2 to +7.6 ps on
those pins, but there a ``results_out`` pin set the group's worst. On the
release's layouts, with the top's pins fixed, the check passes: the group's
worst is +64.1 ps flat and +62.1 ps in the view, and single ``scan_out`` pins
are up to 5.3 ps optimistic. The cause of the ``scan_out`` spread was not
looked into.

Checks of the spares
====================

Each check below ran on the release's layouts and passed. Each was also run on
copies of a tile and a top of the trials above, made bad by hand, on which it
failed as shown.

The floorplan check (``make check-floorplan``, ``make check-floorplan-top``)
on the placed levels:

.. code-block:: text

   ok   spares: 40 spare flops inert, CLK, SE, D and SI on tie cells and QN open
   ok   scan: all 5245 scan flops are on scan_en, each in one chain
   ok   spares: 38 spare flops inert, CLK, SE, D and SI on tie cells and QN open
   ok   scan: all 1956 scan flops are on scan_en, each in one chain

On a copy of a placed tile with ``spare_x1y2_sdfh_0`` threaded into chain 0,
and on one with its ``CLK`` on a gated clock net:

.. code-block:: text

   FAIL spares: spare_x1y2_sdfh_0 SI on net _02100_, driven by u_east_edge.g_power\[0\].taps\[6\]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R), not by a tie cell alone
   FAIL spares: spare_x1y2_sdfh_0 QN is not open, net spare_threaded has one load
   FAIL scan: chain 0 passes spare flop spare_x1y2_sdfh_0
   FAIL spares: spare_x1y2_sdfh_0 CLK on net _05277_, driven by u_east_edge.u_power_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L), not by a tie cell alone

The top's copies (``spare_flow1_sdfh_0`` threaded into chain 4, and its
``CLK`` on ``clk``) failed the same way.

The chain trace of the scan shift run (``make scan-shift``) on the routed
netlists counts the spares apart and shifted every chain:

.. code-block:: text

   dbp_tile: 5245 scan flops, 2 chains, 40 spare flops apart
   dbp_top: 1956 scan flops, 17 chains, 38 spare flops apart
   dbp_top: chain 16: length    75, inverting, 2922 bits compared, output known from cycle 75, pass

On netlists with the same two faults it reported ``chain 1: passes spare flop
spare_x1y2_sdfh_0`` and ``CLK is on clknet_leaf_7__05300_, which no tie cells
drive``, and the scan shift simulation of the threaded tile found 256 of 256
bits wrong on that chain.

The post-route spare check (``make check-spares``) holds each routed level to
its insertion's placement record:

.. code-block:: text

   ok   presence: all 340 recorded spare cells are in the layout
   ok   unrecorded: no other spare_* instance among 59621 components
   ok   masters: 340 spare cells at their recorded size and threshold
   ok   placement: 340 spare cells FIXED at their recorded origin and orientation
   ok   clusters: 20 clusters, each of the 17 cells that the settings list
   ok   ties: 680 spare inputs on their cluster's tie nets, which reach nothing else
   ok   outputs: 300 spare outputs open

On copies of a routed tile with one spare moved by a site, one resized
and one input taken off its tie:

.. code-block:: text

   FAIL placement: spare_x1y2_nand2_1 stands at 28.026 48.600 N, the record 27.972 48.600 N
   FAIL masters: spare_x2y3_nand2_0 is NAND2x2_ASAP7_75t_R, the record NAND2x1_ASAP7_75t_R (size x1 to x2)
   FAIL ties: spare_x0y0_nor2_1 B is on no net, not spare_x0y0_high

The GDS comparison (scripts/gds_xor, ``make compare-gds``) found no difference
between release 1.1's tile and top and their clean-clone rebuilds, whose bytes
differ in the time stamps. It failed on a copy with one M3 path moved by
0.1 um (``layer 30/0: 2 polygons differ``) and on one with a tile instance
moved in the top.

Spare report
============

From ``make check-spares`` on the routed levels. Fill, decap and tap cells
are left out of both areas, and the top's tiles and memories too. Distances
run from the centre of each register to the centre of its nearest cluster.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Clusters
     - 20
     - 19
   * - Spare cells
     - 340
     - 323
   * - Of them scan flops
     - 40
     - 38
   * - Spare area
     - 40.2 um2
     - 38.2 um2
   * - Share of the level's cell area
     - 0.81% of 4,977.6 um2
     - 1.83% of 2,094.6 um2
   * - Registers
     - 5,245
     - 1,970
   * - Mean distance to a cluster
     - 7.4 um
     - 17.9 um
   * - Largest distance
     - 16.4 um, ``u_east_edge.g_sample[2].taps[15]``
     - 46.8 um, ``u_port_cfg.rdata_q[19]``

The top's far registers are those of the register port's ``cfg_clk`` side
away from the south pins and of the input register column in the west margin,
which the plan gives no cluster.

Power
=====

Sign-off's power check on the workload at TT gives the release tile 23.04 mW,
against 22.97 mW in release 1.1. The 340 spares draw 0.034 uW together, all of
it leakage, since none of their inputs switches. The rest of the rise comes
from the repairs before routing, which now keep 8 ps of setup: flip-flops
10.995 mW (10.915 before) and clock gates 0.580 mW (0.573), with logic at
7.149 mW (7.233). The top's power is in `Release 1.2 <17-release-1-2.rst>`__.
