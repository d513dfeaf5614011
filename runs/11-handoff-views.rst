=======================================
Hand-off views and the hard path list
=======================================

Integration receives the tile as GDS, LEF and three Liberty views, the top as
GDS, both levels as routed netlists with SPEF and constraints, and a list of
the enable and broadcast paths with their slack at both corners. This record
covers the list, the checks of the tile's views against each other and
against flat timing, and the hand-off folder. Every figure comes from the
routed results of commit 8d4d824, which record 09 signed off. The checkout of
ad46b6a, on which the scripts ran, has the same layout inputs (the content
stamps of both levels matched), so the list's header names ad46b6a. The runs
were ``make flat-timing``, ``make handoff-check`` and ``make handoff``, each
with ``FLAT_THREADS=3``.

Enable and broadcast paths
==========================

The functional sessions of flat timing (scripts/flat_timing.tcl) list every
endpoint that ``en_q`` (``u_flow.en_q$_SDFF_PP1_``) reaches, and every
endpoint in the tiles that ``profile_q`` reaches through the tiles' profile
pins. Each endpoint gets the worst setup and hold slack of its paths, found
with one search per check from the start registers, one path per endpoint.
scripts/merge_hard_paths joins the slow and fast lists into
``hard_paths.txt``, with one line per endpoint and the setup and hold slack at
SS and FF, and writes the summary below. It fails where an endpoint is missing
at one corner or a line does not parse.

.. code-block:: text

   # Enable: from u_flow.en_q$_SDFF_PP1_ to 368 endpoints in the tiles and 106 of the top.
   # Slack: every path meets setup and hold at both corners.
   group tile endpoint setup_ss setup_ff hold_ss hold_ff
   enable 0 g_tile[0].u_tile/g_input[0].u_sample_delay.u_clock_gate.u_cell/ENA 192.9 407.3 328.4 188.4

The 368 tile endpoints are the 46 clock gates of each tile, as record 09
found. The top's 106 endpoints of ``en_q`` are the eight feeder clock gates,
97 registers that the enable holds or that take it as data (the valid
pipeline, the profile load and the delivery flag), and one scan input. That
scan input, ``u_profile.profile_q[73]`` on the chain behind ``en_q``, has the
thinnest hold of the list. The 184 endpoints of the top that ``profile_q``
also reaches (its own hold, the register read-back and the scan chain) are
not part of the broadcast and are not listed.

.. list-table:: Worst slack in ps, SS / FF
   :header-rows: 1

   * - Tile
     - Enable endpoints
     - Enable setup
     - Enable hold
     - Broadcast endpoints
     - Broadcast setup
     - Broadcast hold
   * - 0
     - 46
     - +155.6 / +384.7
     - +276.3 / +163.1
     - 220
     - +125.5 / +408.9
     - +229.9 / +119.0
   * - 1
     - 46
     - +203.5 / +414.4
     - +231.4 / +137.2
     - 220
     - +174.3 / +447.4
     - +144.0 / +71.4
   * - 2
     - 46
     - +258.5 / +460.3
     - +196.0 / +107.5
     - 220
     - +170.4 / +451.5
     - +139.4 / +70.6
   * - 3
     - 46
     - +152.2 / +383.0
     - +292.8 / +170.7
     - 220
     - +120.9 / +410.2
     - +266.0 / +137.8
   * - 4
     - 46
     - +157.6 / +388.8
     - +288.1 / +166.6
     - 220
     - +122.3 / +413.0
     - +258.8 / +131.6
   * - 5
     - 46
     - +232.4 / +443.5
     - +219.7 / +121.6
     - 220
     - +184.7 / +456.1
     - +169.7 / +81.5
   * - 6
     - 46
     - +233.1 / +435.7
     - +205.1 / +119.3
     - 220
     - +166.5 / +451.3
     - +130.9 / +67.6
   * - 7
     - 46
     - +155.6 / +384.6
     - +276.0 / +162.7
     - 220
     - +124.9 / +411.2
     - +250.2 / +130.7
   * - top
     - 106
     - +295.8 / +469.1
     - +61.5 / +24.5
     - none listed
     -
     -
   * - all
     - 474
     - +152.2 / +383.0
     - +61.5 / +24.5
     - 1,760
     - +120.9 / +408.9
     - +130.9 / +67.6

Without the scan input, the top's own enable endpoints hold by +93.7 ps at SS
and +45.6 ps at FF.

Exceptions
==========

The constraints hold exceptions only on the resets and the register port
crossings. Rather than match each of them against the list, every listed path
is checked in the timer as an ordinary single-cycle check on ``clk``: a setup
or hold check and no path delay, launched at its register's own clock
arrival, captured one period (740.7 ps) later for setup and at the launch
edge for hold, and required at that edge plus the capture clock delay and the
CRPR credit, less the setup or plus the hold time. What remains of the
required time is the uncertainty, which came out at 22.0 ps for setup and
10.0 ps for hold on every path at both corners. A false path or a disabled
arc would leave an endpoint of the fanout without its path, which fails too.

A copy of the functional constraints with three exceptions added, a two-cycle
path from ``en_q``, a hold false path through ``profile[3]`` of tile 5 and a
700 ps maximum delay through ``profile[40]`` of tile 2, failed the slow
session:

.. code-block:: text

   enable     every endpoint                 -         -       -  FAIL   474 of 474 endpoints not single-cycle checks (g_tile[0].u_tile/g_input[0].u_sample_delay.u_clock_gate.u_cell/ENA)
   broadcast  tile 5                         -         -       -  FAIL   216 of 220 endpoints timed from profile_q
   broadcast  every endpoint                 -         -       -  FAIL   8 of 1760 endpoints not single-cycle checks (g_tile[2].u_tile/g_position_filter[0].g_lane[0].u_filter.tap_real[3][4]$_DFF_P_/D)

In the list, the check column named "captured at 1481.4" for every enable
endpoint, "captured at 700.0; no plain setup check" for the four endpoints of
``profile[40]`` in tile 2 and "no hold path" for the four of ``profile[3]`` in
tile 5. The merge refused that list (482 problems), a fast list with one
register name removed (32 endpoints missing at the fast corner) and a fast
list with one slack removed from a line (the line does not parse).

Tile views
==========

scripts/check_tile_views compares the LEF's pins with the ports of the routed
netlist, and each GDS pin label with the LEF pin of its name, which must have
a shape on the label's layer under it. It then reads each Liberty view, whose
pins must be the LEF's. Every input must be the clock or carry a setup and a
hold check against it, and a capacitance. Every output must have a delay arc
from the clock.

.. code-block:: text

   PASS  LEF pins against the routed netlist ports: 737 compared, 0 problems
   PASS  GDS pin labels against the LEF pins: 739 compared, 0 problems
   PASS  supply pins in the LEF: 2 compared, 0 problems
   PASS  Liberty slow (dbp_tile_slow.lib): pins and their timing: 737 compared, 0 problems
   PASS  Liberty fast (dbp_tile_fast.lib): pins and their timing: 737 compared, 0 problems
   PASS  Liberty typical (dbp_tile_typical.lib): pins and their timing: 737 compared, 0 problems

The seam straps and ``scan_en`` carry setup and hold checks like every other
input. A copy of the LEF with ``profile[17]`` renamed failed the netlist, the
label and all three Liberty comparisons, a copy of the GDS with that pin's
label moved 2 um along the edge failed the label check, and a slow Liberty
view without the setup check of ``enable`` and with the arcs of
``results_out[5]`` made combinational failed on both pins.

Top on the tile's Liberty views
===============================

scripts/abstract_timing.tcl times the routed top with its SPEF and each tile
as its Liberty view, in functional mode at SS and FF. Both views then give
the worst setup and hold slack of the paths through every tile pin, and
scripts/compare_views compares them by group. The worst slack of each group
must agree within 5 ps, a little over the widest difference found here, and
no pin may be timed, or meet its check, in one view alone. The clock pin is
left out, since in flat timing its slack is that of the paths inside the
tile.

.. list-table:: Worst slack in ps, flat / Liberty, and the widest pin difference (Liberty less flat)
   :header-rows: 1

   * - Pins
     - Corner
     - Setup
     - Hold
     - Pin difference, setup
     - Pin difference, hold
   * - Top to tiles (1,144 timed)
     - SS
     - +120.9 / +122.1
     - +130.9 / +130.5
     - -6.1 to +1.6
     - -1.7 to +4.7
   * - Top to tiles
     - FF
     - +383.0 / +383.7
     - +52.2 / +51.2
     - -5.9 to +1.4
     - -1.4 to +5.2
   * - Tiles to top (528 timed)
     - SS
     - +94.9 / +93.9
     - +114.8 / +116.1
     - -19.1 to -0.7
     - -12.0 to +6.4
   * - Tiles to top
     - FF
     - +283.3 / +279.8
     - +70.1 / +70.7
     - -21.0 to +2.3
     - -5.7 to +13.2
   * - Tile to tile (4,160 timed)
     - SS
     - +190.8 / +189.1
     - +62.7 / +66.0
     - -7.5 to +8.1
     - -8.1 to +5.7
   * - Tile to tile
     - FF
     - +448.6 / +447.4
     - +35.5 / +37.5
     - -5.7 to +6.0
     - -5.8 to +5.0

The worst slack of every group agrees within 3.5 ps, and the largest
difference is the FF setup of the tiles' outputs to the top (-3.5 ps, the
Liberty view pessimistic). The widest pin differences lie on ``scan_out``,
whose paths end at the top's ports. There the tile's model is not the cause.
The port delays count from the register nearest the mean clock arrival, which
is ``u_port_core.store_write_q`` when the tiles are Liberty cells and a
register inside tile 7 in flat timing. On the FF hold path through
``scan_out[1]`` of tile 4 the arrival at the port differs by 1.0 ps between
the views (387.7 and 386.7 ps), and the required time by 12.2 ps (251.5 and
263.7 ps). The neighbour links differ by up to 8.1 ps at a pin, which was not
analysed further. The 112 pin checks that neither view times are those of
``scan_en``, which is held at 0 in this mode, and of the tied seam straps.

The timer warned in the Liberty sessions that some tile inputs switch
together, which a model cannot know (a feeder register such as
``u_feeder.g_slice[1].slice_q[28]`` drives ``samples_in[28]`` and, on the scan
chain, ``scan_in[0]`` of tile 1), and that the seam straps are tied. No
``samples_in`` or ``scan_in`` pin differs by more than 1.6 ps between the
views.

A slow Liberty view with the setup constraints of all 76 profile pins
loosened by 40 ps failed the comparison, with the worst setup of the group
at +153.4 ps against +120.9 ps flat.

Hand-off folder
===============

``make handoff`` now writes MANIFEST.txt (scripts/handoff_manifest) in place
of SHA256SUMS, with one line for each file: its name, its SHA-256 and what it
is. The folder holds 25 files: the views of both levels, the flat timing
tables, the path list and its summary, and the eight constraint files, one
for each level, mode and corner, with the port delays' reference register
named, which ``$(BUILD)/sdc`` held. The manifest script fails on a file it
has no description for, as it did on a stray text file in a test folder.

Run times
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - ``make flat-timing``, four sessions, lists and merge
     - 46 s
   * - ``make handoff-check`` with flat timing
     - 57 s (95 s beside other jobs)
   * - ``make handoff-check`` on existing flat results
     - 7 s
   * - ``make handoff`` with flat timing, the constraint files already written
     - 62 s

Not checked
===========

The comparison of views bounds the worst slack of each group and the verdict
at each pin, but not the difference at a single pin, so a Liberty view that
errs only at pins with ample slack would pass. The typical Liberty view is
checked for its pins and arcs only, since no flat timing runs at the typical
corner. The path list covers the functional mode. The label check compares
the GDS's text labels with the LEF and does not read the pin shapes of the
GDS.
