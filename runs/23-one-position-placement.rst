==============================
One-position placement trials
==============================

The derivative's levels were placed from their own flow configurations,
flow/dbp_tile_1p/ and flow/dbp_top_1p/, at 1.35 GHz from the first run, with
scan flops, clock gates, OCV and uncertainty in (``make place-tile-1p``,
``make place-top-1p``, 8 threads). A placed level goes on to the clock tree
when its setup on placement estimates at SS is within 5% of the period
(-37 ps).

Tile outline
============

The first placement, at the plan's estimate of about 56 by 74 um (56.16 by
75.6 um on the grids), took 71.4% of the core with 2,831.6 um2 of placed
cells, over the floorplan check's range of 62% to 70%. Its setup was -7.6 ps.
The outline was then fixed at 58.752 by 77.76 um, a whole number of sites,
rows and M4, M5 and M6 pitches with the two-position tile's core inset of
1.08 um, which gives a die of 309.5 by 203.2 um (1.52:1). The placed tile
there takes 66.4% of its core, spares, port buffers and taps included, and
passes every line of the floorplan check.

.. code-block:: text

   wns max -20.1
   tns max -23.9
   g_power[0].u_power.energy[0][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  676.12  696.21  -20.10 (VIOLATED)
   g_position_filter[0].g_lane[1].u_filter.sum_real[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  676.25  678.47   -2.22 (VIOLATED)

The worst placed path, -20.1 ps (2.7% of the period), ends at one power
register, and three endpoints miss in all. Repair after the tree took setup to
+12.7 ps at SS and hold to +6.1 ps at FF.

The first full tile run had BUFx2 RVT port buffers on the link inputs. It
routed with hold at FF of -9.5 ps (TNS -320 ps). Each link input drives its
receive register beside the pin and a send register at the far edge, about
13 fF of wire, and every ps of hold padding at FF costs about 2.3 ps of setup
at SS. On the routed tile the receive paths kept setup slack plus 2.3 times
hold slack of 27 ps behind BUFx2 RVT, under the 30 ps that the margins before
routing take (12 ps of setup, 8 ps of hold), and 44 ps behind BUFx4 LVT, which
the configuration now uses.

Top
===

The top's die follows from the tile: four tiles, three channels of 11.52 um
and two margins of 19.968 um across, two tiles, the spine of 42.264 um and
the south and north margins up, 309.504 by 203.16 um (1.52:1). The four
buffer macros stand in the spine, one in each column of tiles, mirrored about
x so that the upper tile's read pins lie at the slice's north end beside its
feeder strip, and the profile store at the centre.

.. code-block:: text

   stage 3_place, scan_en held at 0 (ps)
   corner  setup_wns  setup_tns   hold_wns   hold_tns
   slow         46.4        0.0       23.3        0.0
   fast        253.5        0.0       -8.5     -157.2

The placed top met setup by 46.4 ps at SS and took the clock tree at once.
The synthesis estimate before repair had been -143 ps, on paths that
placement's design repair buffers. Placement's port buffering sat a median
20 um from the pins until the regions of the input and output columns were
narrowed by 2.16 um at the die edge; with that the median is 2.4 um.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - Tile at 56.16 by 75.6 um, placed
     - -7.6
     - not repaired
     - 71.4% of the core
   * - Tile at 58.752 by 77.76 um, placed
     - -20.1
     - not repaired
     - 17,649 and 842 taps, 66.4%
   * - Tile, clock tree and repair
     - +12.7
     - +6.1
     -
   * - Top, placed
     - +46.4
     - -8.5, before hold repair
     - 6,785 own, 520 repeaters, 170 spares
   * - Top, clock tree
     - +38.0
     - -33.4, sample inputs left to the routed ECO
     -

Global routing of both levels ended with 1 track over on 1 gcell edge and no
edge short of tracks; the first routes of the tile had 773 tracks over. In the
picture of the placed top (runs/pictures/one_position_top_placed.png, ``make
pictures-1p``) the top's registers stand in the spine, the west and east
margins and the south strip, and no cell lies over a tile or in a channel.
The floorplan check passed at both levels, among its lines:

.. code-block:: text

   ok   utilization: 66.4% of the core that macros leave
   ok   keep-outs: 9 bands keep 33.3% of M6 free, 9 blockages in the layout
   ok   pins: 260 facing pairs at the same height
   ok   outline: width over height is 1.52
   ok   blocks: 4 in each row in order, upper R0, lower MX, channels within 12.0 um
   ok   macros: 6 memories inside the spine from 82.104 to 124.320 um
   ok   scan: all 1191 scan flops are on scan_en, each in one chain
