====
Runs
====

Each row is one layout or sign-off run that decided something. Slack is in
ps at the slow corner (SS) unless marked, hold at the fast corner (FF).
Figures of the flow are its own extraction and timing, not sign-off's, unless
the stage says sign-off. Every figure at the top rests on the tile's abstract
and on the SRAMs' typical-only models, so the SRAM paths are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 9 9 9 10 9 14

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Area (um2)
   * - `First synthesis <01-first-synthesis.rst>`__, tile
     - 569bee1
     - synthesis
     - +3 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 3,995 (27,360 cells)
   * - `First synthesis <01-first-synthesis.rst>`__, top
     - ce4c25c
     - synthesis
     - +27 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - own cells 5,626
   * - `Tile placement <02-tile-placement.rst>`__, first
     - 5071029
     - detailed routing
     - placed -23.3, routed -1.20
     - placed -572.4, routed -2.05
     - +4.97
     - 0
     - 0
     - 4,721 (69%)
   * - `Tile send registers <02-tile-placement.rst>`__
     - 4b15d2c
     - detailed routing
     - placed -23.9, routed -2.62
     - placed -153.7, routed -11.78
     - +5.35
     - 0
     - 0
     - 4,895 (71%)
   * - `Top placement <03-top-placement.rst>`__, scan_en timed
     - 5071029
     - placement
     - -117.8
     - -739.7
     - not read
     - not routed
     - not routed
     - die 360.6 x 243.1
   * - `Top placement <03-top-placement.rst>`__, scan_en held
     - 648902b
     - clock tree
     - placed +83.1, tree +44.1
     - 0
     - +5.4
     - not routed
     - not routed
     - die 360.6 x 243.1
   * - `Top routing <04-top-routing.rst>`__, tile rebuilt
     - 648902b
     - detailed routing
     - tile +2.6, top +85.8 (estimate)
     - 0
     - tile +5.6, top +7.4
     - 126 edges in the reserve
     - tile 0, top 2,799
     - die 370.6 x 243.1
   * - `Tile sign-off <05-tile-signoff.rst>`__, first
     - 648902b
     - sign-off
     - +9.3 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - 0
     - 4,863 cells area, 71.2%
   * - `Tile sign-off <05-tile-signoff.rst>`__, second
     - 9cda72b
     - sign-off
     - -3.9 (sign-off)
     - -29.0
     - +2.8 (sign-off)
     - 0
     - 0
     - 4,865 cells area, 71.3%
   * - `Top routed clean <06-top-route-clean.rst>`__
     - 5b11d40
     - GDS
     - +73.8
     - 0
     - +8.4
     - 0
     - 0
     - die 370.6 x 243.1
   * - `Top sign-off <07-top-signoff.rst>`__
     - 5b11d40
     - sign-off
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - 0
     - die 370.6 x 243.1
   * - `Route ECO <08-route-eco.rst>`__, tile
     - 8d4d824
     - GDS
     - detailed -2.4, ECO +3.2
     - detailed -4.4, ECO 0
     - +5.8
     - 0
     - 0
     - 4,884 cells area, 71.5%
   * - `Route ECO <08-route-eco.rst>`__, top, V4 blocked over the tiles
     - not committed
     - ECO, stopped
     - +41.5 (ECO's extraction)
     - 0
     - +14.3 (ECO's extraction)
     - 0
     - 14
     - die 370.6 x 243.1
   * - `Route ECO <08-route-eco.rst>`__, top, tile cuts in the abstract
     - not committed
     - ECO
     - +18.5 (ECO's extraction)
     - 0
     - +13.4 (ECO's extraction)
     - 0
     - 8
     - die 370.6 x 243.1
   * - `Route ECO <08-route-eco.rst>`__, top, M4 strip at the spine edge
     - not committed
     - ECO
     - +31.0 (ECO's extraction)
     - 0
     - +13.6 (ECO's extraction)
     - 0
     - 74
     - die 370.6 x 243.1
   * - `Route ECO <08-route-eco.rst>`__, top, spine pins 0.24 um
     - not committed
     - ECO
     - +85.4 (ECO's extraction)
     - 0
     - +14.6 (ECO's extraction)
     - 0
     - 0
     - die 370.6 x 243.1
   * - `Route ECO <08-route-eco.rst>`__, top, tile clock delays
     - 8d4d824
     - GDS
     - +66.0
     - 0
     - +14.0
     - 0
     - 0
     - die 370.6 x 243.1
   * - `Tile sign-off <09-signoff.rst>`__
     - 8d4d824
     - sign-off
     - +1.3 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 4,884 cells area, 71.5%
   * - `Top sign-off <09-signoff.rst>`__
     - 8d4d824
     - sign-off
     - +91.0 (sign-off)
     - 0
     - +13.6 (sign-off)
     - 0
     - 0
     - die 370.6 x 243.1
   * - `Flat timing <09-signoff.rst>`__
     - 8d4d824
     - flat, routed levels
     - +9.2
     - 0
     - +7.6
     - 0
     - 0
     - 268,417 placed cells
   * - `make signoff, clean clone <09-signoff.rst>`__
     - 231d591
     - sign-off, both levels
     - tile +1.3, top +91.0 (sign-off)
     - 0
     - tile +7.5, top +13.6 (sign-off)
     - 0
     - 0
     - same DEFs as 8d4d824
   * - `Resolved constraints <10-handoff-sdc.rst>`__
     - 8d4d824
     - routed levels, resolved SDC against the project's
     - tile +2.8, top +89.1 (both SDCs)
     - 0
     - tile +7.4, top +14.0 (both SDCs)
     - not rerun
     - not rerun
     - not rerun
   * - `Hand-off views <11-handoff-views.rst>`__
     - 8d4d824
     - flat, routed levels, and the top on the tile's Liberty views
     - enable +152.2, broadcast +120.9
     - 0
     - enable +24.5, broadcast +67.6
     - not rerun
     - not rerun
     - not rerun
   * - `Receive registers <12-receive-registers.rst>`__, flow of 8d4d824
     - 8d4d824
     - tile, detailed routing and ECO
     - before ECO +2.6, after +3.2
     - 0
     - before ECO +4.5, after +5.7
     - 0
     - 0
     - 343 hold buffers in the ECO
   * - `Receive registers <12-receive-registers.rst>`__, four-level tree
     - 8d4d824 with tree arguments
     - tile, detailed routing and ECO
     - before ECO -9.6, after +2.7
     - before ECO -64.1, after 0
     - before ECO +4.1, after +7.3
     - not judged
     - not judged
     - 339 hold buffers in the ECO, not kept
   * - `Receive registers <12-receive-registers.rst>`__, slew aim 50 ps
     - 8d4d824 with tree arguments
     - tile, detailed routing and ECO
     - before ECO -4.8, after +6.4
     - before ECO -14.1, after 0
     - before ECO -1.8, after +3.2
     - not judged
     - not judged
     - 368 hold buffers in the ECO, not kept
   * - `Release 1.0 <13-release.rst>`__, goals, bench and mutants
     - 69c54ab, d2d2a82
     - goals on the routed levels, bench and mutants of the top
     - not timed
     - not timed
     - not timed
     - not rerun
     - not rerun
     - die 7,236.1 / 90,108 um2 against 7,370 / 91,400
   * - `Release 1.0 <13-release.rst>`__, make signoff on a clean clone
     - 981f32d (v1.0)
     - sign-off, both levels, and make handoff
     - tile +1.3, top +91.0 (sign-off)
     - 0
     - tile +7.5, top +13.6 (sign-off)
     - 0
     - 0
     - same DEFs as 8d4d824
   * - `Power <14-power.rst>`__, tree at 60 ps with BUFx4 to BUFx8
     - d7a9434 with tree arguments
     - tile, detailed routing and ECO
     - after ECO -9.1
     - not judged
     - after ECO +5.4
     - not judged
     - not judged
     - 24.17 mW, not kept
   * - `Power <14-power.rst>`__, copy gates
     - 18540ce
     - tile, detailed routing and ECO
     - after ECO +7.1
     - 0
     - after ECO +8.2
     - not judged
     - not judged
     - 23.83 mW
   * - `Power <14-power.rst>`__, copy gates and the tree at 60 ps
     - 18540ce with tree arguments
     - tile, detailed routing and ECO
     - after ECO -7.5
     - -385.2
     - after ECO +2.3
     - not judged
     - not judged
     - 23.27 mW, not kept
   * - `Power <14-power.rst>`__, copy gates and BUFx6f leaves
     - 18540ce with tree arguments
     - tile, detailed routing and ECO
     - after ECO +0.1
     - 0
     - after ECO +7.8
     - not judged
     - not judged
     - 24.03 mW, not kept
   * - `Power <14-power.rst>`__, threshold recovery
     - 18540ce and the recovery stage
     - tile, recovery after the ECO
     - +7.3 (sign-off)
     - 0
     - +6.4 (sign-off)
     - not judged
     - not judged
     - 23.40 mW
   * - `Power <14-power.rst>`__, recovery with the tree at 60 ps and 20 ps of skew
     - 18540ce with tree arguments
     - tile, recovery after the ECO
     - -6.3 (sign-off)
     - not judged
     - +4.8 (sign-off)
     - not judged
     - not judged
     - 23.73 mW, not kept
   * - `Power <14-power.rst>`__, recovery and hold cells
     - 9f9fa18
     - tile, recovery after the ECO
     - +4.8 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 0
     - not judged
     - 22.97 mW, 4,915.2 um2 of cells
   * - `Power <14-power.rst>`__, SRAM clock gates, release 1.0 tiles
     - 5ccd992
     - top, detailed routing and ECO
     - +16.7 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - not judged
     - 279.71 mW (estimate)
   * - `Release 1.1 <15-release-1-1.rst>`__, make signoff on the release's layouts
     - b9e8ad8
     - sign-off, both levels, own checks
     - tile +4.8, top +55.3 (sign-off)
     - 0
     - tile +2.5, top +13.2 (sign-off)
     - 0
     - 0
     - tile 22.97 mW, top 265.2 mW
   * - `Release 1.1 <15-release-1-1.rst>`__, make signoff on a clean clone
     - f213fa0 (v1.1)
     - sign-off, both levels, and make handoff
     - tile +4.8, top +55.3 (sign-off)
     - 0
     - tile +2.5, top +13.2 (sign-off)
     - 0
     - 0
     - same DEFs as b9e8ad8
   * - `Spare cells <16-spares.rst>`__, clusters on the grid
     - 0aff0e9 without the keep-outs
     - tile, ECO and recovery
     - routed +1.37, after ECO +2.09, finished -1.2
     - finished -1.5
     - after ECO +1.06
     - 0
     - 0
     - 4,968 um2 of cells, not kept
   * - `Spare cells <16-spares.rst>`__, clusters 12 um off the pin edges
     - trial of 0aff0e9
     - tile, ECO and recovery
     - routed -2.21, after ECO +3.62
     - not judged
     - after ECO +2.08
     - 0
     - 0
     - not kept alone
   * - `Spare cells <16-spares.rst>`__, both, 8 ps of setup before routing
     - trial of 0aff0e9
     - tile, ECO and recovery
     - routed -1.14, after ECO +6.52
     - not judged
     - after ECO +1.70
     - 0
     - 0
     - kept
   * - `Spare cells <16-spares.rst>`__, grid tile under the top
     - trial of 0aff0e9
     - top, detailed routing and ECO
     - not timed
     - not timed
     - not timed
     - 0
     - 2 M5 spacing markers left
     - not kept
   * - `Spare cells <16-spares.rst>`__, V4 cuts off the edges, recovery by margin, memory gates spread
     - 5eb53b2
     - both levels to GDS, own checks
     - tile +5.1, top +75.4 (sign-off); flat +0.8
     - 0
     - tile +2.5, top +7.4 (sign-off); flat +8.2
     - 0
     - 0
     - tile 23.04 mW, 4,977.6 um2 of cells
   * - `Spare cells <16-spares.rst>`__, top pins fixed at release 1.1's shapes
     - 071bff9
     - both levels to GDS, own checks
     - tile +5.1, top +32.3 (sign-off)
     - 0
     - tile +2.5, top +14.6 (sign-off)
     - 0
     - 0
     - top 2,094.6 um2 of own cells
   * - `Release 1.2 <17-release-1-2.rst>`__, make signoff on a clean clone
     - 071bff9
     - sign-off, both levels, own checks, and make handoff
     - tile +5.1, top +32.3 (sign-off); flat +0.8
     - 0
     - tile +2.5, top +14.6 (sign-off); flat +8.2
     - 0
     - 0
     - tile 23.04 mW, top 267.2 mW; DEFs as runs/base.sha256
   * - `Release 1.3 change <18-release-1-3-change.rst>`__, metal-only change on release 1.2's top
     - 1ba0c88
     - the change's stage, its sign-off without the bench, own checks
     - top +30.9 (sign-off); new paths +54.7; flat +0.8
     - 0
     - top +14.6 (sign-off); new paths +21.4; flat +8.2
     - 0
     - 0
     - 0 cells added or moved, 39 nets rerouted, masks M2 to M4 and V1 to V3
   * - `Release 1.3 <19-release-1-3.rst>`__, make signoff on a clean clone
     - afc822b
     - sign-off, tile and changed top, own checks, make handoff; flag mutants
     - tile +5.1, top +30.9 (sign-off); flat +0.8
     - 0
     - tile +2.5, top +14.6 (sign-off); flat +8.2
     - 0
     - 0
     - top 267.2 mW; 13 of 13 flag mutants killed
   * - `Timing questions <20-timing-questions.rst>`__, paths read in three contexts, release 1.1 against 1.2
     - 497ceab
     - reports of the release's layouts and of a release 1.1 build
     - flat +0.8 (+8.9 with each gate input on its own); view 6.7 to 7.0 optimistic on a link; input path +172.5 (1.1), +32.3 (1.2)
     - 0
     - input paths at FF: at least +12.7 (1.1), +45.8 (1.2)
     - 0
     - 0
     - no layout made
   * - `Release 1.4 <21-release-1-4.rst>`__, make signoff on a clean clone, the specification's limits
     - 497ceab
     - sign-off, tile and changed top, own checks, make handoff; flush check
     - tile +5.1, top +30.9 (sign-off); flat +0.8
     - 0
     - tile +2.5, top +14.6 (sign-off); flat +8.2
     - 0
     - 0
     - SIGNOFF PASS at both levels; tile 23.04 mW, top 267.2 mW
   * - `One-position synthesis <22-one-position-synthesis.rst>`__, both derivative levels
     - e16319e
     - synthesis
     - tile +0.5, top +7.5 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 16,343 cells per tile, 3,578 of the top's own
   * - `One-position placement trials <23-one-position-placement.rst>`__, tile outline and top
     - 528d46a
     - placement, clock tree
     - tile -7.6 at 56.16 x 75.6 um, -20.1 at 58.752 x 77.76 um; top +46.4 (placed)
     - tile -23.9 (placed)
     - tile +6.1 after the tree; top -8.5 before repair
     - 1 track on 1 gcell edge at both levels
     - not routed
     - tile 66.4% placed (71.4% at the first estimate); die 309.504 x 203.16 um
   * - `One-position first pass <24-one-position-first-pass.rst>`__, both levels to GDS, whole sign-off, own checks
     - 528d46a
     - sign-off, tile and top, own checks
     - tile +9.9, top +89.1 (sign-off); flat +9.6
     - 0
     - tile +3.1, top +8.1 (sign-off); flat +6.6
     - 0
     - tile 0; top 4 router markers, sign-off's rules 0
     - SIGNOFF PASS at both levels; tile 4,568.6 um2, die 62,879 um2; 14.55 / 158.17 mW
   * - `Two-position rebuild <25-two-position-rebuild.rst>`__, after the derivative's edits, clean clone
     - c2ece4c
     - both levels to GDS, release 1.3's change and its routed sign-off checks
     - top +30.9 (sign-off, changed top)
     - 0
     - top +14.6 (sign-off, changed top)
     - 0
     - 0
     - DEFs as runs/base.sha256, GDS XOR no difference
   * - `Scan enable timing <26-scan-enable-timing.rst>`__, shift mode with ``scan_en`` free, whole sign-off of both blocks
     - edfcbc7
     - sign-off, all four levels, own checks; layouts rebuilt unchanged
     - tile +5.1, top +30.9; one-position tile +9.9, top +89.1 (sign-off); scan_en paths +5,096.4 flat
     - 0
     - tile +2.5, top +14.6; one-position tile +3.1, top +8.1 (sign-off); scan_en paths +73.2 flat
     - 0
     - 0 (sign-off's routing check)
     - SIGNOFF PASS at every level; DEFs as runs/base.sha256 and the derivative's first pass
