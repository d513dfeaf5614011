=====================================
Tile receive registers and port slack
=====================================

The tile signs off with +1.3 ps of setup at SS (record 09), and the worst
paths all run from a neighbour pin into an edge receive register. Record 08
put this down to the receive registers' clock arriving about 38 ps before the
mean arrival that the port budgets count from, and closed the paths with the
setup repair of the routed ECO. This record measures that arrival on the
signed-off layout of commit 8d4d824, reads the paths again, and tries two
clock trees with a shorter insertion delay. The layout of 8d4d824 stays, since
neither tree gave a better routed tile.

Clock arrival at the receive registers
======================================

The arrivals below were read from the sign-off run's own database and
parasitics (``build/signoff/dbp_tile``), one corner per session, with the
constraints read after the parasitics. Each arrival is midway between the early
and the late arrival at the register's clock pin, which is how the port budgets
place their mean. The receive registers are the 324 registers that the neighbour
inputs reach.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean, all 5,244 registers
     - All registers
     - Receive registers, mean
     - Receive registers, range
   * - SS
     - 208.0 ps
     - 202.3 to 213.7 ps
     - 208.2 ps
     - 203.9 to 213.7 ps
   * - FF
     - 114.4 ps
     - 107.7 to 120.2 ps
     - 115.1 ps
     - 111.4 to 119.2 ps

The receive registers lie at the mean, at both corners, within the tile's own
skew. A skew group or a delay on their branch has no offset to remove.

Where the 38 ps goes
====================

The worst setup path of the sign-off run, at SS:

.. code-block:: text

     0.2278 ^ g_position_filter[1].g_lane[1].u_filter.pair_real_imag[3][9]$_DFF_P_/CLK
     0.5185    0.7463 v input external delay
     0.0282    0.7768 v input122/Y (BUFx2_ASAP7_75t_R)
     0.0282    0.8050 v hold2563/Y (BUFx2_ASAP7_75t_R)
     0.0392    0.8442 v hold2564/Y (BUFx4_ASAP7_75t_R)
     0.0411    0.8852 v hold2565/Y (BUFx4_ASAP7_75t_R)
     0.9280 ^ u_east_edge.g_sample[2].taps[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -0.0220    0.9060   clock uncertainty
     0.0000    0.9060   clock reconvergence pessimism
    -0.0194    0.8866   library setup time
     0.0013             slack (MET)

The input delay counts from the reference register that sign-off picks at the
mean (``pair_real_imag[3][9]``, 208.0 ps midway), taken at its late arrival of
227.8 ps. The receive register captures at its early arrival, 187.3 ps, against
206.3 ps midway. The 40.5 ps between them is the spread between early and late
arrival over the whole insertion delay: the 5% derates on cells and wires, and
the difference between the early and late slews carried along the tree. No part
of it is common path, since the reference is a pin and not a clock path, so no
reconvergence credit comes back. At FF the same spread, about 24 ps on 114 ps,
is added to the hold requirement of the same pins.

The hold buffers on these paths cost setup at a steeper rate than the clock
saves it. A ``BUFx4_ASAP7_75t_R`` hold buffer on the path above takes 41.1 ps at
SS and 16.7 ps at FF (2.46 to 1), while the tile's tree takes 208.0 and 114.4
ps (1.82 to 1). Delaying a receive register by d at FF gains 1.82 d of setup at
SS, and the hold it loses at FF costs 2.46 d of buffer delay at SS. Moving the
registers later than the mean therefore loses about 0.6 d of setup for every d
of delay. Moving them earlier gains in the same proportion, but in steps of one
buffer, and takes the port registers off the mean that the clocks check holds
to 30 ps.

What is left to gain is the spread itself, which scales with the insertion
delay. Two trees with fewer levels were laid out in the tile's flow from the
same placement, with the ECO at its usual margins of 6 ps.

Trees with a shorter insertion delay
====================================

.. list-table::
   :header-rows: 1

   * - Tree (tree builder arguments beyond the flow's)
     - Latency after the tree (estimate)
     - Hold buffers after the tree
     - Routed, before the ECO (setup / hold)
     - Hold buffers in the ECO
     - After the ECO (setup / hold)
   * - Flow of 8d4d824, five levels
     - 221.7 to 231.4 ps
     - 1,402
     - +2.6 / +4.5 ps
     - 343
     - +3.2 / +5.7 ps
   * - Root ``BUFx24``, tree ``BUFx16f``, clusters of 40 sinks, four levels
     - 206.3 to 217.8 ps
     - 1,359
     - -9.6 / +4.1 ps
     - 339
     - +2.7 / +7.3 ps
   * - Clock slew aim 50 ps, four levels
     - 203.3 to 217.8 ps
     - 1,399
     - -4.8 / -1.8 ps
     - 368
     - +6.4 / +3.2 ps

Slack in the table is the flow's own, at the flow's extraction. Removing a
level took 14 to 18 ps off the insertion delay, which would give back about
3 ps of the 40.5 ps spread. The routed tiles missed setup by more before the
ECO, because the larger clusters spread the leaf slews, and neither reached
both ECO margins after it. The second tree leaves hold under the 6 ps that the
top's flat timing needs. Neither was taken further, and the flow keeps its tree.

Before the ECO the tile of 8d4d824 already meets setup and hold at the flow's
extraction (+2.6 and +4.5 ps). The ECO's 343 hold buffers and 159 resized cells
buy the margins that cover the difference to sign-off's extraction and to flat
timing, and do not mend a miss.

Hold at FF on a tile scan input
===============================

Flat timing of the routed hierarchy gives the block's worst hold at FF as
+7.6 ps, on the scan input of ``u_west_edge.sample_out[22]``, the same in all
eight tiles:

.. code-block:: text

     226.5 ^ g_tile[7].u_tile/u_west_edge.sample_out[20]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
      23.1  249.6 v g_tile[7].u_tile/u_west_edge.sample_out[20]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
       0.1  249.7 v g_tile[7].u_tile/u_west_edge.sample_out[22]$_DFF_P_/SI (SDFHx4_ASAP7_75t_SL)
     263.6 ^ g_tile[7].u_tile/u_west_edge.sample_out[22]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
      10.0  273.6   clock uncertainty
     -36.0  237.6   clock reconvergence pessimism
       4.5  242.1   library hold time
       7.6          slack (MET)

It is one hop of a scan chain between two registers on the same leaf of the
tile's tree. The common path is credited in full, so the real skew between the
two clock pins is 1.1 ps, and the slack is the register's clock to output less
the hold time and the 10 ps of hold uncertainty. The tile alone gives the same
+7.5 ps (record 09), and the top cannot change it, since nothing of the path
or its clocks lies outside the tile. It needs no change.

What was not done
=================

Both levels were not laid out again, since no tile better than the one of
8d4d824 came out, and the whole sign-off of record 09 still stands for that
layout. The flat timing and skew tables therefore have no after column. Those
of the layout kept are in record 09, and the release run of record 13 gave
them again unchanged. The trees above were judged on the flow's own timing, not by sign-off.
Registers clocked earlier than the mean were not tried.

Flat timing of the layout kept, SS, from the release run:

.. code-block:: text

   overall    worst paths                  9.2      23.5       -  ok
   enable     every endpoint             152.2      61.5     474  ok
   broadcast  all tiles                  120.9     130.9    1760  ok
   seam       7W->0W                     190.8     130.1     162  ok
   seam       0W->7W                     272.5     130.6     162  ok
   skew       block                      404.9     427.2     449.3   43839  ok     44.4 (limit 120)
   skew       tile means and top         404.9     425.3     449.3    1895  ok     44.4 (limit 50)
   skew       port registers             408.3     427.2     442.0    1026  ok     18.9 (limit 30)

and FF:

.. code-block:: text

   overall    worst paths                245.9       7.6       -  ok
   neighbour  2W->1E                     554.5      35.5     162  ok
   skew       block                      226.0     243.7     251.8   43839  ok     25.9 (limit 120)
