=======================================
Tile placement and neighbour send ports
=======================================

The first tile layout (commit 5071029) placed at 66% utilization on a die of
74.034 x 97.740 um, with the M6 bands free for the top, and was taken through
routing and extraction by the flow.

.. code-block:: text

   wns max -23.3
   tns max -572.4
   west_power_out[..]   -10.48  (VIOLATED)
   east_sample_out[..]   -9.3   (VIOLATED)

Placed WNS met the plan's placement target of -37 ps, but 53 neighbour outputs
missed their 20% budget. One register drove pins on both edges: the east-lane
input register fed both ``west_sample_out`` slot 1 and ``east_sample_out`` slot
0, and the same held for the power registers and the forwarded samples. Such a
register sits between the two edges and its wire to the far edge eats the
budget.

Each edge was given its own send registers, loaded in the same enabled cycle
as the registers they copy (commit 4b15d2c). Results and latency did not
change, and the ring test stayed bit-exact at one and two positions per tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placed WNS / TNS (ps)
     - -23.3 / -572.4
     - -23.9 / -153.7
   * - Placed neighbour outputs, worst (ps)
     - -10.48, 53 failing
     - +4.73, none failing
   * - Routed SS setup, flow extraction (ps)
     - -1.20, TNS -2.05
     - -2.62, TNS -11.78
   * - Routed SS hold (ps)
     - +19.49
     - +20.30
   * - Routed FF setup / hold (ps)
     - +51.14 / +4.97
     - +54.15 / +5.35
   * - Synthesized cells / registers
     - 27,360 / 4,984
     - 27,967 / 5,244
   * - Routed cells / area
     - 30,274 / 4,721 um2 (69%)
     - 31,556 / 4,895 um2 (71%)

The routed setup misses that remain sit on the receive registers of the east
edge, pin to register. Their clocks arrive 27 ps late at FF, so hold repair
put about 120 ps of buffers (at SS) on the input path, and at SS the same
clocks arrive 34 ps early. This is a clock tree matter and is open.

Placed enable and profile paths: +188.7 ps and +242.4 ps. After routing at SS
+107.5 ps and +104.9 ps, at FF +218.0 ps and +244.8 ps setup, with hold
+39.4 ps and +2.3 ps. SLVT share was 15.9% after synthesis and 14.7% after
routing. The flow's static drop estimate was 0.68% against the tile's 1.0%.
The router reported no DRC violation. No whole sign-off has been run.
