=======================
Whelk-DBP design review
=======================

The plan was reviewed before any design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. The fixed plan was then reviewed once more, which gave R9 to R12.
The copy gates and SRAM clock gates of release 1.1 were reviewed in the same
way before their RTL was written, which gave R13 to R19. The spare cells of
release 1.2 and the metal-only change of release 1.3 were reviewed before
either was built, which gave S1 to S3. S1 concerns the change's function, S2
and S3 the spares and the base. The one-position derivative's plan was
reviewed in the same way before its flow was written, which gave D1 to D4.
Every finding was accepted and fixed in the plan, and no requirement was
eased. The last column names the testbench run or the flow run that shows the
fix.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one delay setting per edge, the sample forwarded across the seam
       came from the wrong vector. Position 2 took x[n][15] where x[n-1][15]
       is needed, and position 13 took x[n][0] where x[n+1][0] is needed, on
       every vector. With h3 = 16 and only x[n][15].I = 100, position 2 gave
       50 on vector n and 0 on vector n+1, the reverse of the model.
     - high
     - The delay is set per received value. A 3-bit strap on each edge marks
       the seam at the edge or beyond the neighbour, with the extra registers
       of the seam delay table. Tile 1 west and tile 6 west are tied as
       beyond.
     - ``impulse`` run, an impulse at every position on both polarizations in
       I and in Q, checked against the model
   * - R2
     - The lower row is mirrored, so tile 4's west edge faces tile 5. With
       position 8 in its west lane, that lane computed h1 (x11 + x9) in place
       of h1 (x7 + x9). With h1 = 16 and only x11.I = 64, position 8 gave 32
       where 0 is right.
     - high
     - Lower-row tiles take the higher of their two positions in the west
       lane, as the lane table states.
     - ``impulse`` run, which fails on every lower-row position when the
       lanes are swapped
   * - R3
     - A sample forwarded combinationally through a middle tile had 111 ps
       for launch, port buffer, channel, OCV and clock offset (25% feed-
       through plus 60% receive of 740.7 ps). A DFFHQNx2 LVT clock-to-Q with
       a BUFx4 port buffer and 5% derate takes about 121 ps, so the path
       failed before any skew, and by about 35 ps across the spine.
     - high
     - No feed-through. Every tile-to-tile value is one registered hop, with
       20% of the period for the launch and 30% from pin to receive register,
       which leaves half the period for the crossing, OCV and clock offset.
     - Placed and routed timing of the tile at the locked period, and flat
       timing across the hierarchy at both corners, listing the worst slack
       of the neighbour and seam links
   * - R4
     - At one position per tile the sample at t-3 passed two tiles
       combinationally (25% + 25% + 60% = 110% of the period), and the power
       at t-2 had no path at all.
     - medium
     - One registered hop per cycle at either size. The filter lag becomes
       four and the smoothing lag three, 23 of the 24 cycles.
     - One-position synthesis and bench, recorded in runs/ with the bench
       passing and the latency figure
   * - R5
     - The enable held every datapath register of the top, the input register
       and the buffer write included. With the buffer empty, a vector that
       arrived while en_q was low was never captured, so the buffer stayed
       empty and the block stalled for good. At the output, out_valid held
       through a stall made the next engine take one vector twice, about once
       in 62 cycles at 21.25 GS/s.
     - high
     - The input register, the buffer write and the write pointer run every
       cycle on in_valid, and en_q starts at the feeder register. The output
       register loads only valid results, and out_valid is high for one cycle
       per vector.
     - ``subcarrier_rate``, ``random_gaps`` and ``empty_edge`` runs, each
       checked vector by vector with no lost or repeated vector
   * - R6
     - A core reset alone during a register read. The configuration side's
       synchronizer had already seen the acknowledge, so it took the cleared
       read data, raised cfg_ack and dropped it while cfg_req was still high,
       and the core served the read a second time after the reset.
     - medium
     - The configuration side follows a synchronized core-ready flag and
       takes no acknowledge until it has seen the acknowledge low after the
       reset. An access in flight is served once the core is ready.
       The interface specification states each outcome.
     - ``reset_offsets`` run, a core reset at every cycle offset across a
       read and across a write, checking the handshake, one cfg_ack per
       request and the read data
   * - R7
     - All 16 scan chains were on clk, so the roughly 75 cfg_clk registers
       could join no chain and full scan was missed.
     - medium
     - 17 chains, with chain 16 holding the cfg_clk registers. scan_in and
       scan_out are 17 bits.
     - Scan shift simulation through all 17 chains on the final netlists
   * - R8
     - The 120 ps skew was not shared between the levels. A tile with 80 ps
       inside (about 84 ps was seen with 72 gated branches) and a top whose
       tile clock pins land 45 ps apart each pass their own check but give
       about 125 ps flat, and the neighbour budgets reserved nothing for the
       clock offset between tiles.
     - medium
     - 70 ps inside a tile and 50 ps at the top, with the mean arrivals of
       exchanging tiles within 30 ps, counted in the neighbour budgets.
     - Flat skew script on the routed hierarchy, reporting the skew inside
       each tile, the spread of the tile clock pins and the neighbour offsets
   * - R9
     - A core reset asserted while a PROFILE_WRITE drives the store. The
       asynchronously cleared synchronizer output reached the synchronous
       logic at an arbitrary time in the cycle, so the store's enables could
       change while address and data were still settling, and another stored
       profile could be overwritten.
     - high
     - Two plain flops follow each reset synchronizer, and only the last one
       resets the other registers of the domain, so its assertion is
       synchronous too.
     - ``reset_offsets`` run, which asserts the reset at 95 phases around a
       write to profile 127 and checks that 127 holds the staged profile and
       that 112 and the entries one bit away from 127 are unchanged, and the
       clock-domain crossing check of sign-off
   * - R10
     - A core reset alone while the acknowledge of a served read was still in
       the configuration side's synchronizer. The reset had cleared the
       read-data register, so the read returned zeros.
     - medium
     - The core's read-data register has no reset, and core_ready stays low
       for 64 clk cycles after the core reset ends, more than four cfg_clk
       periods.
     - ``reset_offsets`` run
   * - R11
     - After a core reset alone the active profile was undefined. The host
       could not tell whether the old taps or cleared ones were applied to
       the vectors that followed.
     - medium
     - A core reset clears profile_q and the pending register, so results are
       zero, and clears STATUS.profile_valid. The host selects a profile
       again.
     - ``core_reset`` run, checking profile_valid, the active profile and
       zero results before the new select, and the model's results after it
   * - R12
     - The strap for the forwarded sample crossing toward position 15 was on
       tile 6's east edge, which faces tile 5 and sees no seam. Tile 6's west
       neighbour is tile 7, whose forwarded sample is position 0 of the next
       vector, so position 13 took x[n][0] where x[n+1][0] is needed.
     - high
     - Tile 6 west is tied to code 4 (beyond the neighbour, toward position
       15), and tile 6 east to 0.
     - ``impulse`` run
   * - R13
     - Power-up in a four-state simulation. Every copy register starts
       unknown, so its comparison is unknown, the copy gate's enable is
       unknown and the kit's flop model keeps the copy unknown through the
       flush and after a nonzero profile is selected. Results stay unknown
       for the whole run, where the enable-gated copies cleared at the first
       flush edge.
     - medium
     - The flag register ``zero_profile_q`` is set while all ``profile`` pins
       are zero and opens every copy gate, so the copies load at every
       enabled edge from a core reset until the first select.
     - Four-state simulation of the RTL and of the routed netlists, which
       selects a nonzero profile and fails on an unknown ``out_data`` bit
       after the first delivered vector
   * - R14
     - The broadcast path from the ``profile`` pins through the 48-bit
       comparison and the AND with ``enable`` to a copy gate's enable, whose
       clock is early, came to about 379 ps (396 ps with 5% OCV) on a small
       netlist, against 407.4 ps inside the tile less 22 ps of uncertainty.
       It had been the widest port path of the tile.
     - medium
     - The share stays. The copy gates' enables and the flag are broadcast
       endpoints, timed as single-cycle paths and listed in the path list.
     - Sign-off's slack check of the tile, the flow's ``profile`` slack table
       and the broadcast rows of the path list
   * - R15
     - The comparisons add about 690 cells (85 um2) to each tile, which
       takes utilization over 66% at the fixed outline, and the plan did not
       say what gives way.
     - medium
     - The outline and the die-area goals stay. Synthesis gives 28,579 cells
       per tile against 27,967, and the placed utilization of 68.5% stays
       inside the floorplan check's range of 62% to 70%.
     - Floorplan check and sign-off's goals check
   * - R16
     - The copy gates save about 0.7 to 1.0 mW per tile, against the 2.5 mW
       cut of the tile's power goal, and the plan stated no saving.
     - medium
     - The power record states each lever's saving as sign-off measured it.
     - Power record of release 1.1
   * - R17
     - A copy gate or an SRAM gate that is forced open gives the same results,
       so faults and mutants that force it open cannot be found at the ports.
     - low
     - The plan states that these enables are power-only. Mutants of this
       kind that sign-off's draw contains are listed with their reason.
     - Sign-off's mutants check
   * - R18
     - The plan gave no counts at one position per tile and did not name the
       SRAM gates' enables.
     - low
     - The plan gives 2, 1, 9 and 3 copy groups at one position and names the
       enables ``wen_in``, ``ren_in`` and ``ce_in``.
     - None needed
   * - R19
     - A group that holds one field in two registers but compares only one
       can keep a stale value in the other through a core reset, so results
       are not zero under the zero profile.
     - low
     - Each comparison covers every register bit of its group.
     - Equivalence proof of the tile and the ``core_reset`` run
   * - S1
     - The first function chosen for the change, a sticky underrun flag set
       when the feeder has read a vector and then finds the buffer empty with
       hold clear, is set by ordinary traffic. The block runs at 21.6 GS/s
       against 21.25 GS/s of input, so the buffer runs dry about once in 62
       cycles and the enable is high in 76% of the workload's cycles. The flag
       would set again within about 62 cycles of every clear, and the
       subcarrier-rate runs, which read ``STATUS`` and expect bit 2 clear,
       would fail.
     - high
     - The change is a sticky level_high flag, set at an edge at which the
       buffer level is 96 or more of 128, with the overflow flag's rules for
       its clear and for a set and a clear at one edge. Running dry sets
       nothing.
     - The ``overflow`` run's flag sequence, in which a hold that peaks at
       95 leaves the flag clear and one that reaches 96 sets it, only a write
       of ``STATUS_CLEAR[2]`` clears it, a clear served at the last edge at 96
       leaves it set, and a core reset clears it. The subcarrier-rate and gap
       runs read it clear, and every run reads ID revision 2. The bench failed
       on release 1.2's RTL in all 12 runs and passes on the patched RTL and,
       in the gate-level runs, on the changed top's netlists (record 18)
   * - S2
     - Spare scan flops as first planned stopped the flow and broke the scan
       checks. A dont_touch flop stops the tree builder, both scan stitchers
       chained every ``SDFH`` instance, so a spare with its clock and scan
       enable tied would join a chain and break it in shift, and skipped by
       the stitchers it would count as a scan flop off its chain and off
       ``scan_en``.
     - high
     - Spare flops are FIRM but not dont_touch, and a check after routing
       shows every spare present, unmoved and unresized. The stitchers skip
       ``spare_*``. The floorplan check and the chain trace count spare flops
       apart and show each one inert. A spare that a change uses is checked
       as a chained register.
     - Scan shift through every chain of both routed levels, the post-route
       spare check, and the floorplan and chain checks, each seen to fail on
       a moved or resized spare and on a spare flop that is chained or not
       tied (record 16)
   * - S3
     - The base of a metal-only change could not be rebuilt and matched. The
       GDS carries write time stamps, so two builds of one layout differ in
       their bytes, and a change made in the RTL would re-synthesize the base
       from the new RTL, so its digests would never match.
     - high
     - From release 1.2 on, the RTL, the testbench, the constraints and the
       scripts that build both levels stay as release 1.2 has them. A change
       puts its RTL and testbench edits in a patch that make applies to a
       copy. The routed DEFs are matched by SHA-256 digests and the GDS by an
       XOR of the layouts.
     - Clean-clone run of release 1.2, which rebuilds both levels, matches
       the recorded DEF digests and shows no GDS XOR difference (record 17)
   * - D1
     - A define alone could not keep the two-position digests. The
       derivative's outline and the 12 ps margins would have gone into the
       two-position tile's flow configuration, which make hashes into that
       tile's floorplan stamp, and the top's macro script stops with "feeds
       several tiles" once one macro feeds tiles c and 7-c. Either change
       would rebuild the released tile or top with other settings, so its
       routed DEF would miss runs/base.sha256, the base check would stop the
       metal-only change's stage and its frozen check would never run.
     - medium
     - The derivative has flow configurations of its own (flow/dbp_tile_1p/,
       flow/dbp_top_1p/). A shared script gains a setting only through a
       variable whose default keeps release 1.2's behaviour, and any change
       to a shared script or configuration is followed, before it lands, by
       a rebuild of both two-position levels that matches the DEF digests.
     - Rebuild of both two-position levels after the derivative's flow
       landed, matching runs/base.sha256, with release 1.3's stage and
       frozen check passing (record 25), and the derivative's layouts from
       their own configurations (record 24)
   * - D2
     - Comparing every tile pin of the slow view with flat timing within its
       tolerance can never pass. Release 1.4's hand-off check gave
       tile-to-top setup differences from -34.0 to +3.9 ps, widest at
       g_tile[4] scan_out[0], because the two timings count the top's port
       delays from different reference registers.
     - medium
     - Each neighbour-link pin is compared within its tolerance
       (``compare_views --link-pins``, ``HANDOFF_LINK_PINS=1``). Pins whose
       paths end at the top's ports keep the group-worst comparison.
     - The per-pin comparison seen to fail on a view table in which one link
       pin was made 10.3 ps faster than flat timing, and to pass on it
       without the option (record 24)
   * - D3
     - Folding release 1.3's change back into rtl/ and tb/ breaks the rule
       that the frozen design's RTL stays as it is, with the change as a
       patch applied to a copy. The change's copy step dry-runs the patch on
       sources that already hold it and stops, and a reverse patch for the
       base fails under the patch step's rule of no offset and no fuzz.
     - medium
     - No fold-back. The derivative's top is built from the same patched copy
       of the sources as release 1.3's top, with the derivative's define, and
       rtl/ and tb/ keep elaborating the two-position block.
     - The rebuild of record 25 (digests matched, release 1.3's frozen check
       passing), and every run of the derivative's bench reading ``ID``
       0x44425012 and the level_high flag at one position (record 24)
   * - D4
     - The plan's data-flow paragraph tied tile 6's east strap. Tile 6's west
       neighbour is tile 7, so the strap is on its west edge.
     - low
     - The plan ties tile 6 west, as the interface specification and the RTL
       do.
     - The ``impulse`` run at every position (R1), at both sizes
