=========================
Whelk-DBP release notes
=========================

Release 1.4
===========

Release 1.4 changes no layout: the tile and the top are release 1.3's, on
release 1.2's base. Its limits are the specification's locked limits, which
no longer hold release 1.1's power goals, and it answers three timing
questions of the hand-off from reports of its layouts (`Timing questions
<../runs/20-timing-questions.rst>`__). On a clean clone of its sources both
levels are SIGNOFF PASS, the tile and release 1.3's changed top, with every
figure as release 1.3 gave it (`Release 1.4 <../runs/21-release-1-4.rst>`__).
Sign-off's mutant draw for the changed top left one mutant alive, which the
new flush check catches.

What changed
------------

- Limits. signoff/dbp_tile.limits.toml and signoff/dbp_top.limits.toml are
  the specification's, with no power goal. The power check keeps its mode,
  corner and workload, so power is measured and recorded at every sign-off.
- Pending list. The rows for the tile's power goal and for the two tops'
  levels checks, under which nothing fails any more, are gone. Release 1.1's
  power miss stays as a row of the project's own.
- Reports. ``make timing-paths`` reports listed paths in the tile alone, in
  the block flat and on the tile's slow view, with the flow's and sign-off's
  extraction, and the setup slack of every register of the tile alone
  against each tile of the block. ``make input-paths`` times the top's sample
  inputs at SS and FF, in this or another release's build.
- Releases. The README names each release by its commit, since a fresh
  checkout may hold no tags.
- Flush check. ``make flush-test``, in CI and ``make signoff``, checks on the
  top's RTL that every feeder slice holds zero after each step without a read
  in the flush after a core reset, while the buffer's read data is stale, and
  that a copy whose slice 3 loads that data fails. Sign-off's mutant of that
  kind survived the bench, whose runs did not show it.

Release 1.1's power goal, a listed miss
---------------------------------------

Release 1.1's job set the tile a power goal of 22.3 mW on the bench's
workload at TT, 10% below release 1.0's 24.80 mW. It was that job's target,
not a limit of the specification. The tile came to 22.97 mW in release 1.1
and to 23.04 mW in release 1.2, where the repairs before routing keep 8 ps of
setup, after three levers on routed trials (copy gates -0.97 mW, threshold
recovery -0.43 mW, hold cells -0.42 mW). The rest is the clock pins of 5,245
scan flip-flops clocked in 76% of the cycles and the datapath's switching; the
smaller clock buffers that would save about 0.6 mW miss setup by 6 to 9 ps on
the send registers' output paths (`Power <../runs/14-power.rst>`__). The goal
stays missed. The top met its goal of 274.1 mW (265.2 mW in release 1.1, an
estimate). signoff/pending keeps the miss as a row of the project's own.

Answers for the integrator
--------------------------

- The block's worst flat setup path, +0.8 ps in tile 1's smoothing against
  +6.1 ps in the tile alone on the same extraction, is slower flat by the
  flow timer's term for gate inputs that switch together, 5.2 ps on its last
  XOR2, which the block switches on and the tile alone does not. Sign-off's
  timer has no such term; without it no register of any tile is worse in the
  block than alone. The block added the term at 8 register pins, by up to 5.3
  ps.
- The tile's slow view is 6.7 to 7.0 ps optimistic on the link from tile 7 to
  tile 0 because the view's output table and the top's wire give tile 0's pin
  a slew of 93 ps where the real net gives 119 ps at tile 0's first cell, a
  delay cell; 4.9 ps of it come from that slew. The view can't bound flat
  timing there without a layout change.
- The top's setup fell from +55.3 to +32.3 ps because hold repair put seven
  hold cells on the path from ``in_data[371]`` (two in release 1.1), 160 ps
  of delay. All 513 sample inputs keep at least 45.8 ps of hold at FF in
  release 1.2, against 12.7 ps in release 1.1.

Open, each needing a new base
-----------------------------

- The tile's routed ECO and threshold recovery keep 6 ps of setup. To cover
  the 5.3 ps that the block added through the joint-input term, they need 12
  ps (ECO_SETUP_MARGIN, RECOVERY_SETUP_MARGIN); the term reaches 11.6 ps on
  pins within 30 ps of failing, so flat timing stays the check of the tile in
  the block.
- The tile's link inputs need a port buffer of fixed size, BUFx2 or larger,
  that repair does not swap for a delay cell, and the top a repeater
  next to the receiving tile on the seam from tile 7 to tile 0, so that the
  slow view bounds flat timing on the links; ``make handoff-check`` should
  then compare each pin within its tolerance, not only each group's worst.
- The top's sample inputs need their hold repaired against the routed clock,
  or at global routing with a margin no larger than that stage's pessimism
  against sign-off, and a routed ECO that takes out the hold cells they do
  not need; about 48 ps of their setup would come back.
- The tile's power goal of release 1.1, above.
- Sign-off's mutant 17 of the changed top survives the bench: the bench's
  ``core_reset`` run selects a profile only after traffic has run on through
  the reset. ``make flush-test`` catches it outside sign-off; a bench run that
  selects a profile before the first vector after a core reset would catch it
  in sign-off's count, and waits for a change of the bench.
- Every limitation and open item of release 1.3 below still holds.

Release 1.3
===========

Release 1.3 makes one functional change at the top in metal alone, on the
routed layouts of release 1.2: the revision field of ``ID`` goes from 1 to 2,
and ``STATUS[2]`` becomes the sticky level_high flag, set at an edge at which
the buffer level is 96 or more of 128 and cleared by writing 1 to
``STATUS_CLEAR[2]``. The tile is release 1.2's. The top keeps every cell, its
place and size, its pins and its outline, and only the masks M2, V1, V2, M3,
V3 and M4 change (`Release 1.3 change <../runs/18-release-1-3-change.rst>`__).
Both levels end as release 1.2 did: the tile's verdict is SIGNOFF OPEN on its
power goal alone and the top's is OPEN through the tile's, with the change's
frozen check and goals passing (`Release 1.3 <../runs/19-release-1-3.rst>`__).

What changed
------------

- Function. ``ID`` reads 0x44425022 at two positions per tile (0x44425012 at
  one). ``STATUS.level_high`` is set at every core edge at which the level is
  96 or more, a set and a clear at one edge leave it set, and a core reset
  clears it. A buffer that runs dry sets nothing. The interface specification
  gives every outcome, and the design review's S1 gives the reason for the
  choice.
- Sources. rtl/, tb/, the constraints and the scripts that build the base are
  release 1.2's. eco/release-1.3.patch holds the RTL edit of
  dbp_top_port_core, the bench's flag sequence in the ``overflow`` run and
  the four-state bench's ID value, and ``make eco-source`` applies it to a
  copy in the build folder, which ``make eco-synth`` synthesizes.
- Layout. ``make eco-layout`` checks both routed DEFs against
  runs/base.sha256 and runs eco/release-1.3.tcl on the top's routed database.
  It wires 15 spare cells (a scan flop, three NAND2, four NOR2, three
  inverters and four AO22) from the clusters ``spare_port_core0``,
  ``spare_port_core1`` and ``spare_port_cfg0``, moves one input of an
  existing AND4 to the net of its neighbouring input, joins the flag's flop to
  the clock leaf net ``clknet_leaf_72_clk`` and to scan chain 3, and routes 39
  nets again on M2 to M4 with every other net held in place. 308 spare cells
  stay unused, 37 of them scan flops.
- Sign-off. signoff/dbp_top_1_3.toml judges the changed top on the locked
  limits, with the patched sources, files.synth from the patched RTL, a
  [frozen] table against release 1.2's routed top (base layers, placement,
  clock tree with the flag's one new sink excepted, ports, pins, pin order
  and outline) and goals of no cell added, removed, moved or resized and at
  most 39 nets rerouted.
- Checks. The spare check, the floorplan check and the chain trace take the
  used spares as wired cells and the flag's flop as a chained register, and
  ``make eco-masks`` names the masks that differ from release 1.2.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Figure
     - Target
     - Release 1.3
     - Release 1.2
   * - Cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
     - not a change
   * - Nets rerouted
     - those the change needs
     - 39 (15 new, 20 existing, 4 ties)
     - not a change
   * - Masks that differ from release 1.2
     - metal and via only
     - M2, V1, V2, M3, V3, M4
     - not a change
   * - Spare cells used, top
     - 
     - 15 of 323
     - none
   * - Sign-off verdict, tile / top
     - SIGNOFF PASS
     - OPEN / OPEN, on the tile's power goal
     - OPEN / OPEN
   * - Setup at SS, top (sign-off)
     - >= 0
     - +30.9 ps
     - +32.3 ps
   * - Hold at FF, top (sign-off)
     - >= 0
     - +14.6 ps
     - +14.6 ps
   * - New paths, setup at SS / hold at FF
     - >= 0
     - +54.7 / +21.4 ps
     - not present
   * - Flat timing, setup at SS / hold at FF
     - >= 0
     - +0.8 / +8.2 ps
     - +0.8 / +8.2 ps
   * - Power, top (estimate)
     - 274.1 mW
     - 267.2 mW
     - 267.2 mW
   * - Static IR drop, top
     - 2.0%
     - 0.689% and 0.731% (estimate)
     - 0.689% and 0.730%
   * - Scan chain 3
     - 
     - 2,742 flops
     - 2,741 flops
   * - Mutants, top, all / control
     - 85% / 70%
     - 30 of 30 / 20 of 20 on the patched sources
     - the same on release 1.2's

Known limitations and open items
--------------------------------

- The flag reports holds rather than upstream bursts: the feeder reads a
  vector in every cycle in which the buffer holds one, so the level passes
  about 21 only while ``CONTROL.hold`` is set.
- The bench's test of a clear given priority over a set at the same edge
  needs the clear to land on the last edge at level 96. The pins do not show
  the edge at which the core serves an access, so the bench takes a write to
  be served as many edges after its request as a read, which this RTL does
  and the interface specification does not promise. A clear at the first edge
  below 96 is not tested.
- Sign-off's mutant draw touches none of the flag's logic. ``make
  eco-flag-mutants`` runs the bench against 13 mutants of the flag and the ID
  value, and kills each (`Release 1.3 <../runs/19-release-1-3.rst>`__), but it
  runs outside CI and ``make signoff``.
- The DRC deck runs on windows that the command draws, and the router reports
  no marker on the whole die.
- Every limitation and open item of release 1.2 below still holds.

Release 1.2
===========

Release 1.2 lays out both levels again with spare cells, so that a fix found
after tape-out can be made in metal alone, and it is the base of later
metal-only changes. The RTL, the bench, the constraints, the pins and the
outlines are those of release 1.1. Both levels end as release 1.1 did: the
tile's verdict is SIGNOFF OPEN on its power goal alone and the top's is OPEN
through the tile's (`Release 1.2 <../runs/17-release-1-2.rst>`__). Every other
target of release 1.1 holds.

What changed
------------

- Spare cells. Each cluster holds two scan flops, three NAND2, three NOR2, two
  inverters, two buffers, two AO22 and an XOR2 at RVT and the smallest drive,
  with a TIELO and a TIEHI for their inputs. The tile has 20 clusters on a
  grid of about 20 um, 340 cells and 0.81% of its cell area. The top has 19
  beside the register port, the flow control, the feeder strips and the output
  column, 323 cells and 1.83% of its own cell area. A flow stage places them
  after the power grid, FIRM, and the scan stitchers pass them by. The plan's
  Spare cells section and the design review's S2 and S3 describe them.
- Checks of the spares. The floorplan check and the chain trace count spare
  flops apart and show each inert. ``make check-spares`` holds the routed
  levels to the insertion's placement record and reports the spares.
- The base. runs/base.sha256 holds the SHA-256 digests of both routed DEFs
  (``make check-base``), and ``make compare-gds`` compares GDS files by an XOR
  of the layouts. From this release on, the RTL, the bench, the constraints
  and the scripts that build both levels stay as they are, and a metal-only
  change keeps its RTL and bench edits in a patch.
- Tile flow. Clusters keep 12 um from the neighbour pins' edges, the repairs
  before routing keep 8 ps of setup, the tile keeps its V4 cuts 0.15 um inside
  its west and east edges, and the threshold recovery leaves the cells behind
  ``enable`` and ``profile`` alone and keeps the 6 ps margin on every path
  through a moved cell (`Spare cells <../runs/16-spares.rst>`__).
- Top flow. A net of the clock tree takes at most two memory clock gates, and
  the tree builder's skew limit is 30 ps.
- Top pins. The pin placer had put the top's pins anew in each release, within
  their spans, and the first layout of this release moved 1,098 of 1,140
  signal pins. Every signal pin now has the shape that release 1.1 gave it,
  fixed (flow/dbp_top/pins.tcl and pin_shapes.tcl, written by
  scripts/pin_table), and all 1,140 match. The tile's pins were already fixed
  by its own script and are unchanged.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Figure
     - Target
     - Release 1.2
     - Release 1.1
   * - Power, tile
     - 22.3 mW
     - 23.04 mW (pending)
     - 22.97 mW
   * - Power, top (estimate)
     - 274.1 mW
     - 267.2 mW
     - 265.2 mW
   * - Sign-off verdict, tile / top
     - SIGNOFF PASS
     - OPEN / OPEN, on the tile's power goal
     - OPEN / OPEN
   * - Setup at SS, tile / top (sign-off)
     - >= 0
     - +5.1 / +32.3 ps
     - +4.8 / +55.3 ps
   * - Hold at FF, tile / top (sign-off)
     - >= 0
     - +2.5 / +14.6 ps
     - +2.5 / +13.2 ps
   * - Flat timing, setup at SS / hold at FF
     - >= 0
     - +0.8 / +8.2 ps
     - +1.2 / +8.2 ps
   * - Enable paths, setup / hold, SS and FF
     - >= 0, no exception
     - 594 endpoints: +102.0 and +356.5 / +41.8 and +28.1 ps
     - +91.8 and +371.3 / +79.8 and +35.2 ps
   * - Broadcast paths, setup / hold, SS and FF
     - >= 0, no exception
     - 1,808 endpoints: +79.6 and +344.8 / +132.3 and +71.4 ps
     - +51.0 and +343.7 / +141.7 and +80.4 ps
   * - Skew, flat at SS: hierarchy / tile / top
     - 120 / 70 / 50 ps
     - 35.4 / 14.0 / 31.2 ps
     - 55.3 / 17.5 / 46.4 ps
   * - Static IR drop, tile / top
     - 1.0% / 2.0%
     - 0.146% / 0.73% (top an estimate)
     - 0.145% / 0.65%
   * - SLVT share, tile / top / block
     - 25%
     - 8.9% / 14.3% / 9.2%
     - 9.2% / 8.8% / 9.2%
   * - Spare cells, tile / top
     - about 1% / 2% of cell area
     - 340, 0.81% / 323, 1.83%
     - none

Known limitations and open items
--------------------------------

- The tile's power goal is missed by 0.74 mW. The spares draw leakage alone
  (0.03 uW in a tile), and the rest of the rise over release 1.1 comes from
  the repairs before routing.
- The tile's Liberty view is up to 5.3 ps optimistic on single ``scan_out``
  pins at SS, within the view check's tolerance on each group's worst slack.
  A layout of this release in which a ``scan_out`` pin set the group's worst
  failed that check by 0.5 ps (`Spare cells <../runs/16-spares.rst>`__).
- Flat setup at SS is +0.8 ps, inside tile 1's smoothing, where the tile alone
  times the same path at +5.1 ps.
- The top's setup at sign-off is +32.3 ps against +55.3 ps in release 1.1, on
  the path from ``in_data[371]`` to its input register, whose budget counts
  from the top's mean clock arrival. Its cause was not looked into.
- The top's registers lie up to 46.8 um from the nearest cluster
  (``u_port_cfg.rdata_q[19]``), and its input register column has no cluster
  beside it.
- Every limitation and open item of release 1.1 below still holds.

Release 1.1
===========

Release 1.1 cuts the block's power on the bench's workload. The locked limits
gained a power goal at each level, 10% below release 1.0 (22.3 mW for the tile
and 274.1 mW for the top, the SRAMs' fixed 2 mW each left out of the cut), and
fix the power check's mode, corner and workload run. The top meets its goal at
265.2 mW. The tile comes to 22.97 mW, 0.67 mW over its goal, after three
levers, so that goal stands in signoff/pending and neither level is signed off
in full: the tile's verdict is SIGNOFF OPEN on that one goal and the top's
verdict is OPEN through the tile's (`Power of release 1.1
<../runs/14-power.rst>`__). Every other target of release 1.0 holds. Release
1.1 is commit f213fa0 (tag ``v1.1``). ``make signoff`` and ``make handoff``
on a clean clone of it gave the verdicts and figures below again, with the
same layouts byte for byte (`Release 1.1 <../runs/15-release-1-1.rst>`__).

What changed
------------

- Copy gates in the tile. The filter taps of each lane, the smoothing taps and
  each stage of the profile and weight delays load through a clock gate that
  opens only when the group's input differs from its contents, or while the
  broadcast profile is zero (``zero_profile_q``, for four-state simulations
  after power-up). Results are bit-exact as before. The plan's Power section
  describes them and the design review's R13 to R19 their review.
- SRAM clock gates at the top. Each buffer macro's write and read clocks and
  each profile macro's clock are gated by the port's own enable, because the
  SRAMs' views charge energy on every clock edge. The flow hangs the gates on
  the register tree beside the SRAMs and gives the nets that take them a
  driver of at least BUFx6f.
- Threshold recovery in the tile flow. After the routed ECO, cells whose paths
  keep setup slack to spare go to a slower threshold, in batches that are taken
  back where worst setup or hold would fall under 6 ps.
- Hold cells in the tile's hold repair after the clock tree, in place of
  buffer chains on the scan hops.
- The path list now has 2,402 endpoints, 594 enable and 1,808 broadcast. The
  136 copy gates' enables join the enable paths, and in each tile the five
  copy gates that compare the ``profile`` pins and the zero-profile flag join
  the broadcast paths.
- runs/signoff.csv holds the figures of the new layouts.

The bench, the interface, the pins, the outlines and the constraints are those
of release 1.0.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Figure
     - Target
     - Release 1.1
     - Release 1.0
   * - Power, tile
     - 22.3 mW
     - 22.97 mW (pending)
     - 24.80 mW
   * - Power, top (estimate)
     - 274.1 mW
     - 265.2 mW
     - 302.36 mW
   * - Sign-off verdict, tile / top
     - SIGNOFF PASS
     - OPEN / OPEN, on the tile's power goal
     - PASS / PASS
   * - Setup at SS, tile / top (sign-off)
     - >= 0
     - +4.8 / +55.3 ps
     - +1.3 / +91.0 ps
   * - Hold at FF, tile / top (sign-off)
     - >= 0
     - +2.5 / +13.2 ps
     - +7.5 / +13.6 ps
   * - Flat timing, setup at SS / hold at FF
     - >= 0
     - +1.2 / +8.2 ps
     - +9.2 / +7.6 ps
   * - Enable paths, setup / hold, SS and FF
     - >= 0, no exception
     - 594 endpoints: +91.8 and +371.3 / +79.8 and +35.2 ps
     - +152.2 and +383.0 / +61.5 and +24.5 ps
   * - Broadcast paths, setup / hold, SS and FF
     - >= 0, no exception
     - 1,808 endpoints: +51.0 and +343.7 / +141.7 and +80.4 ps
     - +120.9 and +408.9 / +130.9 and +67.6 ps
   * - Skew across the hierarchy, flat, SS
     - 120 ps
     - 55.3 ps
     - 44.4 ps
   * - Static IR drop, tile / top
     - 1.0% / 2.0%
     - 0.145% / 0.65% (top an estimate)
     - 0.175% / 0.85%
   * - SLVT share, tile / top / block
     - 25%
     - 9.2% / 8.8% / 9.2%
     - 16.4% / 4.3% / 15.7%
   * - Die area, tile / top
     - 7,370 / 91,400 um2
     - 7,236.1 / 90,108 um2
     - the same
   * - Latency / throughput
     - 26 cycles / 21,250 MS/s
     - 23 cycles / 21,601 MS/s
     - the same
   * - Mutants, all / control, top
     - 85% / 70%
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Known limitations and open items
--------------------------------

- The tile's power goal is missed by 0.67 mW. What is left is mostly the clock
  pins of 5,245 scan flip-flops clocked in 76% of the cycles and the
  datapath's switching. Smaller clock buffers save about 0.6 mW more but miss
  setup by 6 to 9 ps on the send registers' output paths.
- The tile's hold margin at FF is +2.5 ps at sign-off, against +7.5 ps in
  release 1.0: at some ends of the routed ECO more hold would cost setup.
- A forced-open copy gate or SRAM gate changes no result, so no test at the
  ports finds it. Sign-off's mutant runs prove such mutants equivalent and set
  them aside.
- Mutant 16 of the top's ``all`` draw, the feeder's slice 3 taking the SRAM's
  read data in place of zeros on flush steps, can't be shown at any port
  (`Release 1.1 <../runs/15-release-1-1.rst>`__). Sign-off's rule set it aside
  in the runs of record 13 and in this release's, and the clean-clone run of
  release 1.0's last commit counted it as a survivor (29 of 30).
- Every limitation and open item of release 1.0 below still holds, apart from
  the tile's setup margin, which is +4.8 ps.

Release 1.0
===========

Release 1.0 is the first hand-off of Whelk-DBP to chip integration. The RTL is
the one frozen at commit 4b15d2c, and the layouts of both levels are those of
commit 8d4d824, which ``make signoff`` rebuilds byte for byte from a clean
checkout. Both levels are signed off at the specification's targets, and the
enable and broadcast paths close at both corners without exceptions. Release
1.0 is commit 981f32d (tag ``v1.0``). ``make signoff`` and ``make handoff`` on
a clean clone of it gave SIGNOFF PASS at both levels on the locked limits,
passed every own check and rebuilt the layouts byte for byte (`Release 1.0
<../runs/13-release.rst>`__).

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Contents
   * - Design
     - RTL of the top and the tile (rtl/), SRAM wrappers and models
       (macros/), the reference model (model/) and the self-checking bench
       (tb/) with its cases (tests/cases/)
   * - Constraints
     - functional and shift-mode SDC of each level (constraints/)
   * - Flow
     - synthesis, scan, floorplan, pins, power grid, placement, clock tree,
       routing and the ECO on the routed database (flow/, tools/), run by the
       Makefile
   * - Sign-off
     - the configuration and locked limits of each level (signoff/)
   * - Hand-off views
     - built by ``make handoff`` into ``build/handoff``: GDS, LEF and Liberty
       views of the tile at SS, FF and TT, the top GDS, the routed netlists,
       SPEF and SDC of both levels, the resolved SDC of each level, mode and
       corner, the enable and broadcast path list, flat timing and a manifest
   * - Documents
     - the specification (plan), the interface specification, the design
       review, the integration notes and the run records (runs/)

Figures
-------

Each figure names the run record that made it.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - Figure
     - Target
     - Release 1.0
   * - Sign-off, tile / top
     - SIGNOFF PASS
     - SIGNOFF PASS / SIGNOFF PASS (`Sign-off of both levels, flat timing
       <../runs/09-signoff.rst>`__)
   * - Setup at SS, tile / top (sign-off)
     - >= 0
     - +1.3 / +91.0 ps (`Sign-off of both levels, flat timing <../runs/09-signoff.rst>`__)
   * - Hold at FF, tile / top (sign-off)
     - >= 0
     - +7.5 / +13.6 ps (`Sign-off of both levels, flat timing <../runs/09-signoff.rst>`__)
   * - Flat timing, setup at SS / hold at FF
     - >= 0
     - +9.2 / +7.6 ps (`Sign-off of both levels, flat timing <../runs/09-signoff.rst>`__)
   * - Enable paths, 474 endpoints, setup / hold, SS and FF
     - >= 0, no exception
     - +152.2 and +383.0 / +61.5 and +24.5 ps (`Hand-off views and the hard
       path list <../runs/11-handoff-views.rst>`__)
   * - Broadcast paths, 1,760 endpoints, setup / hold, SS and FF
     - >= 0, no exception
     - +120.9 and +408.9 / +130.9 and +67.6 ps (`Hand-off views and the hard path list <../runs/11-handoff-views.rst>`__)
   * - Skew at flops across the hierarchy, flat, SS
     - 120 ps
     - 44.4 ps (`Sign-off of both levels, flat timing <../runs/09-signoff.rst>`__)
   * - Latency, port to port / throughput per polarization
     - 26 cycles / 21,250 MS/s
     - 23 cycles / 21,601 MS/s (bench ``workload``)
   * - Static IR drop, tile / top
     - 1.0% / 2.0%
     - 0.175% / 0.85%, the top an estimate (`Sign-off of both levels, flat timing <../runs/09-signoff.rst>`__)
   * - SLVT share, tile / top / block
     - 25%
     - 16.4% / 4.3% / 15.7% (`Sign-off of both levels, flat timing <../runs/09-signoff.rst>`__)
   * - Die area, tile / top
     - 7,370 / 91,400 um2
     - 7,236.1 / 90,108 um2 (`Release 1.0 <../runs/13-release.rst>`__)
   * - Mutants, all / control, top
     - 85% / 70%
     - 30 of 30 / 20 of 20 (`Release 1.0 <../runs/13-release.rst>`__)

Changes since the layouts were signed off
-----------------------------------------

The layouts and the RTL are unchanged since the sign-off of both levels. The locked limits
gained the die-area goals. The bench gained the ``host_order`` run, which
drives the register port out of the four-phase order against the interface
specification's new table of outcomes and catches control mutant 102. The
project's route check, which repeated checks of the sign-off command, was
replaced by the command's own checks on the routed levels in CI. The hand-off
gained the resolved SDC, the path list, the manifest and the checks of the
tile's views (`Resolved constraints for hand-off <../runs/10-handoff-sdc.rst>`__, `Hand-off views and the hard path list <../runs/11-handoff-views.rst>`__).

Known limitations
-----------------

- The SRAMs have typical-only views and empty layout cells. The top's SRAM
  paths, power and IR drop are estimates, and integration merges the SRAM
  layouts.
- The DRC deck runs on windows that the sign-off command draws: 36 of 80 in
  the tile and 190 of 950 at the top, with three more draws that judged no
  marker. The router reports no marker on either whole die.
- The tile's setup margin at sign-off is +1.3 ps. The margin goes to the
  early and late spread over the tile's insertion delay on its port paths
  (`Tile receive registers and port slack
  <../runs/12-receive-registers.rst>`__).
- The top's own registers spread 40.1 ps in sign-off's measure against the
  top's share of 50 ps, and the SRAM clocks arrive 32.2 ps before to 19.9 ps
  after the mean of the top's registers.
- In a timer of the OpenSTA family, the kit's clock gates pass no rising edge
  while ``scan_en`` is held at 1, so shift mode is untimed there behind the
  gates. Sign-off times it.
- The hand-off SDC is valid at its own corner only, and with the routed
  netlist and SPEF it was made from.

Open items
----------

- The share of the top's die that the DRC deck has checked at least once over
  its four draws is not known, since the overlap of the draws was not worked
  out.
- The top's design repair on routed nets asks for over 1,000 buffers on long
  wires that no limit names. The ECO leaves it off.
- The hand-off SDC check compares six worst slacks for each level, mode and
  corner, and the view check bounds the worst slack of each group of tile
  pins, not each pin. A single tile pin differs by up to 21 ps between the
  Liberty view and flat timing, because the two count its port delay from
  different reference registers (`Hand-off views and the hard path list <../runs/11-handoff-views.rst>`__).
