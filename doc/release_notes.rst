=========================
Whelk-DBP release notes
=========================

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
