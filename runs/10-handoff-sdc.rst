=================================
Resolved constraints for hand-off
=================================

The SDC files of both levels count every port delay from the mean clock
arrival at the registers, through ``at_mean_arrival`` in the Tcl file that the
sign-off command installs. It returns ``-clock CLOCK -reference_pin PIN`` for
the register whose arrival lies nearest the mean. An integrator's timer has no
such file, so ``make handoff-sdc`` writes a copy of each SDC with that
register named, for each level, mode and corner, into ``build/sdc``
(``dbp_tile_func_slow.sdc`` and so on). Every figure comes from the routed
results of commit 8d4d824, which record 09 signed off, with the flow's
extraction (``6_final.spef``).

Resolved files
==============

scripts/handoff_sdc.tcl reads the level's routed netlist and SPEF at one
corner in openroad, reads the project's SDC, asks ``at_mean_arrival`` for the
register of each clock, and writes the SDC text again with two changes. The
line that sources the sign-off Tcl file becomes ``set_propagated_clock
[all_clocks]``, and each ``[at_mean_arrival CLOCK]`` becomes ``[list -clock
CLOCK -reference_pin [get_pins {PIN}]]``, with a comment giving the register's
arrival and the mean. Everything else, every comment and every exception with
its written reason included, is kept as written, so nothing was dropped. The
file says at its top that it is generated, by which script and from which
SDC. The generator fails where a clock gets no register or where the written
text still names the sign-off file or its procedures.

The register differs between corners, so each corner has its own file. Used
at FF, the top's register from SS (``u_profile.profile_q[26]``) moved the
worst setup of the input paths by -7.4 ps and of the output paths by +7.4 ps,
so no single register is right at both corners on this layout. Each register
lies within 0.01 ps of its clock's mean:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - ``clk`` register (arrival / mean, ps)
     - ``cfg_clk`` register (arrival / mean, ps)
   * - tile, SS
     - ``g_position_filter[0].g_lane[1].u_filter.pair_imag_real[1][3]``
       (209.71 / 209.71)
     - none
   * - tile, FF
     - ``g_rotation[1].u_rotation.result[29]`` (114.98 / 114.98)
     - none
   * - top, SS
     - ``u_profile.profile_q[26]`` (425.19 / 425.19)
     - ``u_port_cfg.rdata_q[9]`` (76.13 / 76.14)
   * - top, FF
     - ``u_feeder.g_slice[7].slice_q[56]`` (236.75 / 236.75)
     - ``u_port_cfg.rdata_q[2]`` (40.28 / 40.29)

Both modes of a level got the same register at each corner. Sign-off, on its
own extraction, chose other registers (its constraints as read), also the
same one in both modes at each corner.

Two things had to be right for the register to be the one sign-off means.
``at_mean_arrival`` leaves the memories and the tiles out by their LEF class,
so the generator reads the LEFs too. Without them it chose
``u_port_core.staging_q[48]`` at the top's SS corner, and the worst hold moved
by 0.17 ps. Next, OpenSTA drops the rising arc of the kit's clock gates while
their test pin is held at 1, because that arc has no condition and a falling
arc of the same pins, conditioned on the test pin, then evaluates true. In
shift mode it found no register at all in the tile and chose another one at
the top. The generator therefore holds the mode's case analysis back while
the SDC is read (scripts/held_cases.tcl) and finds the registers with both
edges passing the gates.

Comparison
==========

``make handoff-sdc-check`` times every level, mode and corner twice, each in
a session of its own (scripts/sdc_slack.tcl). The first session is openroad
with the project's SDC and the sign-off Tcl file, read as the generator reads
it. The second is a plain ``sta`` session with only the routed netlist, its
SPEF, the kit's Liberty and, for the top, the SRAMs' Liberty and the tile's
Liberty view of the corner, reading the resolved file. The second session
fails if the file loads the sign-off Tcl file. Both take the worst setup and
hold slack of all paths, of the paths from the inputs and of those to the
outputs, and scripts/check_handoff_sdc fails where any of the six differs by
more than 0.1 ps, where a report is missing or a line does not parse, or
where no path is timed.

In a plain session the tile has no timed path in shift mode, because all of
its 5,244 registers are behind clock gates and none gets a rising edge. At
the top, 946 of 1,970 registers get one. Each shift table is therefore timed
again with the case analysis of both files left out (the ``free`` rows), so
that every register is clocked.

Worst slack of all paths (ps), the same with both files to 0.0001 ps in every
row that was timed:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Mode
     - Setup, project / hand-off
     - Hold, project / hand-off
   * - tile
     - SS
     - func
     - +2.79 / +2.79
     - +23.48 / +23.48
   * - tile
     - FF
     - func
     - +68.63 / +68.63
     - +7.41 / +7.41
   * - tile
     - SS
     - shift
     - no timed path (free: +6,082.22 / +6,082.22)
     - no timed path (free: +23.48 / +23.48)
   * - tile
     - FF
     - shift
     - no timed path (free: +6,340.17 / +6,340.17)
     - no timed path (free: +7.41 / +7.41)
   * - top
     - SS
     - func
     - +89.09 / +89.09
     - +47.38 / +47.38
   * - top
     - FF
     - func
     - +253.69 / +253.69
     - +14.04 / +14.04
   * - top
     - SS
     - shift
     - +125.68 / +125.68 (free: the same)
     - +51.70 / +51.70 (free: +47.38 / +47.38)
   * - top
     - FF
     - shift
     - +406.12 / +406.12 (free: the same)
     - +18.62 / +18.62 (free: +14.04 / +14.04)

The input and output rows agree to 0.0001 ps as well. A table in which
neither file times any path passes only on its ``free`` twin, which must be
among the tables compared and agree within the tolerance, and the check says
so on its own line:

.. code-block:: text

   dbp_tile_shift_fast      untimed in a plain timer with scan_en held at 1, compared as dbp_tile_shift_fast_free
   dbp_tile_shift_slow      untimed in a plain timer with scan_en held at 1, compared as dbp_tile_shift_slow_free
   0 rows failed, tolerance 0.1 ps

The same tile shift table without its twin fails with "no timed path with the
project constraints".

These figures are the flow's extraction timed by OpenSTA, not sign-off's: the
tile's SS setup is +2.8 ps here against +1.3 ps at sign-off, and the top's
+89.1 ps against +91.0 ps. The top's SRAM paths rest on typical-only views
and are estimates.

Bad inputs
==========

The check was run on a copy of ``build/sdc`` with three files changed. It
exited 2 and failed eight rows:

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Result
   * - ``dbp_tile_func_slow.sdc``
     - neighbour input delay 0.70 to 0.71 of the period
     - setup of all paths and of the inputs +2.79 to -4.62 ps, FAIL
   * - ``dbp_top_func_fast.sdc``
     - the SS register in place of the FF one
     - input setup -7.38, output setup +7.38, input hold +4.69 ps, FAIL
   * - ``dbp_top_shift_slow.sdc``
     - the project's SDC itself, which loads the sign-off Tcl file
     - the plain session refused it, FAIL for both tables

The second case left the worst hold of all paths unchanged, which is why the
input and output rows are compared as well.

Commands and run times
======================

.. code-block:: text

   make handoff-sdc
   make handoff-sdc-check
   make handoff-sdc-check HANDOFF_SDC_DIR=COPY \
       HANDOFF_SDC_TABLES="dbp_tile_func_slow dbp_top_func_fast dbp_top_shift_slow"

Each target runs three sessions at a time, each on one thread.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - ``make handoff-sdc``, eight sessions
     - 66 s (78 s beside other jobs)
   * - ``make handoff-sdc-check``, 24 sessions
     - 235 s and 217 s
   * - the bad-input check, eight sessions
     - 85 s
   * - one tile session / one top session
     - about 55 s / 25 s, of which reading the SDC with the sign-off file
       about 22 s / 5 s

Not compared
============

The tile's shift mode with its case analysis has no timed path in a plain
timer, and the top's 1,024 registers behind clock gates have none there
either. Both are compared only with the case analysis left out, which times
functional paths at the shift period as well. An integrator timing shift mode
with OpenSTA on the kit's Liberty sees the same gap. The typical corner has no
resolved file. The check compares six worst slacks per table, so a changed
constraint that moves none of them goes unseen. A diff of each resolved
file against its source showed only the lines named above and the added
comments, but no script checks that. No timer other than OpenSTA (``sta`` and
openroad) read the files. Reference pins are named within their level, so a
timer that reads a level's file inside a larger design must set the instance
first.
