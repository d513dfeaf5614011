=================================
Release 1.3 change in metal alone
=================================

Release 1.3 makes the change of the plan's Release 1.3 change section on the
routed top of release 1.2: ``ID`` revision 2 and the sticky
``STATUS.level_high`` flag. The RTL and bench edits are eco/release-1.3.patch,
the layout change is the stage eco/release-1.3.tcl on the rebuilt base, and
signoff/dbp_top_1_3.toml judges it. The figures of this record come from the
build of commit 1ba0c88 in the project's folder, whose stage is that of
commit bf6fe4f and whose base DEFs match runs/base.sha256, unless a line says
otherwise.

The stage
=========

``make eco-layout`` first runs ``make check-base``, which found both routed
DEFs equal to release 1.2's digests. The stage then reads the top's routed
database and checks, before any edit, that every net it names exists with one
driver, that every spare pin it wires is on its cluster's tie, that the
spares are FIRM, and that each moved pin is on the net that release 1.2 gives
it. It wires 15 spare cells and moves one pin of an existing cell, as its
tables give them, and routes the 39 nets whose pins change: 15 new nets, 20
existing nets that gain or lose a pin, and the four tie nets of the three
clusters whose spares it took.

The first trials routed the changed nets with the flow's routing, in which
the detailed router moved 69 neighbouring nets as well (102 nets rerouted by
the frozen check), and rerouting whole existing nets that release 1.2 had
routed up to M7 changed every metal from M2 to M7. In the stage as kept, every
other routed net is held as fixed shapes of its own for the route and gets its
own wiring back afterwards, global and detailed routing run on M2 to M4 alone,
each existing net that the change wires is one whose release 1.2 wires lie on
M2 to M4 (equal nets were found by simulating the routed netlist against the
RTL's functions, and of each set the nearest such net was taken), and the
stage stops if a net to be rerouted had wires above M4. The decode of
``STATUS_CLEAR``'s upper address bits lies on nets routed above M4 near the
core, so the change takes those bits and ``held_data[2]`` at their source,
beside the register port's cfg side, in the cluster ``spare_port_cfg0``, and
carries the product to the core side on one new net of about 110 um.

.. code-block:: text

   eco: 39 nets routed again: _01237_ _01386_ _01388_ _07123_ _07125_ _07131_ _07285_ _07289_ _07297_ _07307_ _07556_
   clknet_leaf_72_clk eco_clear eco_clear_term_a eco_clear_term_b eco_data2_decode eco_data2_decode_n eco_id_read eco_keep
   eco_level_5 eco_level_7 eco_level_high_n eco_level_high_next eco_read_bit1 eco_read_bit2 eco_set_or_keep
   eco_status_flag net10519 net14405 net18670 net19228 net6066 net6812 net6844 net7045 spare_port_cfg0_high
   spare_port_core0_high spare_port_core1_high spare_port_core1_low
   eco: 20852 other nets held in place
   eco: 0 router markers after routing

The stage with its report and GDS takes about a minute and a half at 8
threads.

.. image:: pictures/release_1_3_change.png
   :width: 420

The change (``make eco-picture``): wires that it adds in blue (M2), green
(M3) and orange (M4), wires of release 1.2 that it removes in grey, the 15
spares it uses filled in magenta and the other spares outlined in magenta. The
long wire runs in the channel between two tiles from the cfg side's cluster at
the south edge to the core side's clusters beside the spine's SRAMs.

Frozen check, equivalence and masks
===================================

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 72 s
           note: clock_tree: frozen.except allows 1 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=39
   PASS  equiv        6 of 6 items passed, 52 s
   PASS  rtl          6 of 6 items passed, 59 s

equiv compares the changed top with the synthesized patched RTL (1,989
registers, the flag among them under its synthesized name) and rtl with the
patched RTL itself. The first rtl run compared the change with release 1.2's
RTL and failed on the three read-data bits, since the sign-off reads
design.json's paths from the project's root; the patched copy's design.json
now names the copy's files (eco/design_paths.py).

``make eco-masks`` flattens both tops and XORs each of the 47 GDS layers:

.. code-block:: text

   20/0 M2: 587 polygons, 3.5457 um2 differ within (130.855,0.648;190.175,141.138)
   21/0 V1: 111 polygons, 0.0360 um2 differ within (145.332,0.648;178.992,127.26)
   25/0 V2: 309 polygons, 0.1001 um2 differ within (130.86,0.648;190.17,141.138)
   30/0 M3: 647 polygons, 6.4709 um2 differ within (130.86,0.643;190.17,141.143)
   35/0 V3: 127 polygons, 0.0549 um2 differ within (143.532,1.536;189.27,127.368)
   40/0 M4: 197 polygons, 2.4197 um2 differ within (143.521,1.536;189.302,127.368)
   47 layers compared in 171 s
   masks that differ: M2 V1 V2 M3 V3 M4
   PASS only M2 V1 V2 M3 V3 M4 may differ

The check failed as it should when it was given M2 V1 V2 M3 alone
(``FAIL masks outside M2 V1 V2 M3: V3 M4``). An earlier layout of the change,
routed on the flow's layers, differed on M2 to M7.

The tile is release 1.2's: its DEF matched its digest, its GDS is the file
that the base build wrote, and its hand-off files (LEF, the three Liberty
views, netlist, parasitics, SDC) have the same SHA-256 as those of the
clean-clone build of release 1.2.

Timing
======

Sign-off's timing and layout groups on the change:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 115 s
   PASS  clocks       16 of 16 items passed, 232 s
   PASS  electrical   13 of 13 items passed, 114 s
   PASS  routing      6 of 6 items passed, 256 s
   PASS  power        4 of 4 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 483 s
   PASS  ir           2 of 2 items passed, 593 s
   PASS  drc          3 of 3 items passed, 2326 s

Setup is +30.9 ps at SS (release 1.2: +32.3) and hold +14.6 ps at FF (the
same). The new paths, timed on the changed top's netlist and parasitics with
the tile's Liberty views in a session for each corner:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - flag flop ``D``
     - +173.6
     - +147.9
     - +462.1
     - +73.3
   * - ``read_data_q[1]``
     - +54.7
     - +168.7
     - +387.3
     - +73.7
   * - ``read_data_q[2]``
     - +59.6
     - +154.2
     - +388.7
     - +64.0
   * - ``read_data_q[0]``
     - +179.1
     - +93.8
     - +449.2
     - +37.0
   * - flag flop ``SI`` (shift)
     - +570.4
     - +62.8
     - +650.3
     - +21.4
   * - ``staging_q[11]`` ``SI`` (shift)
     - +544.6
     - +97.7
     - +640.3
     - +37.7

The flag's setup path starts at ``held_address_q[4]`` under the register
port's maximum delay of one period, and the read-data bits' at
``held_address_q[0]``.

Flat timing of both levels (``make flat-timing``) is the same as release
1.2's line for line in its worst paths and skew, with one more flop:

.. code-block:: text

   overall    worst paths                  0.8      23.0       -  ok     setup at g_tile[1].u_tile/g_rotation[1].u_smooth.pair_product[1][23]$_DFF_P_/D
   skew       block                      414.9     433.6     450.2   43848  ok     35.4 (limit 120)
   skew       tile means and top         419.0     436.1     450.2    1896  ok     31.2 (limit 50)
   skew       port registers             425.4     433.6     448.9    1026  ok     15.3 (limit 30)

At FF the worst hold is +8.2 ps and setup +222.8 ps, and the enable and
broadcast path lists hold their 594 and 1,808 endpoints at +101.9 and +79.4
ps setup at SS.

Own checks
==========

.. code-block:: text

   ok   used: 15 spare cells used by the change, 37 inputs on driven nets off every tie, 15 outputs driving loads
   ok   ties: 609 spare inputs on their cluster's tie nets, which reach nothing else
   ok   placement: 323 spare cells FIXED at their recorded origin and orientation
   ok   spares: 37 spare flops inert, CLK, SE, D and SI on tie cells and QN open, 1 used by the change and checked as chained registers
   ok   scan: used spare flop spare_port_core1_sdfh_0 on chain 3, clocked from clk through 9 levels of the tree on clknet_leaf_72_clk, SE from scan_en
   dbp_top: chain  3: length  2742, not inverting, 256 bits compared, output known from cycle 2742, pass
   dbp_top: 16 other chains as long as in the base
   ok   dbp_top: SLVT 14.3% of cells, limit 25%

The chain through the flag is 2,742 flops long, one more than in release 1.2,
and no longer inverts, since the flag's flop adds one inversion. The hand-off
view check passed with no group over 5 ps, and the resolved constraints gave
the project's SDC's worst slacks in all 64 comparisons.

Checks seen to fail on bad copies of the changed layout: the spare check on a
used spare put back on its tie and on an unused spare moved by a site, the
floorplan check and the chain trace on the flag's ``SI`` cut and on its
``CLK`` moved to a data net, the scan shift on the cut ``SI``, and the list of
used spares on an unparsed line of the stage's table.

Function
========

The patch keeps release 1.2's 12 bench runs, since the sign-off takes 12 at
most: the ``overflow`` run goes on to the flag's sequence once its own steps
are done. On release 1.2's RTL (``eco/apply.sh --base-rtl``) the bench failed
in all 12 runs, each first on the ID read, and the overflow run on the flag
as well:

.. code-block:: text

   FAIL  bench  0 of 12 items passed
   read of ID after reset (00) gave 44425021, expected 44425022
   overflow: after a clear of the overflow bit alone (08) gave 00040001, expected 00000005
   impulse: the model's overflow case gave 000a8003, expected 000a8007

On the patched sources and the changed top:

.. code-block:: text

   PASS  design       14 of 14 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  gatesim      24 of 24 items passed, 205 s
   PASS  mutants      2 of 2 items passed, 483 s

Coverage is 332 of 332 lines and 134 of 134 branches, the mutants 30 of 30
and 20 of 20 of the control logic, and the gate-level runs pass each of the
12 runs on the patched top's synthesized netlist and on the changed top's
final netlist, from three random starts and from all ones. The four-state run
(``make eco-four-state``) passed on the patched RTL and on the changed
netlist, with ``out_valid`` known from 5.5 ns and ``cfg_ack`` from 30.8 ns.

Sign-off's mutants are drawn by the command, and its draw touched none of the
flag's logic, so each mutant that the flag's tests aim at was written by hand
in a scratch copy of the RTL. Clear priority over the set, ``serve``,
``held_write`` and the address compare of the clear each stuck at 1 were all
caught by the overflow run. Mutants of the ID value, the reset and the flag's
read bit were not simulated here. `Release 1.3 <19-release-1-3.rst>`__ runs
them with the others as ``make eco-flag-mutants``.

The clear-priority test needs the clear to land on the last edge at level 96.
The pins do not show the edge at which the core serves an access, so the bench
times the clear as it times a ``STATUS`` read, and it takes a read and a write
to be served the same number of edges after their request. The interface
specification does not promise that; it holds for this RTL, where both are
served by one signal. Stopping the stream one edge later lets the mutant pass,
so the test sits on the deciding edge. A clear served at the first edge below
96 is not tested.
