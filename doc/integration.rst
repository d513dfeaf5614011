=====================
Whelk-DBP integration
=====================

Whelk-DBP is placed in the chip as one hard block, ``dbp_top``, once for every
engine of the backpropagation chain. The engines of one subcarrier stand in a
row and abut. Samples enter on the west edge and results leave on the east
edge, so each engine's ``out_*`` pins meet the next engine's ``in_*`` pins
without a channel. Clocks, resets, the register port and the scan ports are on
the south edge, and the supply is taken from the block's M9 straps. Inside,
the block holds eight instances of the hardened tile ``dbp_tile`` and ten SRAM
macros of the ASAP7 kit. The function is specified in the plan, and what is
seen at the ports and registers in the interface specification.

Each figure names the run record that made it. Release 1.2 lays out both
levels again with clusters of spare cells, on the RTL, testbench,
constraints, outlines and pin spans of release 1.1 (`Spare cells
<../runs/16-spares.rst>`__), and its routed layouts are the base of every
later metal-only change. Release 1.3 changes the top in metal alone, as the
Registers section says, and keeps the tile, the outlines, the pins and every
cell. The layout figures here are those of release 1.2 (`Release 1.2
<../runs/17-release-1-2.rst>`__) unless they name release 1.3 (`Release 1.3
<../runs/19-release-1-3.rst>`__). Outlines, pin spans,
constraints and budgets are the same in all releases. Figures that rest on
the SRAMs' typical-only views are estimates and are marked so.

Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff``, in a
folder for each level.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Contents
     - Made by
   * - ``dbp_tile/dbp_tile.gds``
     - the routed tile with the layouts of its cells
     - the flow's final stage of the tile, after detailed routing, the ECO on
       the routed database and fill
   * - ``dbp_tile/dbp_tile.lef``
     - the tile's abstract: outline, pins, obstructions on M1 to M6 and on the
       cells' threshold layers, and every V4 cut of a signal net within
       0.5 um of the outline
     - a session of its own on the tile's final database, with the M6 bands
       that the tile keeps for the top taken off first
   * - ``dbp_tile/dbp_tile_slow.lib``, ``dbp_tile_fast.lib``,
       ``dbp_tile_typical.lib``
     - timing model of the routed tile at one corner, with the tile's own
       clock insertion as a function of the slew at its ``clk`` pin
     - one session for each corner with only that corner's libraries loaded,
       on the final database and its parasitics, with propagated clocks and
       the tile's functional constraints without their driving cells
   * - ``dbp_tile/dbp_tile.v``, ``dbp_top/dbp_top.v``
     - the routed netlist of each level, without fill and tap cells. The top
       instantiates ``dbp_tile`` and the SRAMs as cells.
     - the flow's final stage, each proved equal to its RTL by the project's
       equivalence check
   * - ``dbp_tile/dbp_tile.spef``, ``dbp_top/dbp_top.spef``
     - parasitics of the level's own nets
     - the flow's extraction at the final stage, one extraction for every
       corner
   * - ``dbp_tile/dbp_tile_func.sdc``, ``dbp_tile_shift.sdc``,
       ``dbp_top/dbp_top_func.sdc``, ``dbp_top_shift.sdc``
     - the constraints of each level and mode, as in ``constraints/``
     - written by hand
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - the constraints of each level, mode and corner, with the register that
       the port delays count from named as ``-reference_pin``
     - ``make handoff-sdc``, one session for each level, mode and corner on
       the level's routed netlist and parasitics
   * - ``dbp_top/dbp_top.gds``
     - the routed top with the tile's layout merged into its eight instances.
       The SRAM cells are empty.
     - the flow's final stage of the top
   * - ``flat_timing.txt``
     - flat timing of both levels at SS and FF in both modes, with skew across
       the hierarchy
     - ``make flat-timing``
   * - ``hard_paths.txt``, ``hard_paths_summary.rst``
     - every endpoint of the enable and the broadcast with its slack at SS and
       FF, and the worst of each tile and group
     - ``make flat-timing`` (scripts/merge_hard_paths)
   * - ``MANIFEST.txt``
     - every file of the folder, what it is, and its checksum
     - ``make handoff`` (scripts/handoff_manifest)

The top is handed over as layout only, with no LEF or Liberty view of its own.
Its pins are the labelled pin shapes of its GDS. The SRAMs' LEF and Liberty
views are the kit's own and are not in the folder.

Corners and constraints
-----------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile view
     - Conditions, as the views state them
     - Sign-off
   * - slow (SS)
     - ``dbp_tile_slow.lib``
     - 0.63 V, 100 C
     - timing
   * - fast (FF)
     - ``dbp_tile_fast.lib``
     - 0.77 V, 0 C
     - timing
   * - typical (TT)
     - ``dbp_tile_typical.lib``
     - 0.70 V, 25 C
     - timing, power and IR drop

Setup is met at SS, and hold at SS and FF, as the plan's Clocking section
requires. The SRAM views are typical only and serve every corner. The
constraints derate the cells and nets by 0.95 early and 1.05 late, and the
SRAMs' own delays by 0.90 and 1.10. Each level has two modes, ``func`` and
``shift``.

The SDC files of ``constraints/`` count every port delay from the mean clock
arrival at the level's registers, which they look up in the layout as they
are read, through a Tcl file that the ``signoff`` command installs. Where that
command is not installed they need the resolved SDC, which carries the same
constraints with that register named, one file for each corner since the
register differs between corners. A file is valid only at its corner and with
the routed netlist and SPEF it was made from, and its register names are
relative to the level. On the routed netlists of release 1.2 it gives the same
worst setup and hold slack as the project's SDC, to 0.0001 ps, at both
levels, in both modes and at both corners (`Release 1.2
<../runs/17-release-1-2.rst>`__). The method is that of `Resolved constraints
for hand-off <../runs/10-handoff-sdc.rst>`__.

The ``shift`` mode leaves ``scan_en`` free, so it times the paths from
``scan_en`` to every scan flop and clock gate at the shift period, together
with the functional paths. With ``scan_en`` held at 1 instead, OpenSTA passes
no rising clock edge through the kit's clock gates and leaves the registers
behind them untimed.

Building the views
------------------

``make handoff`` rebuilds each stage of either level whose inputs changed,
through the tile's abstract, the top's final stage and flat timing, and then
replaces ``build/handoff`` as a whole. It runs no sign-off.

From a clean checkout, ``make signoff`` builds both levels to GDS, runs ``make
handoff``, and then runs the ``signoff`` command on the tile and on the top and
the project's own checks, among them ``make handoff-check``, which holds the
tile's LEF, GDS labels and Liberty views to its netlist and times the top on
those views against flat timing, ``make handoff-sdc-check``, which times the
resolved SDC against the project's, ``make check-spares`` and ``make
check-base`` (see Spare cells). It needs the tools listed in Tools of the
flow, the ASAP7 platform of OpenROAD-flow-scripts in ``$FLOW_HOME`` and the
``signoff`` command. The clean-clone run of release 1.2 is recorded in
`Release 1.2 <../runs/17-release-1-2.rst>`__.

On the layouts of release 1.2 the view checks of the tile passed, with 737
pins compared in the LEF and in each Liberty view and 739 GDS labels, and 0
problems. Timed on the tile's Liberty views, the top agreed with flat timing
within the 5 ps tolerance in every group at both corners, with 0 mismatches,
so ``make handoff-check`` passed (`Release 1.2
<../runs/17-release-1-2.rst>`__). The worst slack of a group differed by at
most 2.0 ps, in the setup from the tiles to the top at SS, +62.1 ps on the
slow view against +64.1 ps flat. Single pins differ more. For setup at SS the
slow view is up to 5.3 ps optimistic on the ``scan_out`` pins
(``g_tile[1].u_tile/scan_out[0]``) and up to 6.9 ps on the links between
tiles (``g_tile[7].u_tile/west_sample_out[59]`` to
``g_tile[0].u_tile/west_sample_in[59]``), and pessimistic on every
``results_out`` pin. For hold at FF the fast view is up to 11.4 ps optimistic
on the ``scan_out`` pins (``g_tile[4].u_tile/scan_out[0]``).

The optimism on the links comes from the slew at the receiving tile's pin.
In the block, tile 7's output buffer drives its pin wire, the top's wire and
tile 0's pin wire as one net, and tile 0's first cell, a delay cell in the
place of the port buffer, sees a slew of 119 ps. On the views, tile
7's output is a table against a lumped load, and the top's wire alone carries
its slew to 93 ps at tile 0's pin, where the setup table of the view reads it.
That slew accounts for 4.9 of the 6.7 ps; the rest was not separated. A
Liberty view can only take the slew that the top's timer finds at its pin, so
the views can't bound flat timing on the links without a change of layout,
and they stay as they are. On the links, which keep at least 146 ps of setup
at SS in flat timing, an integrator who times on the views should allow 7 ps
more, or time them flat (`Timing questions
<../runs/20-timing-questions.rst>`__).

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
     - Signal layers
     - Supply layers
     - Run
   * - ``dbp_top``
     - 370.632 x 243.12 um
     - 90,108.1 um2
     - M2 to M7
     - M1, M2, M5 to M9
     - `Release 1.2 <../runs/17-release-1-2.rst>`__
   * - ``dbp_tile``
     - 74.034 x 97.740 um
     - 7,236.1 um2
     - M2 to M6
     - M1, M2, M5, M6
     - `Release 1.2 <../runs/17-release-1-2.rst>`__

The outlines and layers are the same in all releases. The block keeps no
layer free for the chip's wiring. M1 to M7 carry its signals and M8 and M9 its
supply grid over the whole core. The tiles stand in two rows of four on either
side of the spine, the upper row R0 and the lower row MX, as the plan's
Floorplan section describes. Their lower-left corners are these, the same in
all releases.

.. list-table::
   :header-rows: 1

   * - x of the lower-left corner
     - Upper row, R0, at y 144.336 um
     - Lower row, MX, at y 4.332 um
   * - 19.968 um
     - ``g_tile[0].u_tile``
     - ``g_tile[7].u_tile``
   * - 105.552 um
     - ``g_tile[1].u_tile``
     - ``g_tile[6].u_tile``
   * - 191.088 um
     - ``g_tile[2].u_tile``
     - ``g_tile[5].u_tile``
   * - 276.672 um
     - ``g_tile[3].u_tile``
     - ``g_tile[4].u_tile``

Top pins
--------

Every signal pin is a short stub on the die edge. The pin placer put each
group within the span below. Release 1.0 and release 1.1 each placed the pins
anew within their spans, so single pins moved between them. From release 1.2
on, every signal pin has the shape that release 1.1 gave it, fixed
(flow/dbp_top/pins.tcl with pin_shapes.tcl), and a rebuild no longer moves a
pin.

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 36

   * - Edge
     - Ports
     - Layers
     - Place
   * - west
     - ``in_valid``, ``in_data`` (513 pins)
     - M4 (366), M6 (147)
     - y 102.156 to 144.300 um, beside the spine
   * - east
     - ``out_valid``, ``out_data`` (513 pins)
     - M4 (366), M6 (147)
     - each bit at the height and on the layer of the ``in_*`` bit of the
       same name and index
   * - south
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,
       ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - M5, M7
     - x 161.388 to 209.296 um, within 24 um of the die's center line
   * - over the core
     - ``VDD``, ``VSS``
     - M9
     - see Power

``in_valid`` and ``out_valid`` stand on M6 at y 111.632 um, and the single
pins of the south edge are these, in releases 1.1 and 1.2.

.. list-table::
   :header-rows: 1

   * - Port
     - Layer
     - x
   * - ``clk``
     - M5
     - 163.404 um
   * - ``cfg_clk``
     - M5
     - 167.724 um
   * - ``rst_n``
     - M7
     - 172.944 um
   * - ``cfg_rst_n``
     - M5
     - 173.004 um
   * - ``scan_en``
     - M7
     - 181.264 um

Tile pins
---------

The tile's pins are in its LEF, and they are the same in all releases. The
link pins on the west and east edges are M4 stubs that reach 0.24 um into the
tile, one every 0.096 um (every second M4 track), gathered at the spine end of
each edge. All other signal pins are M5 stubs of the same length on the south
edge, which faces the spine in both rows.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - Edge
     - Ports
     - Layer
     - Place, from the tile's lower-left corner
   * - west
     - ``west_sample_in``, ``west_sample_out`` (96 each),
       ``west_power_in``, ``west_power_out`` (34 each), ``west_seam`` (3)
     - M4
     - y 2.028 to 27.180 um
   * - east
     - ``east_sample_in``, ``east_sample_out``, ``east_power_in``,
       ``east_power_out``, ``east_seam``, as on the west edge
     - M4
     - the same heights, so that each east output faces, across the channel,
       the west input that the next tile takes from it
   * - south
     - ``samples_in``, ``results_out`` (64 each), ``profile`` (76),
       ``enable``, ``clk``, ``scan_en``, ``scan_in``, ``scan_out`` (2 each)
     - M5
     - x 4.044 to 64.524 um, ``clk`` at 34.284 um
   * - supply
     - ``VDD``, ``VSS``
     - M6
     - 26 straps of 0.288 um for each net across the core, between the M6
       bands

The tile keeps nine bands of 3.62 um on M6, repeating every 10.86 um, free of
its own wiring for the top's buses (`Tile placement and neighbour send ports
<../runs/02-tile-placement.rst>`__). The LEF leaves these bands open.

Neighbour engines
=================

Engines of one row are placed edge to edge with no channel, and share one
orientation, R0 or MX, so that every ``out_*`` bit of an engine touches the
``in_*`` bit of the next. MX moves the south-edge pins to the north edge. A
gap between engines puts its wire and any buffer on it into the link, and
those count against the budgets below.

The budgets are those of the plan's Budgets section, and they and the
constraints are the same in all releases. Every port delay counts from the
mean clock arrival at the block's registers, with a minimum delay of 0. The
constraints drive every input with a ``BUFx2_ASAP7_75t_L`` and put 3 fF of
outside load on the sample and result ports in ``func`` and 5 fF on every
other port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Delay outside the block
     - Left inside
   * - ``in_valid``, ``in_data``
     - ``func``
     - ``clk``
     - 300 ps
     - 440.7 ps to the input register
   * - ``out_valid``, ``out_data``
     - ``func``
     - ``clk``
     - 330 ps
     - 410.7 ps from the output register
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - ``func``
     - ``cfg_clk``
     - 5 ns
     - 5 ns
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``func``
     - ``clk``
     - 222.2 ps (30%)
     - 518.5 ps
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``func``
     - ``cfg_clk``
     - 3 ns (30%)
     - 7 ns
   * - every port
     - ``shift``
     - its own
     - 3 ns (30%)
     - 7 ns

The neighbours must meet the following:

* The engine or stage that drives ``in_*`` makes every bit valid no later
  than 300 ps after this engine's mean ``clk`` arrival at SS, and changes it
  no earlier than that arrival.
* The engine or stage that takes ``out_*`` can see a bit change as late as
  410.7 ps after this engine's mean arrival. It captures the bit within the
  330 ps that are left, its own wiring, setup and the offset of its clock
  included. ``out_*`` changes no earlier than the mean arrival.
* The host of the register port drives ``cfg_*`` within 5 ns of the mean
  ``cfg_clk`` arrival and takes ``cfg_ack`` and ``cfg_rdata`` 5 ns after it.

Between two Whelk-DBP engines the budgets alone do not close the link, since
the 410.7 ps left inside for ``out_*`` and the 440.7 ps left inside for
``in_*`` add to more than one period. The link closes on the measured
margins. In the top's sign-off the worst setup path at SS is an input path,
and it met its budget by +32.3 ps (``in_data[371]`` to its input register).
Release 1.1 had +172.5 ps on that path; hold repair put seven hold cells on it
in release 1.2, against two, and the top's sample inputs keep at least 45.8 ps
of hold at FF (`Timing questions <../runs/20-timing-questions.rst>`__).
Every output path met its budget by at least +142.8 ps at SS, and the worst
output hold slack was +44.9 ps at FF, at ``out_data[286]`` (`Release 1.2
<../runs/17-release-1-2.rst>`__). An engine's ``out_*`` bits are therefore
valid no later than 245.9 ps (740.7 - 22 - 330 - 142.8) after its mean
arrival, and the next engine takes them up to about 332.3 ps (300 + 32.3)
after its own. Two abutting engines on the same mean arrival keep at least
86 ps of setup at SS, and the offset between their mean arrivals must stay
inside it.

With an empty buffer, a vector takes 23 cycles from port to port against the
specification's 26, and the block delivers 21,601 MS/s per polarization
against 21,250 (the bench's ``workload`` run, `Release 1.2
<../runs/17-release-1-2.rst>`__).

Clocks
======

``clk`` and ``cfg_clk`` enter on the south edge, at the places given under
Top pins. The two clocks are asynchronous. The block builds one tree from its
``clk`` pin and balances it across the hierarchy. Each tile's clock pin is a
sink with the tile's own insertion, the SRAMs hang on the register tree by
their own clock gates, and a tile whose registers lead the mean arrival of the
top's registers by more than 12 ps gets delay buffers in front of its clock
pin (`ECO on the routed database
<../runs/08-route-eco.rst>`__). ``cfg_clk`` has a tree of its own.

The mean arrival is taken midway between the early and the late arrival at
each register's clock pin. The resolved constraints of the hand-off name the
mean arrival at each level's registers, found as sign-off finds it. They and
flat timing cover SS and FF only.

.. list-table::
   :header-rows: 1
   :widths: 40 13 13 13 21

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk``, mean arrival at the top's registers from the ``clk`` pin
       (resolved constraints)
     - 436.0 ps
     - not taken
     - 246.0 ps
     - `Release 1.2 <../runs/17-release-1-2.rst>`__
   * - ``clk``, mean arrival at the tile's registers from the tile's ``clk``
       pin (resolved constraints)
     - 215.1 ps
     - not taken
     - 116.9 ps
     - `Release 1.2 <../runs/17-release-1-2.rst>`__
   * - ``clk``, mean arrival at all 43,847 flops of the block, with the
       earliest and latest (flat)
     - 433.6 ps (414.9 to 450.2)
     - not timed
     - 249.8 ps (235.1 to 260.2)
     - `Release 1.2 <../runs/17-release-1-2.rst>`__
   * - ``cfg_clk``, mean arrival at its registers (resolved constraints)
     - 80.7 ps
     - not taken
     - 43.7 ps
     - `Release 1.2 <../runs/17-release-1-2.rst>`__
   * - Skew at flops across the hierarchy, limit 120 ps (flat)
     - 35.4 ps
     - not timed
     - 25.1 ps
     - `Release 1.2 <../runs/17-release-1-2.rst>`__
   * - Port registers from the block's mean, limit 30 ps (flat)
     - 15.3 ps
     - not timed
     - 13.3 ps
     - `Release 1.2 <../runs/17-release-1-2.rst>`__

The port budgets count from the mean arrival, so the chip's tree takes each
engine's ``clk`` pin as a sink whose insertion delay is the top's mean
arrival, 436.0 ps at SS and 246.0 ps at FF, and gives every engine of a row
the same arrival at its pin. A difference between two abutting engines counts
against the 86 ps of their link at SS. The stages upstream and downstream
of the row are balanced to the same mean arrival. The constraints reserve
22 ps of setup and 10 ps of hold uncertainty on ``clk`` in ``func``, and the
chip's clock must need no more. ``cfg_clk`` needs no balance against
``clk``. The host's registers on ``cfg_clk`` are balanced to the block's mean
``cfg_clk`` arrival, which the 5 ns budgets count from.

In ``shift`` both clocks run at 100 MHz with 300 ps of setup and 10 ps of hold
uncertainty.

Resets and start-up
===================

``rst_n`` resets the core domain and ``cfg_rst_n`` the ``cfg_clk`` side of the
register port. Both are active low and asserted asynchronously. Each passes a
two-flop synchronizer and two plain flops, and the last of these resets the
domain synchronously. The chip can therefore drive either pin at any time,
and each domain enters and leaves reset on its own clock. The clock of a
domain must run while its reset is low, because the domain is in reset only
from the third rising edge after the pin falls. The path from each reset pin
to its synchronizer is bounded to one core period (740.7 ps) and has no
removal check. The tile has no reset.

A start-up after power-up takes these steps. Every access is the four-phase
handshake of the interface specification's Register port section and takes at
most 10 ``cfg_clk`` cycles once the core is ready.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Step
     - Action
     - Condition
   * - 1
     - Run ``clk`` and ``cfg_clk``, hold ``scan_en`` at 0, and drive
       ``rst_n`` and ``cfg_rst_n`` low.
     - Each domain is in reset from the third rising edge of its clock.
   * - 2
     - Release both resets.
     - ``in_valid`` is ignored at the first four rising ``clk`` edges after
       ``rst_n`` rises, and ``cfg_req`` at the first four rising ``cfg_clk``
       edges after ``cfg_rst_n`` rises.
   * - 3
     - Read ``ID`` (0x00).
     - The core serves no access until ``READY_DELAY`` = 64 ``clk`` cycles
       after the last ``clk`` edge in reset, the fourth after ``rst_n``
       rises. A request raised earlier is held and served then. ``ID`` reads
       0x44425022 (0x44425012 at one position per tile).
   * - 4
     - Write the profile to ``PROFILE_DATA0`` to ``PROFILE_DATA2`` (0x10 to
       0x18), then its index to ``PROFILE_WRITE`` (0x1C).
     - Neither reset clears the profile store, so every profile is written
       before it is first selected.
   * - 5
     - Write the index to ``PROFILE_SELECT`` (0x24) and read ``STATUS``
       (0x08).
     - ``STATUS.profile_valid`` (bit 0) is 1. Until a profile is selected,
       every result is zero.
   * - 6
     - Send vectors on ``in_valid`` and ``in_data``.
     - Results leave on ``out_valid`` and ``out_data``. The last results
       leave only when later vectors, such as zero vectors, follow them.

A core reset alone clears the active profile, and the host selects a profile
again. A scan shift can change every register and the profile store, so the
start-up sequence, with every profile written again, follows it. The interface specification's Resets section gives the register
contents after each reset and the outcome of an access in flight across one.

A four-state simulation of the routed netlists, started with every register
unknown, found ``out_valid`` known from 5.5 ns and ``cfg_ack`` from 30.8 ns
of the run, and no unknown bit of ``out_data`` from the first of 670
delivered vectors on
(`Release 1.2 <../runs/17-release-1-2.rst>`__).

Power
=====

The block has one supply, ``VDD`` and ``VSS``, with no second domain and no
power switch. The top's grid has rails on M1 and M2 and straps on M5 to M9.
M8 (horizontal) and M9 (vertical) carry only supply, in straps of 2.0 um every
6.0 um for each net. The M9 straps are the block's supply pins, and the chip
connects to them. Each tile is joined from the top's M7 straps to its own M6
straps, and no M6 strap of the top crosses a tile. The SRAMs' M4 supply rails
are joined by M5 straps.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - Width
     - Centers
     - Length
   * - ``VSS``
     - 62
     - 2.0 um
     - x 2.54 um and every 6.0 um to 368.54 um
     - y 0.531 to 242.469 um
   * - ``VDD``
     - 61
     - 2.0 um
     - x 5.54 um and every 6.0 um to 365.54 um
     - y 0.531 to 242.469 um

The straps are the same in all releases. The static IR-drop limit of 3% per
rail is shared as 1.0% inside a tile, from its M6 pins to its rails, and 2.0%
in the top, from the bumps to the tile pins and the top's rails, because the
drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 22 16 18

   * - Level
     - Share
     - Drop on ``VDD``
     - Drop on ``VSS``
     - Ideal supply on
     - Run
   * - tile
     - 1.0%
     - 0.146% (1.02 mV)
     - 0.145% (1.01 mV)
     - its 26 M6 straps of each net
     - `Release 1.2 <../runs/17-release-1-2.rst>`__
   * - top
     - 2.0%
     - 0.689% (4.82 mV), estimate
     - 0.730% (5.11 mV), estimate
     - its 61 and 62 M9 straps
     - `Release 1.2 <../runs/17-release-1-2.rst>`__

The drops are static, from the whole sign-off runs of the release's layouts
on a clean clone. The top's figures count the current of its own cells and of the
eight tiles at their sign-off power, and of each SRAM at its Liberty power
with 2 mW added. The two levels' figures add to 0.835% on ``VDD``
and 0.875% on ``VSS`` against the 3%. The top's figure takes every
M9 strap as an ideal supply along its whole length. A chip that feeds the
straps from fewer points adds the drop along the straps, which this figure
leaves out.

.. list-table::
   :header-rows: 1

   * - Level
     - Power on the bench's workload at TT
     - Run
   * - tile
     - 23.04 mW
     - `Release 1.2 <../runs/17-release-1-2.rst>`__
   * - top, the whole block with the eight tiles and the ten SRAMs
     - 267.2 mW (estimate)
     - `Release 1.2 <../runs/17-release-1-2.rst>`__

Release 1.1 drew
22.97 mW in a tile and 265.2 mW (estimate) over the block (`Release 1.1
<../runs/15-release-1-1.rst>`__), and release 1.0 24.8 mW and 302.4 mW
(`Sign-off of both levels, flat timing <../runs/09-signoff.rst>`__), on the
same workload. The tiles' profile copies load only when the profile changes,
and each SRAM clock pin is gated by its port's own access, so the SRAMs draw
clock power in the cycles that read or write them. The block's power follows
the share of cycles with ``en_q`` high and the buffer's read and write rate,
and the workload holds ``en_q`` high in 76% of its cycles.

Scan
====

The block has full scan in 17 chains. Chains 0 to 15 are on ``clk``. Each
starts at its ``scan_in`` pin, threads a share of the top's registers by
place, then one of the two chains of a tile, and ends at its ``scan_out`` pin.
Chains 2t and 2t+1 end in tile t. Chain 16 holds the 75 scanned ``cfg_clk``
registers. The chains run through the flops' inverted outputs, so a chain of
an odd length gives out the complement of what was shifted in.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top registers
     - Tile chain
     - Length
     - Inverting
   * - 0, 2, 4, 8, 10, 12, 14
     - ``clk``
     - 117
     - chain 0 of tile t (2,622)
     - 2,739
     - yes
   * - 6
     - ``clk``
     - 118
     - chain 0 of tile 3 (2,622)
     - 2,740
     - no
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - ``clk``
     - 118
     - chain 1 of tile t (2,623)
     - 2,741
     - yes
   * - 16
     - ``cfg_clk``
     - 75
     - none
     - 75
     - yes

The floorplan check traced the top's share of each chain in the placed top of
release 1.2. The scan shift run (``make scan-shift``) traced the tile's two
chains in the routed tile and shifted through them, and both passed. The
polarities follow from the lengths. Through the 17 chains of the routed top
the scan shift run passed on every chain (`Release 1.2
<../runs/17-release-1-2.rst>`__). That run drives ``cfg_clk`` from the same
clock as ``clk``, holds both resets inactive and leaves the functional inputs
unknown.

In ``shift``, ``scan_en`` is 1, which selects every flop's scan input and
opens every clock gate through its test enable, and both clocks run at
100 MHz. The top met setup in ``shift`` by +65.9 ps at SS (`Release 1.2
<../runs/17-release-1-2.rst>`__). In ``func``, ``scan_en`` is held at 0.

In the top, 14 flops stay off the chains. They are both stages
of the three register-port synchronizers and the four flops of each reset
synchronizer, since a scanned stage would break its synchronizer in
``shift``. The spare flops are off the chains as well, 38 at the top and 40
in each tile. The chain trace counts them apart, and the floorplan check finds
each one inert, with ``CLK``, ``SE``, ``D`` and ``SI`` on a tie cell and ``QN``
open (`Release 1.2 <../runs/17-release-1-2.rst>`__). Every other flop of the
tile is on a chain. The SRAMs have no test logic around them.

SRAMs
=====

The block holds ten SRAM macros of the ASAP7 kit. Eight two-port
``fakeregfile_128x64`` form the elastic buffer, one slice for each tile, and
two single-port ``fakeram7_128x64`` form the profile store. Their views are the
kit's own LEF and Liberty. The Liberty is typical only and serves every corner,
so every timing path, power figure and IR drop that involves an SRAM is an
estimate.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Lower-left corner, R0
     - Holds
   * - ``u_buffer.g_slice[0].u_ram.u_macro``
     - ``fakeregfile_128x64``
     - 48.625, 106.416 um
     - samples of tile 0
   * - ``u_buffer.g_slice[7].u_ram.u_macro``
     - ``fakeregfile_128x64``
     - 62.169, 106.416 um
     - samples of tile 7
   * - ``u_buffer.g_slice[1].u_ram.u_macro``
     - ``fakeregfile_128x64``
     - 134.209, 106.416 um
     - samples of tile 1
   * - ``u_buffer.g_slice[6].u_ram.u_macro``
     - ``fakeregfile_128x64``
     - 147.753, 106.416 um
     - samples of tile 6
   * - ``u_profile.u_store.u_macro0``
     - ``fakeram7_128x64``
     - 168.596, 112.416 um
     - profile bits [63:0]
   * - ``u_profile.u_store.u_macro1``
     - ``fakeram7_128x64``
     - 190.500, 112.416 um
     - profile bits [127:64]
   * - ``u_buffer.g_slice[2].u_ram.u_macro``
     - ``fakeregfile_128x64``
     - 219.745, 106.416 um
     - samples of tile 2
   * - ``u_buffer.g_slice[5].u_ram.u_macro``
     - ``fakeregfile_128x64``
     - 233.289, 106.416 um
     - samples of tile 5
   * - ``u_buffer.g_slice[3].u_ram.u_macro``
     - ``fakeregfile_128x64``
     - 305.329, 106.416 um
     - samples of tile 3
   * - ``u_buffer.g_slice[4].u_ram.u_macro``
     - ``fakeregfile_128x64``
     - 318.873, 106.416 um
     - samples of tile 4

The places are the same in all releases. The kit has no layout for these
macros, and the GDS merge was allowed to leave their cells empty. In the top's
GDS the cells ``fakeregfile_128x64`` and ``fakeram7_128x64`` hold no shape at
all, not even a boundary, and the ten instances of them stand at the corners
above. Sign-off's DRC and LVS take the macros as black boxes by their LEF
pins.

Integration merges the SRAMs' layouts into these two cells by name and then
runs the chip's DRC and LVS over them. The layouts must match the kit's LEF
that the top was routed against, its pins, obstructions and M4 supply rails
included. The top reaches every pin of a buffer slice along M4 from the
channel on its west side, with M5 blocked over the pin column, and joins the
macros' M4 rails with M5 straps.

Spare cells
===========

Both levels carry clusters of spare cells, so that a fix found after tape-out
can be made in metal alone. A cluster holds 17 cells of the kit, all RVT at
the smallest drive, in two neighbouring rows with one free site between
cells. Its outputs are open. The cells are named
``spare_<cluster>_<kind>_<n>``, the ties ``spare_<cluster>_tielo`` and
``spare_<cluster>_tiehi``, and their nets ``spare_<cluster>_low`` and
``spare_<cluster>_high``.

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Count
     - Inputs tied to
   * - ``SDFHx1_ASAP7_75t_R`` scan flop
     - 2
     - ``spare_<cluster>_low`` (``CLK``, ``SE``, ``D``, ``SI``)
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 3 each
     - ``spare_<cluster>_high``
   * - ``INVx1_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
     - 2 each
     - ``spare_<cluster>_high``
   * - ``AO22x1_ASAP7_75t_R`` (a two-input mux with an inverter)
     - 2
     - ``spare_<cluster>_high``
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - ``spare_<cluster>_high``
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     -

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
     - Share of the level's cell area
     - Distance from a register to its nearest cluster, mean and largest
   * - ``dbp_tile``
     - 20
     - 340
     - 40.2 um2
     - 0.81% of 4,977.6 um2
     - 7.37 um and 16.38 um, over 5,245 registers
   * - ``dbp_top``
     - 19
     - 323
     - 38.2 um2
     - 1.83% of 2,094.6 um2
     - 17.89 um and 46.83 um, over 1,970 registers

The cell areas leave out fill, decap and tap cells, and at the top the tiles
and the SRAMs as well. A distance runs in a straight line from the centre of a
register to the centre of the box around its nearest cluster. The farthest
register of the tile is ``u_east_edge.g_sample[2].taps[15]``, from
``spare_x3y0``, and that of the top is ``u_port_cfg.rdata_q[19]``, from
``spare_port_cfg0`` (`Spare cells <../runs/16-spares.rst>`__).

Placement
---------

The tables give the origin of each cluster, the smallest x and y of its
cells, from the placement records of release 1.2 (`Spare cells
<../runs/16-spares.rst>`__).

The tile's clusters stand on a grid of four columns and five rows over its
core, and ``spare_x<i>y<j>`` is the cluster of column i from the west and row
j from the south. The four clusters at the south ends of the west and east
edges stand about 5.3 um further in than the rest of their columns, clear of
the neighbour pins and the link registers and port buffers beside them. The
origins are in the tile's own coordinates. In the lower row of the top, which
is mirrored, the clusters keep these distances from the tile's north edge in
place of its south edge.

.. list-table:: Origins of the tile's clusters in um
   :header-rows: 1

   * - Row
     - Column 0
     - Column 1
     - Column 2
     - Column 3
   * - 4
     - ``spare_x0y4`` at 7.830, 86.940
     - ``spare_x1y4`` at 26.190, 86.940
     - ``spare_x2y4`` at 43.740, 86.940
     - ``spare_x3y4`` at 61.722, 86.940
   * - 3
     - ``spare_x0y3`` at 7.830, 67.770
     - ``spare_x1y3`` at 26.190, 67.500
     - ``spare_x2y3`` at 43.740, 67.770
     - ``spare_x3y3`` at 61.722, 67.770
   * - 2
     - ``spare_x0y2`` at 7.830, 48.600
     - ``spare_x1y2`` at 26.190, 48.600
     - ``spare_x2y2`` at 43.740, 48.600
     - ``spare_x3y2`` at 61.722, 48.600
   * - 1
     - ``spare_x0y1`` at 13.176, 29.430
     - ``spare_x1y1`` at 26.190, 29.700
     - ``spare_x2y1`` at 43.740, 29.430
     - ``spare_x3y1`` at 56.430, 29.430
   * - 0
     - ``spare_x0y0`` at 13.176, 10.260
     - ``spare_x1y0`` at 26.190, 10.260
     - ``spare_x2y0`` at 43.740, 10.260
     - ``spare_x3y0`` at 56.430, 10.260

The top's clusters stand beside its own logic, outside the regions of the
feeder, output and broadcast registers and the memories' pin channels.

.. list-table:: Origins of the top's clusters in um
   :header-rows: 1

   * - Cluster
     - Origin
     - Beside
   * - ``spare_port_core0``
     - 160.812, 111.510
     - the register port's core side, west of the broadcast region
   * - ``spare_port_core1``
     - 158.922, 122.850
     - the register port's core side, west of the broadcast region
   * - ``spare_port_core2``
     - 160.812, 134.460
     - the register port's core side, west of the broadcast region
   * - ``spare_flow0``
     - 207.252, 110.970
     - the flow control, east of the broadcast region
   * - ``spare_flow1``
     - 208.494, 122.850
     - the flow control, east of the broadcast region
   * - ``spare_flow2``
     - 207.252, 134.730
     - the flow control, east of the broadcast region
   * - ``spare_feeder0``
     - 38.934, 139.320
     - the feeder registers of tile 0
   * - ``spare_feeder1``
     - 124.524, 139.320
     - the feeder registers of tile 1
   * - ``spare_feeder2``
     - 210.060, 139.320
     - the feeder registers of tile 2
   * - ``spare_feeder3``
     - 295.650, 139.320
     - the feeder registers of tile 3
   * - ``spare_feeder4``
     - 295.650, 106.650
     - the feeder registers of tile 4
   * - ``spare_feeder5``
     - 210.060, 106.650
     - the feeder registers of tile 5
   * - ``spare_feeder6``
     - 124.524, 106.650
     - the feeder registers of tile 6
   * - ``spare_feeder7``
     - 38.934, 106.650
     - the feeder registers of tile 7
   * - ``spare_output0``
     - 346.194, 106.650
     - the output registers, west of their column
   * - ``spare_output1``
     - 346.194, 122.850
     - the output registers, west of their column
   * - ``spare_output2``
     - 346.194, 139.320
     - the output registers, west of their column
   * - ``spare_port_cfg0``
     - 177.066, 0.540
     - the register port's ``cfg_clk`` side, at the south pins
   * - ``spare_port_cfg1``
     - 189.054, 0.540
     - the register port's ``cfg_clk`` side, at the south pins

Ties and keeping
----------------

The clusters are inserted after the power grid and before any placement, and
their cells are FIRM, so no placer, repair or tree step moves them. The routed
DEF gives them as FIXED. The combinational spares, the ties and the tie nets
are dont_touch, so repair neither sizes nor removes them. The spare flops are
not dont_touch, because the tree builder stops at a dont_touch flop. Their
``CLK``, ``SE``, ``D`` and ``SI`` hang on the cluster's TIELO, so they are no
sinks of the clock tree and never clock, and both scan stitchers pass over
``spare_*``. The spares draw leakage alone, since none of their inputs
switches.

``make check-spares`` holds each routed level to its placement record
(``results/spare_cells.txt``, with instance, master, x, y and orientation).
On the layouts of release 1.2 it found every recorded spare present, at its
recorded size and threshold, FIXED at its recorded origin and orientation,
and no other ``spare_*`` instance. Every spare input was on its cluster's tie
nets, which reach nothing else, and every spare output was open. The
floorplan check found the 40 spare flops of the tile and the 38 of the top
inert (`Spare cells <../runs/16-spares.rst>`__).

Metal-only changes
------------------

The routed layouts of release 1.2 are the base of every later metal-only
change, and the RTL, testbench, constraints and scripts that build both
levels stay as release 1.2 has them. A change takes a spare's inputs off its
tie net, wires them and the spare's output to the logic it joins, and
reroutes only the nets that change. A spare flop that a change uses joins the
``clk`` tree at a leaf buffer and is stitched into the nearest chain, which
grows by one, and from then on it is checked as a chained register.

``runs/base.sha256`` holds the SHA-256 digests of the routed DEFs of both
levels of release 1.2, and ``make check-base`` compares a rebuild with them.
Both digests matched on the build of release 1.2 (`Release 1.2
<../runs/17-release-1-2.rst>`__). The GDS carries write time stamps, so
``make compare-gds`` compares each level's GDS with that of a reference build
folder, given as ``GDS_REFERENCE``, by an XOR of the layouts, never by their
bytes.

Registers
=========

The register port is the interface specification's, with the core's registers
below. Release 1.3 changes ``ID`` and ``STATUS`` and adds a field to
``STATUS_CLEAR``. The other registers read and write as in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 67

   * - Address
     - Name
     - Access
     - Fields in release 1.3
   * - 0x00
     - ``ID``
     - RO
     - 0x44425022 at two positions per tile (release 1.2: 0x44425021). The
       revision field [3:0] is 2
   * - 0x04
     - ``CONTROL``
     - RW
     - [0] hold
   * - 0x08
     - ``STATUS``
     - RO
     - [0] profile_valid, [1] overflow (sticky), [2] level_high (sticky, new
       in release 1.3), [15:8] buffer level (0 to 128), [22:16] selected
       profile index
   * - 0x0C
     - ``STATUS_CLEAR``
     - WO
     - 1 to [1] clears overflow, 1 to [2] clears level_high (new in release
       1.3)
   * - 0x10 to 0x30
     - profile staging, store access, selection and the active profile
     - as in release 1.2
     - see the interface specification

``STATUS.level_high`` is set at every core edge at which the buffer level is
96 or more of 128. A set and a clear at one edge leave it set, and a core
reset clears it. With the feeder reading a vector in every cycle in which the
buffer holds one, the level passes about 21 only while ``CONTROL.hold`` is
set, so in a running chain the flag reports that the buffer filled under a
hold. Software that reads the revision field can tell the releases apart.

Release 1.3 change
------------------

Release 1.3 is release 1.2's layout with a change in metal alone. The tile is
release 1.2's, with the same DEF digest and GDS. The top keeps every cell, its
place and size, its pins and its outline, and 15 of its 323 spare cells are
wired into the register port's core side: one scan flop for the flag and 14
gates. The change routes 39 nets again on M2, M3 and M4, so the masks M2,
V1, V2, M3, V3 and M4 differ from release 1.2 and every other mask is the
same. Of the top's 17 scan chains, chain 3 is one flop longer (2,742 with the
tile's flops), since the flag's flop is stitched into it. The hand-off views
of the tile are unchanged. The top's GDS, netlist and parasitics are the
changed top's.

Timing
======

Sign-off timed each level alone at SS, TT and FF in both modes. It timed the
top with each tile by its Liberty view, so the top's slack leaves out the
paths inside the tiles. Flat timing (``make flat-timing``) times both routed
netlists as one design with the SPEF of each level, at SS and FF in both
modes.

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup, SS
     - Hold, FF
     - Run
   * - tile, sign-off
     - +5.1 ps
     - +2.5 ps
     - `Release 1.2 <../runs/17-release-1-2.rst>`__
   * - top, sign-off, tiles by their views
     - +32.3 ps
     - +14.6 ps
     - `Release 1.2 <../runs/17-release-1-2.rst>`__
   * - whole block, flat
     - +0.8 ps
     - +8.2 ps
     - `Release 1.2 <../runs/17-release-1-2.rst>`__

The block's worst setup path in flat timing lies inside tile 1 and ends at
``g_rotation[1].u_smooth.pair_product[1][23]``. It meets setup by +0.8 ps there, where
the tile alone times it at +6.1 ps with the same extraction. Every stage of
it times the same in both but its last gate, an XOR2, to which the flow's
timer adds 5.2 ps for its two inputs switching together, in tile 1 of the
block and not in the tile alone. Sign-off's timer has no such term; without
it, no register of any tile is worse in the block than alone, and this path
is at +8.9 ps flat (+8.9 ps in the tile's own sign-off). The term reaches 11.6
ps on pins within 30 ps of failing, and the block added it at 8 register pins
beyond the tile alone, by up to 5.3 ps (`Timing questions
<../runs/20-timing-questions.rst>`__).

The block can be timed in the chip in two ways. One takes the top's netlist,
SPEF and resolved SDC with the tile's Liberty views, and the other both
netlists and both SPEF files as one design. In both the SRAMs are timed by the
kit's views. For setup at SS the tile's slow view is up to 5.3 ps optimistic
on the paths from a tile's ``scan_out`` pins to the top and up to 6.9 ps on
the links between tiles, and for hold at FF the fast view is up to 11.4 ps
optimistic on the ``scan_out`` paths (see Building the views).

Enable and broadcast paths
--------------------------

The enable runs from ``en_q`` at the spine center to the clock gates of the
tiles and to the top's registers that it holds, and the broadcast from
``profile_q`` to the tiles' profile copies, among them the operand registers
of the multipliers, and to the copy gates and the zero-profile flag that
follow the profile pins. Both are ordinary single-cycle paths with no
exception. ``hard_paths.txt`` lists every endpoint with its setup and hold
slack at SS and FF, from flat timing of the routed hierarchy in functional
mode, and says in its header how the absence of exceptions was checked. The
list is made as `Hand-off views and the hard path list
<../runs/11-handoff-views.rst>`__ describes. The worst slack of each group in
release 1.2 (`Release 1.2 <../runs/17-release-1-2.rst>`__):

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - Group
     - Endpoints
     - Setup, SS / FF
     - Hold, SS / FF
   * - enable, the 61 clock gates of each tile
     - 488
     - +102.0 / +356.5
     - +184.4 / +98.4
   * - enable, the top's own registers and clock gates
     - 106
     - +295.8 / +470.5
     - +41.8 / +28.1
   * - broadcast, the 220 profile copy registers, 5 copy gates and the
       zero-profile flag of each tile
     - 1,808
     - +79.6 / +344.8
     - +132.3 / +71.4

The thinnest hold of the enable group is at the top, at the data input of
the flow control's ``u_flow.valid_q[0]``. The worst of each tile is in
``hard_paths_summary.rst``.

One-position derivative
=======================

The one-position derivative is a second hard block, ``dbp_top_1p`` with eight
instances of ``dbp_tile_1p`` (module name ``dbp_tile``), for a chip that runs
eight subcarriers of about 8.5 GBd. Its function is release 1.3's at one
position per tile, so ``ID`` reads 0x44425012. It differs from the
two-position block where this section says, and is the same in clocks,
resets, constraints, port delays, supply layers and scan. The figures are
those of its first full pass (`One-position first pass
<../runs/24-one-position-first-pass.rst>`__). Its hand-off views are not
made yet.

.. list-table::
   :header-rows: 1

   * - Item
     - Two-position block
     - One-position derivative
   * - Die
     - 370.632 x 243.12 um
     - 309.504 x 203.16 um
   * - Tile
     - 74.034 x 97.740 um
     - 58.752 x 77.760 um
   * - ``in_data``, ``out_data``
     - 512 bits each
     - 256 bits each
   * - SRAMs
     - eight ``fakeregfile_128x64``, two ``fakeram7_128x64``
     - four ``fakeregfile_128x64``, two ``fakeram7_128x64``
   * - Tile lower-left corners, x
     - 19.968, 105.552, 191.088, 276.672 um
     - 19.968, 90.240, 160.512, 230.784 um
   * - Tile rows, y
     - 144.336 (R0), 4.332 (MX)
     - 124.320 (R0), 4.344 (MX)

The derivative's pins are placed by the data flow on each build, not kept from
an earlier release, so they are fixed only from its release on.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Span
   * - ``in_valid``, ``in_data``
     - west, M4
     - y 93.468 to 118.044 um
   * - ``out_valid``, ``out_data``
     - east, M4
     - y 84.732 to 121.596 um
   * - ``cfg_*``, ``clk``, ``rst_n``, ``scan_en``
     - south, M5
     - x 139.164 to 169.500 um
   * - ``scan_in``, ``scan_out``
     - south, M5
     - x 133.020 to 176.412 um

Each link input of the tile has a BUFx4 LVT port buffer beside its pin, and
the top has a BUFx2 repeater beside each receiving pin of the two links that
cross the spine, so that the tile's slow view bounds flat timing on every
link. The tile's routed ECO and threshold recovery keep 12 ps of setup.

Estimates and unchecked items
=============================

The items below rest on the sign-off runs of release 1.2 (`Release 1.2
<../runs/17-release-1-2.rst>`__). The run of the release tile took its power,
size, routing, placement and slack again, and the run of the release top its
placement, routing and slack. The tile's other checks, among them IR drop,
LVS, equivalence, crossings and the bench, come from a whole sign-off run of
an earlier tile build of release 1.2, whose threshold recovery differed. The
power and IR drop of the top with the tiles' current, the DRC windows of both
levels and the top's other checks are those of the clean-clone run.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Item
     - Status
     - Reason
   * - SRAM paths, top power, top IR drop
     - estimates
     - The SRAM views are typical only, and the SRAMs' power is what their
       Liberty and the 2 mW counted for each macro state.
   * - Tile's Liberty views at single pins
     - up to 5.3 ps optimistic on ``scan_out`` and 6.9 ps on the links for
       setup at SS, 11.4 ps on ``scan_out`` for hold at FF
     - The hand-off check compares the worst slack of each group on the
       views with flat timing. Every group agreed within the check's 5 ps
       tolerance, and the check passed. Single pins differ more.
   * - Power figures
     - one workload at TT
     - The bench's ``workload`` run sends vectors back to back with
       near-Gaussian samples under one profile. Activity comes from a
       simulation without cell delays over 3,007.9 ns, so glitch power is left
       out.
   * - DRC
     - sampled windows
     - The deck runs on windows that the command draws, 36 of the
       tile's 80 and 190 of the top's 950.
       The router reported no marker on either whole die.
   * - SRAM layouts
     - not in the GDS
     - The kit has no layout for the SRAMs. DRC and LVS take them as black
       boxes by their LEF pins.
   * - LVS
     - traced, not extracted
     - The kit has no LVS deck. Sign-off traces the GDS's metal and vias to
       the cells' pins, the tiles to their pins at the top, and takes the
       SRAMs as black boxes.
   * - Antenna
     - not checked
     - The kit has no antenna rules.
   * - Parasitics
     - one extraction
     - The flow's extraction serves every corner, with the same wire
       capacitance at SS and FF.
   * - Test patterns, fault coverage
     - not made
     - Scan was checked by shifting through every chain only.
   * - Crossings in ``shift``
     - not searched
     - The crossing check of sign-off searched ``func``. In ``shift`` only the
       chains shift.
   * - Scan in the equivalence checks
     - compared with ``scan_en`` at 0
     - ``scan_out`` was not compared, and the scan shift run covers the chains.
