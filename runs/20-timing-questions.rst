==============================================
Timing questions of the hand-off (release 1.4)
==============================================

Three questions that an integrator asks before accepting the block's views,
answered by reading reports of the release's layouts. No layout was made for
them: the tile and the top are release 1.2's base, rebuilt to the digests of
runs/base.sha256, with release 1.3's change on the top.

The reports come from two targets that this release adds. ``make
timing-paths`` reports the paths that runs/paths lists in full at SS in
functional mode, in the tile alone, in the whole block flat and on the tile's
slow view, each with the flow's extraction and with sign-off's, and sets the
setup slack of every register data pin of the tile alone against each tile of
the block (endpoints.txt). ``make input-paths`` times the worst path from each
of the top's 513 sample inputs at SS and FF with sign-off's extraction, with
the hold cells on it, and can read another release's build (INPUT_BUILD). The
timer of both is the flow's (scripts/path_compare.tcl). The figures below were
read in a clean clone of commit 497ceab, whose layouts are this release's
(`Release 1.4 <21-release-1-4.rst>`__), after its ``make signoff``, with the
targets of commit dda41b1, and in a build of release 1.1 (commit f213fa0,
``make signoff-routed-top`` at 8 threads, which gave that release's recorded
sign-off setup and hold at the top, +55.3 and +13.2 ps). The same reports on the CI clone of release 1.3's
sources, whose routed DEFs have the same digests, gave the same figures to
0.01 ps.

What was not looked at: hold at FF and the shift mode for the first two
questions, the fast view, the typical corner, coupling between the top's wires
and the tile's own (the tile's parasitics are extracted with the tile alone
and the top's over the tile's abstract, so neither timing has it), and how the
flow's timer decides when two inputs of a gate switch together.

a. The block's worst flat setup path
====================================

Flat timing's worst setup path at SS ends at
``g_tile[1].u_tile/g_rotation[1].u_smooth.pair_product[1][23]`` and starts at
``tap_copy[6]`` of the same smoothing. The tile's own sign-off gives this path
+8.91 ps; its worst, +5.1 ps, is an input path (``east_power_in[16]``), whose
budget the block's real arrivals beat. The path's slack in each context:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Context
     - Flow's extraction
     - Sign-off's extraction
   * - Tile alone, tile's constraints
     - +6.07 ps
     - +8.77 ps (sign-off's own tile run: +8.91 ps)
   * - Whole block flat, top's constraints
     - +0.79 ps (``make flat-timing``: +0.8)
     - +3.51 ps
   * - Flat, every gate input timed on its own
     - not run
     - +8.88 ps

Stage by stage, with the flow's extraction, the tile alone against tile 1 in
the block:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Tile alone
     - Tile 1 in the block
     - Difference
   * - Launch clock at ``tap_copy[6]/CLK``
     - 231.36
     - 458.94
     - +227.58 (the top's tree)
   * - Capture clock at ``pair_product[1][23]/CLK``
     - 198.40
     - 399.22
     - +200.82
   * - Common path credit
     - 18.28
     - 45.05
     - +26.77 (the clock difference to 0.01 ps)
   * - Data path, QN to D
     - 666.58
     - 671.80
     - +5.22
   * - Of it, the last gate ``_45185_`` (XOR2, A rising to Y rising)
     - 18.62, slew 20.28
     - 23.83, slew 20.68
     - +5.21
   * - Library setup time
     - 31.37
     - 31.45
     - +0.08 (the slew above)
   * - Uncertainty, derates
     - 22, 0.95 / 1.05
     - 22, 0.95 / 1.05
     - none

Every other cell and wire delay and slew on the path is equal to 0.01 ps, and
both contexts read the same tile parasitics. The tile 1 lines:

.. code-block:: text

   tile alone
     1    0.58   20.28   18.62  897.91 ^ _45185_/Y (XOR2x1_ASAP7_75t_SL)
                         18.28  935.39   clock reconvergence pessimism
                                  6.07   slack (MET)
   tile 1 in the block
     1    0.58   20.68   23.83 1130.70 ^ g_tile[1].u_tile/_45185_/Y (XOR2x1_ASAP7_75t_SL)
                         45.05 1162.97   clock reconvergence pessimism
                                  0.79   slack (MET)

Cause. The flow's timer counts two inputs of a gate that switch together as
slowing the gate, and in tile 1 of the block it counts both inputs of that
XOR2: its delay calculation adds 4.94 ps to the arc, 5.18 ps after the late
derate (a report of that arc's calculation in a session by hand). In the tile
alone it adds nothing there. Sign-off's timer has no such
term. Timed with every input on its own (tools/joint_inputs_off.tcl), the flat
path is at +8.88 ps, and none of the tile's 5,245 register data pins is worse
in the block than alone, to 0.01 ps, in any of the eight tiles. The tile's own constraints and clock context therefore
miss nothing that sign-off's timer counts; what they miss is the flow timer's
joint-input term where the block, and not the tile alone, switches it on.

In this layout the block switches it on beyond the tile alone at eight data
pins, all at least 2 ps worse: two in tiles 1, 4 and 6 (5.26 ps, the path
above), one in tile 2 (4.95 ps, ``g_rotation[0].u_smooth.pair_product[2][23]``)
and one in tile 3 (4.54 ps), and at none in tiles 0, 5 and 7
(endpoints.txt). In a session by hand, the offsets between the two inputs'
earliest and latest arrivals were equal in tiles 1 and 7 to 0.01 ps, yet only
tile 1 got the term, and a trial by hand that timed the tile alone with tile
1's clock arrival in the block as its source latency (219.4 ps early, 249.1 ps
late) did not bring it. What in the block switches it on was not found.

How large it can be. The term reaches 15.59 ps at a register data pin of the
tile alone and 16.49 ps in the block, and 11.62 ps among the pins within 30 ps
of failing (the closing lines of endpoints.txt). The block added up to 5.26
ps of it beyond the tile alone in this layout.

For the next base. The tile's routed ECO and its threshold recovery keep 6 ps
of setup (ECO_SETUP_MARGIN, RECOVERY_SETUP_MARGIN), which covers the flow's
extraction against sign-off's. They need 12 ps to cover the 5.3 ps that the
block added here as well; its cost in power and area was not measured. Since
the term can reach 11.6 ps on near-critical pins, flat timing of the whole
block stays the check of the tile inside it.

b. The slow view on the links between tiles
============================================

On the link from ``g_tile[7].u_tile/west_sample_out[59]`` to
``g_tile[0].u_tile/west_sample_in[59]``, where ``make handoff-check`` finds
the slow view furthest from flat timing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at SS
     - Flow's extraction
     - Sign-off's extraction
   * - Flat, worst path through both pins
     - +388.65 ps
     - +392.03 ps
   * - Top on the tile's slow view
     - +395.60 ps (6.95 optimistic)
     - +398.70 ps (6.67 optimistic)
   * - The view, with a slew of 119.42 ps at tile 0's pin (trial)
     - +391.68 ps (3.03 optimistic)
     - +393.77 ps (1.74 optimistic)

The launch side agrees. With sign-off's extraction the data reach tile 0's pin
at 592.55 ps on the view and tile 0's first cell, the port buffer
``input366``, at 592.20 ps flat. The difference is on the receiving side:

.. code-block:: text

   flat (sign-off's extraction)
     1   27.78   18.43   23.60  552.59 v g_tile[7].u_tile/output693/Y (BUFx12f_ASAP7_75t_L)
                119.42   39.61  592.20 v g_tile[0].u_tile/input366/A (HB1xp67_ASAP7_75t_R)
     1    0.67   21.39   59.79  651.99 v g_tile[0].u_tile/input366/Y (HB1xp67_ASAP7_75t_R)
   top on the slow view
     1   27.44   49.87  306.30  565.46 v g_tile[7].u_tile/west_sample_out[59] (dbp_tile)
                 93.36   27.10  592.55 v g_tile[0].u_tile/west_sample_in[59] (dbp_tile)
                         16.90  991.25   library setup time
   the view with a slew of 119.42 ps at tile 0's pin
                         11.98  986.33   library setup time

Cause. In flat timing tile 7's output buffer ``output693`` (BUFx12f) drives
its own pin wire, the top's wire and tile 0's pin wire as one RC network,
27.78 fF in all, and the slew at tile 0's first cell is 119.42 ps. The view
replaces tile 7's output by a table against a lumped load, 49.87 ps of slew at
27.44 fF, and the top's timer carries that slew over the top's wire alone to
93.36 ps at tile 0's pin, where the view's setup table reads it. The first
cell behind the pin is the port buffer, here the delay cell HB1xp67, whose
delay grows with its input slew (59.79 ps at 119.42 ps flat). Given flat's
119.42 ps at the pin, the view's setup moves by 4.92 ps and its slack to
+393.77 ps: 4.93 of the 6.67 ps come from the slew at the receiving pin. The
other 1.74 ps were not separated further.

The view can't be made to bound flat timing on these links without changing a
layout. A Liberty view takes the slew that the top's timer finds at its pin,
and the slew at the far tile's first cell belongs to the driver and the whole
net, not to either tile; a margin fitted to this layout's flat timing would
not be a view of the tile. The views stay as they are, and the integration
notes give the size of the optimism.

For the next base. The tile's link inputs keep a port buffer of fixed size,
BUFx2 or larger, that repair may not swap for a delay cell, with the
hold delay behind it, so that the first stage's delay moves little with the
slew at the pin; and the top puts a repeater next to the receiving tile on the
links that cross the block (the seam from tile 7 to tile 0), so that the slew
at the pin stays near what the view's tables were made with. ``make
handoff-check`` then also compares each pin, not only each group's worst,
within its tolerance.

c. The top's input path between releases 1.1 and 1.2
=====================================================

In release 1.1 the top's worst setup path at sign-off was a broadcast, from
``u_profile.profile_q[8]`` to ``g_tile[4].u_tile/profile[8]``, at +55.3 ps,
and the path from ``in_data[371]`` to ``u_input.data_q[371]`` had +172.54 ps.
In release 1.2 that input path is the worst, at +32.35 ps (sign-off's own run:
+32.3). Stage by stage at SS, sign-off's extraction (``make input-paths``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Release 1.1
     - Release 1.2
     - Slack
   * - Reference register of the input delay (at the mean arrival)
     - ``u_input.data_q[448]``, 426.37
     - ``u_profile.profile_q[38]``, 462.63
     - -36.26
   * - Port wire and input buffer, to its output
     - 85.57 (9.22 fF, BUFx4)
     - 92.54 (14.93 fF, BUFx2)
     - -6.97
   * - Hold cells and their wires, to the register's D
     - 2 cells, 67.21
     - 7 cells, 226.97
     - -159.76
   * - Capture clock at ``u_input.data_q[371]/CLK``
     - 366.83
     - 414.25
     - +47.42
   * - Library setup time
     - 33.84 (rising)
     - 18.47 (falling)
     - +15.37
   * - Slack
     - +172.54
     - +32.35
     - -140.19

.. code-block:: text

   release 1.1, in_data[371]
     1    4.17   27.90   57.88  811.94 ^ input968/Y (BUFx4_ASAP7_75t_R)
     1    0.60   13.45   39.29  853.58 ^ hold14437/Y (BUFx4_ASAP7_75t_R)
     1    0.55   10.57   25.48  879.11 ^ hold33030/Y (BUFx2_ASAP7_75t_R)
                                172.54   slack (MET)
   release 1.2, in_data[371]
     1    2.27   21.70   54.70  855.17 v input969/Y (BUFx2_ASAP7_75t_R)
     1    0.63   10.93   32.51  888.39 v hold16532/Y (BUFx2_ASAP7_75t_R)
     1    0.65   10.94   28.48  916.90 v hold16533/Y (BUFx2_ASAP7_75t_R)
     1    0.65   10.95   28.49  945.44 v hold16926/Y (BUFx2_ASAP7_75t_R)
     1    0.59   10.67   28.28  973.78 v hold16927/Y (BUFx2_ASAP7_75t_R)
     1    0.64   15.14   39.13 1012.96 v hold16928/Y (BUFx4_ASAP7_75t_R)
     1    0.57   10.62   29.81 1042.81 v hold18208/Y (BUFx2_ASAP7_75t_R)
     1    0.70   15.28   39.23 1082.08 v hold18987/Y (BUFx4_ASAP7_75t_R)
                                 32.35   slack (MET)

Cause: the repair. Hold repair put seven hold cells on the path, two at the
clock-tree stage and five at global routing, against one at each in release
1.1 (the stage databases, read in a session by hand, hold them from those
stages on). The two releases'
sample inputs side by side (``make input-paths``):

.. code-block:: text

   release 1.1, SS  # 513 ports, slack min 141.34 median 172.45 max 198.49 ps, hold* cells on the paths: 1434 in all, 2.80 a path, at most 5
   release 1.1, FF  # 513 ports, slack min 12.65 median 22.42 max 34.02 ps, hold* cells on the paths: 1434 in all, 2.80 a path, at most 5
   release 1.2, SS  # 513 ports, slack min 32.35 median 52.91 max 112.04 ps, hold* cells on the paths: 3130 in all, 6.10 a path, at most 8
   release 1.2, FF  # 513 ports, slack min 45.82 median 70.10 max 80.28 ps, hold* cells on the paths: 3130 in all, 6.10 a path, at most 8

The path from ``in_data[371]`` keeps +80.18 ps of hold at FF, against +22.50
ps in release 1.1, and no sample input keeps less than +45.82 ps: the repair
put in about 48 ps more than sign-off needs (the medians, 70.10 against 22.42
ps). The tree moved the reference register and the capture register later,
+11.16 ps in the path's favour; the pins stand at release 1.1's places, and
the port's longer wire with a smaller input buffer cost 6.97 ps; no spare
cluster lies on the path or beside the input register column.

In the two builds' flow logs both releases ended the hold repair of the clock-
tree stage at the repair's margin (+8.0 and +8.2 ps), with 1,276 and 1,527
hold buffers. Global routing's repair then began at -3.8 ps on 170 endpoints
in release 1.1 and at -15.0 ps on 529 endpoints in release 1.2, the sample
inputs' registers first, and inserted 762, 2 and 851 hold buffers against
2,016 and 535 (the second round of release 1.2 could not reach its margin
everywhere). Release 1.2's tree, built to 30 ps of skew in place of 40, was
also 46 ps deeper at the clock-tree stage (mean arrival at the top's registers
480.2 ps against 433.8 in the flow's stage timing, release 1.1's made
afterwards from its clock-tree database). Why the flow's hold estimate at
global routing fell further in release 1.2 was not traced: its estimated
timing at that stage was not read again.

For the next base. The sample inputs' hold is repaired against the routed
clock, after detailed routing, or at global routing with a margin no larger
than that stage's measured pessimism against sign-off, and a routed ECO takes
out hold cells of the input paths that keep more than the margin at sign-off.
Up to about 48 ps of those paths' setup comes back.
