=====================
Power of release 1.1
=====================

The locked limits of release 1.1 bound ``power_mw`` at 22.3 mW for the tile
and 274.1 mW for the top, 10% below release 1.0, on sign-off's power check in
``func`` at TT over the whole ``test=workload,seed=1`` run. This record reads
where release 1.0's power goes, weighs each lever on a routed trial with
sign-off's own power check (``signoff run ... --only power`` with an output
folder of its own), and gives the figures of the layouts that release 1.1 keeps.
The SRAMs' views are typical only, so every top figure that includes them is an
estimate.

The breakdowns come from sign-off's ``power/instances.tsv`` through
``scripts/power_breakdown``, which sorts instances by kind of cell, size,
threshold, unit and register group.

Where release 1.0's power goes
==============================

Tile, 24.80 mW on the layout of 8d4d824:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Power
     - Share
   * - flip-flops
     - 5,244
     - 11.98 mW
     - 48.3%
   * - logic (gates and inverters)
     - 22,614
     - 7.52 mW
     - 30.3%
   * - clock buffers
     - 218
     - 2.86 mW
     - 11.5%
   * - port buffers
     - 732
     - 0.74 mW
     - 3.0%
   * - hold buffers
     - 2,043
     - 0.68 mW
     - 2.7%
   * - clock gates
     - 46
     - 0.62 mW
     - 2.5%
   * - repair buffers
     - 740
     - 0.40 mW
     - 1.6%

Leakage is 0.09 mW. Every flip-flop sits behind an enable gate, and ``en_q``
is high in 75.9% of the workload's cycles, so each clock pin toggles at 0.76 of
the clock rate. A flip-flop whose value never changes still draws about
1.2 uW there, which is the price of its clock pin alone. The units with the
most register power are the filter lanes (1,600 flip-flops, 3.97 mW), the
rotations (2.49 mW), the sample hold (448, 0.94 mW), the two edges' sample taps
(704, 1.47 mW) and the input sample delay (256, 0.58 mW).

- Registers that load a value that does not change: the profile copies. The
  filter taps of the four lanes (192 flip-flops, 0.29 mW), the profile delay
  (224, 0.27 mW), the smoothing taps (36, 0.06 mW) and the weight delay (30,
  0.04 mW) toggled 0.000 times a cycle in the workload, since the profile
  changes only on a select. Together 482 flip-flops and 0.66 mW.
- Upsized flip-flops: 382 SDFHx4 at 4.2 uW each (1.61 mW), most of them the
  send registers of the neighbour outputs, and 352 SDFHx2.
- Flip-flops by threshold: 3,018 RVT at 2.0 uW, 1,408 LVT at 2.4 uW and 818
  SLVT at 3.1 uW.
- The clock tree: 218 buffers, 114 of them BUFx12f (1.80 mW), five levels,
  221.7 to 231.4 ps of insertion, 9.7 ps of skew against the share of 70 ps and
  37.5 ps of slew at the registers.
- Hold buffers: 981 of the 2,043 end at a scan input, 873 at a D pin and 189
  in logic. In ``func`` the scan inputs follow the flip-flops before them, so
  the buffers on the scan hops switch with the data.

Top, 302.36 mW: the eight tiles at 24.80 mW each (198.4 mW), the SRAMs' Liberty
power (66.9 mW, of it 59.3 mW in the eight buffer macros and 7.5 mW in the two
profile macros), the SRAMs' fixed 2 mW each (20 mW) and the top's own cells
(17.1 mW, of it 7.0 mW in 4,992 repair buffers on the spine, 4.1 mW in 1,970
flip-flops, 2.2 mW in the clock tree and 1.2 mW in 2,703 hold buffers). The
SRAMs' views charge 1.345 pJ on every edge of each clock pin whatever the
enables are, so each buffer macro drew 7.42 mW and each profile macro 3.76 mW,
although the workload reads and writes the buffer in 74.9% of the cycles and
accesses the profile store in 0.05%.

Levers
======

A session set up as sign-off's check (TT views, sign-off's parasitics and its
activity file) gave upper bounds on the release 1.0 tile, each with timing left
aside: every flip-flop at RVT saves 0.69 mW, every flip-flop at the smallest
size 0.35 mW more, all logic at RVT 0.75 mW, and every clock buffer at BUFx6f
0.51 mW. The flow's timer could not rank these, since at the slow corner it
counts a gated clock pin at the full rate.

Each lever below was laid out and routed, and its power is sign-off's. Trials
build on the one above them where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Tile trial
     - Power
     - Change
     - Timing and verdict
   * - release 1.0 (8d4d824)
     - 24.80 mW
     -
     - sign-off setup +1.3 ps, hold +7.5 ps
   * - clock tree at a slew aim of 60 ps with BUFx4 to BUFx8, release RTL
     - 24.17 mW
     - -0.63
     - the ECO ends at -9.1 ps setup; not kept
   * - copy gates and the zero-profile flag (18540ce)
     - 23.83 mW
     - -0.97
     - flow setup +7.1 ps, hold +8.2 ps; kept
   * - the copy gates with the same clock tree change
     - 23.27 mW
     - -0.56
     - the ECO ends at -7.5 ps on the west send registers' output paths; not
       kept
   * - the same with the tree's skew bound at 20 ps, and threshold recovery
     - 23.73 mW
     - +0.33 against the recovery row below
     - sign-off setup -6.3 ps; not kept
   * - the copy gates with BUFx6f at every leaf
     - 24.03 mW
     - +0.20
     - not kept
   * - the copy gates with the router's own power recovery on global routes
     - no change
     -
     - the recovery was taken back for want of slack; not kept
   * - the copy gates with threshold recovery after the ECO
     - 23.40 mW
     - -0.43
     - sign-off setup +7.3 ps, hold +6.4 ps; kept
   * - the same with the kit's hold cells in the hold repair
     - 22.97 mW
     - -0.42
     - sign-off setup +4.8 ps, hold +2.5 ps; kept

The copy gates took 0.81 mW off the flip-flops and 0.13 mW off the clock
buffers. Threshold recovery (``flow/common/threshold_recovery.tcl``) moves
cells whose paths keep setup slack to spare to the next slower threshold, in
batches that are taken back where worst setup or hold falls under 6 ps. It
moved 9,349 cells in its first pass and 684 in its second (LVT to RVT after
SLVT to LVT), and left the flip-flops and logic on the worst paths as they were. The hold cells (HB1xp67)
replaced most of the buffer chains on the scan hops: hold buffers fell from
2,171 to 1,899 and from 0.72 to 0.45 mW.

The smaller clock buffers of the second and fourth rows save about 0.6 mW, but
they lengthen the tree's insertion by about 20 ps and the slew at the
registers to 57 to 60 ps. The send registers of the neighbour outputs, which
have 148 ps from their clock pin to the tile pin, then miss by 6 to 9 ps,
and the ECO cannot close them.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Top trial
     - Power
     - Change
     - Timing and verdict
   * - release 1.0
     - 302.36 mW
     -
     - sign-off setup +91.0 ps, hold +13.6 ps
   * - SRAM clock gates, release 1.0 tiles (5ccd992)
     - 279.71 mW
     - -22.65
     - sign-off setup +16.7 ps, hold +12.9 ps; kept

The SRAM gates took the buffer macros from 59.34 to 44.74 mW and the profile
macros from 7.52 to 0.26 mW (estimates on the typical views). The 18 gates draw
0.24 mW against 0.34 mW for the ten buffers that they replace. The top's hold
buffers rose from 2,703 to 3,472, mostly on the input registers' D pins.
