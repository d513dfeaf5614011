=====================================
First routing of the top on its tiles
=====================================

The top was taken through the clock tree and detailed routing on the abstract
of the rebuilt tile (commit 648902b). The tile routed with no router marker and
met setup and hold at both corners in the flow's own timing: SS setup +2.6 ps,
FF hold +5.6 ps, 71% utilization.

Three changes were needed to reach detailed routing at the top:

* The flow's design repair at global route buffered 30,622 nets against
  crosstalk, which no limit asks for, and congested global routing. It is
  replaced by setup and hold repair only.
* The buses were limited to M5 to M7, which left about 35,000 shorts at the
  spine centre, since M5 and M7 both run vertically. They now use M4 to M7.
* The links and the port columns overfilled the side margins, which grew from
  14.976 to 19.968 um, so the die is now 370.632 x 243.12 um (1.52:1).

The tile's link pins were lengthened to 0.24 um, because the abstract's
obstructions cut off ``west_seam[0]`` and the top's router found no access
point.

.. code-block:: text

   detailed route: 2799 violations
   fakeregfile_128x64 west pin faces: about 2700 markers
   global route: 126 edges into the router's reserve, all with free tracks

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold WNS / TNS
   * - top, placed (ideal clocks)
     - +47.9 / 0
     - +6.2
     - +256.2
     - -7.9 / -120.4
   * - top, clock tree
     - +33.4 / 0
     - +15.7
     - +211.7
     - +0.7 / 0
   * - top, detailed route (estimate)
     - +85.8 / 0
     - +26.0
     - +249.1
     - +7.4 / 0

The routed figures come from an extraction that allowed the connection faults
at the SRAM pins, so they are estimates. After routing the enable path had
+142 ps (tile 3) to +253 ps at SS and the broadcast +86 ps (tile 0) to
+171 ps; hold at FF was at least +130 ps and +69 ps. The top's registers
arrived within 34.2 ps of each other at SS, the port registers within -10.2
to +4.3 ps of the mean, and neighbouring tiles within 14.1 ps of each other.

Almost every marker sits on the west pin faces of the eight buffer slices. The
macro's M4 pins are 24 nm squares 24 nm from the west ends of its own M4
rails, and the M4 end-of-line keep-out puts any wire or via on such a pin into
the rail's keep-out. Pin access on M4 changed nothing, and moving the pin
column onto an M5 track gave 3,108 markers. This is open; the top has no GDS
from this run.
