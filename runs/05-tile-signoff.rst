===================
First tile sign-off
===================

The first whole sign-off of the tile ran on the layout of commit 648902b, with
every mode at every corner, and ended in SIGNOFF FAIL with 25 checks passed
and two failed.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 165 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   PASS  slack        30 of 30 items passed, 170 s
   PASS  rtl          6 of 6 items passed, 921 s
           note: not a full proof: 1620 of 16056 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1161 s
   PASS  gatesim      24 of 24 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 1380 s
           note: the deck ran on 36 of the die's 80 windows; --seed draws others
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dbp_tile: run once with --record, and commit it
   SIGNOFF FAIL dbp_tile (not signed off): 25 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - Setup slack, SS, func
     - +9.3 ps
     - >= 0
   * - Hold slack, FF, func
     - +3.5 ps
     - >= 0
   * - Setup slack, SS, shift
     - +6,087 ps
     - >= 0
   * - Clock skew at the flops / latency
     - 15.0 ps / 203.4 ps
     - 70 ps inside the tile
   * - Port registers from the mean arrival
     - 9.2 ps
     - 30 ps
   * - Static IR drop from the M6 pins
     - 0.157% (1.1 mV)
     - 1.0%
   * - Power on the workload, TT
     - 24.5 mW
     - none
   * - Utilization / cell area
     - 71.2% / 4,863 um2
     - 66% planned
   * - Router violations / DRC markers judged
     - 0 / 0
     - none
   * - Coverage, lines and branches
     - 100% / 100%
     - 90%

The scan chains end on the last flop of each chain, whose output was joined
straight to the ``scan_out`` port, because the port buffers are placed while
a tie still drives these outputs. The stitch script now places a port buffer
at each chain end in the tile and on the top's ``cfg_clk`` chain. The record
check needs ``runs/signoff.csv``, which a run with ``--record`` writes.

The utilization of 71.2% counts the cells, taps and repair buffers of the
routed tile over its core; the floorplan placed 66% of the synthesized cells.

Second run
==========

The tile was rebuilt with the port buffers at the chain ends (commit 9cda72b)
and signed off again, with ``--record``. Electrical now passes, and slack is
the one failing check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 391 s
   FAIL  slack        29 of 30 items passed, 392 s
           fail setup/func/SS: -0.003861 ns (at least 0), west_sample_in[45] to u_west_edge.g_sample[1].taps[13]$_DFF_P_/D; 20 of 10534 endpoints miss, by 0.02898 ns in all
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dbp_tile (not signed off): 25 passed; failed: slack

The 20 failing endpoints are neighbour input pins into the west edge's
receive registers. The input delay counts from the mean clock arrival, taken
at a register of the east edge (222 ps), while these receive registers are
clocked 41 ps earlier (181 ps), and hold repair left two buffers (67 ps at
SS) on each of these short pin-to-register paths:

.. code-block:: text

     0.5185    0.7406 ^ input external delay
     0.0331    0.7737 ^ west_sample_in[45] (in)
     0.0333    0.8070 ^ input351/Y (BUFx2_ASAP7_75t_L)
     0.0343    0.8413 ^ hold3049/Y (BUFx4_ASAP7_75t_R)
     0.0334    0.8747 ^ hold3388/Y (BUFx4_ASAP7_75t_R)
     0.0014    0.9217 ^ u_west_edge.g_sample[1].taps[13]$_DFF_P_/CLK
    -0.0039             slack (VIOLATED)

The first run met setup by +9.3 ps on the same RTL, so the miss follows how
the rebuilt tile's clock tree set the edge registers' arrival. It stands in
signoff/pending. Balancing the receive registers' clock branch to the mean
arrival, or a setup repair on the routed database as a scripted ECO, is the
next step.
