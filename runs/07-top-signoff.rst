==================
First top sign-off
==================

The first whole sign-off of the top ran on the layout of commit 5b11d40 (the
top routed with no marker on the tile of commit 9cda72b), every mode at every
corner, with ``--record``. The tiles are timed by their Liberty views, so the
top's slack leaves out paths inside the tiles, and the SRAM paths and power
are estimates on their typical-only views.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 314 s
           fail slew/func/SS: 2 pins over; worst remap11371/B 0.4525 ns (at most 0.32), remap12927/A 0.3387 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 315 s
   PASS  crossings    7 of 7 items passed, 318 s
   FAIL  equiv        5 of 6 items passed, 324 s
           fail macros: 16 of 4604 macro inputs differ from the synthesised netlist: g_tile[7].u_tile/scan_in[0], ...
   PASS  clocks       16 of 16 items passed, 458 s
   FAIL  rtl          5 of 6 items passed, 542 s
           fail macros: 16 of 4604 macro inputs differ from the RTL: g_tile[7].u_tile/scan_in[0], ...
   PASS  routing      6 of 6 items passed, 580 s
   PASS  lvs          7 of 7 items passed, 719 s
   PASS  gatesim      24 of 24 items passed, 734 s
   PASS  ir           2 of 2 items passed, 744 s
   PASS  mutants      2 of 2 items passed, 1822 s
   FAIL  drc          3 of 4 items passed, 3313 s
           fail rule/V4.S.1-2-3: 4 of 'Min. spacing between V4 : 33nm' at (29.20, 102.04) in dbp_top, (285.90, 144.37) in dbp_top, (114.78, 102.04) in dbp_top and 1 more; stock blocks have none
   FAIL  levels       0 of 1 items passed, 0 s
           fail dbp_tile: build/signoff/dbp_tile/report.json says FAIL
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL dbp_top (not signed off): 24 passed; failed: equiv, rtl, drc, electrical, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - Setup slack, SS, func / shift
     - +82.3 ps / +102.5 ps
     - >= 0
   * - Hold slack, FF
     - +10.9 ps
     - >= 0
   * - Clock skew at the top's flops / latency
     - 39.1 ps / 412.8 ps
     - 50 ps
   * - Port registers from the mean arrival
     - 23.3 ps
     - 30 ps
   * - Static IR drop from the M9 bumps (estimate)
     - 0.81%
     - 2.0%
   * - Power on the workload, TT (estimate)
     - 299.8 mW
     - none
   * - Router violations / DRC markers judged
     - 0 / 4
     - none
   * - Cells at every level
     - 229,333
     - estimate 310,000

Slack, crossings, clocks, routing, LVS, the gate-level bench, IR drop and the
mutants pass at the top. The register port's crossings match the listed
synchroniser and qualified schemes in both modes, and the static drop from the
M9 bumps is 0.75% against the top's 2.0% share, counting 2 mW per SRAM and
each tile's own sign-off power.

Five checks failed.

* equiv and rtl compared the tiles' scan inputs, which the stitch rewires from
  the ``scan_in`` ports to the last top flop of each chain. They are read only
  with ``scan_en`` at 1. The configuration now holds them at 0 for the
  functional comparison, as it holds ``scan_en``, and equiv and rtl then
  passed 6 of 6 each in ``--only`` runs on the same layout (commit cf680fe).
* electrical found two pins over the 320 ps slew limit: the input of an
  output-register AND gate at the spine centre, driven straight from tile 0's
  ``results_out[0]`` pin over about 200 um, and one on the east edge behind a
  rebuffered net. Route repair at the top fixes setup and hold only, so no
  slew repair runs after the flow's last buffering. A post-route design
  repair as a scripted ECO is the planned fix. It stands in signoff/pending.
* drc found four V4 spacing markers of 33 nm, at the tiles' pin rows that
  face the spine (y 102.04 and 144.37 um), where a via of the top's routing
  meets a via inside the tile. The router checks the tile only by its
  abstract and cannot see the tile's own vias. It stands in signoff/pending.
* levels needs the tile's own sign-off to pass, which is open on its -3.9 ps
  setup miss (record 05).
