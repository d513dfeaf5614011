=============================
Top placement and scan enable
=============================

The top was placed on the routed tile's abstract (outline 74.034 x 97.740 um)
in a die of 360.648 x 243.12 um (ratio 1.48), with the two tile rows facing
the spine, the buffer slices by column and the profile store at the spine
centre.

The first placement timed ``scan_en`` as an ordinary input at the functional
period, with 30% of the period outside the block:

.. code-block:: text

   scan_en free:     wns -117.8 ps   tns -739.7 ps
   scan_en held 0:   wns  -18.9 ps   tns  -22.3 ps
   failing endpoints: g_tile[*].u_tile/scan_en   -57 to -118 ps

All eight failing endpoints were the tiles' ``scan_en`` pins, up to 270 um
from the south pin. ``scan_en`` changes only in shift mode, at 10 ns, where
the shift mode times it. The functional mode now holds it at 0 by case
analysis, as the tile does. The flow still leaves it open so that hold repair
covers the chains and the ``scan_en`` tree, but it keeps setup from
``scan_en`` out of repair at the functional period. The remaining misses were
write data from the west input register to buffer slices 2 and 3, a wire of
up to 300 um, which repair then buffered.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS FF (ps)
   * - placement, scan_en free (first run)
     - -117.8
     - not read
     - not read
     - not read
   * - placement, scan_en held at 0
     - +83.1
     - +21.5
     - +255.1
     - -7.0 (before hold repair)
   * - clock tree and repair
     - +44.1
     - +25.6
     - +212.9
     - +5.4

After the clock tree the enable path (``en_q`` to each tile's ``enable``)
had +44.1 ps (tile 0) to +267.6 ps at SS, and the broadcast (``profile_q`` to
each tile's ``profile``) +63.4 ps (tile 4) to +187.0 ps. The worst are the
tiles at the ends of the rows, farthest from the spine centre. These figures
rest on the tile's abstract and on the SRAMs' typical-only models, so the
SRAM paths are estimates.

The top's registers arrive within 38.8 ps of each other at SS, and the port
registers lie within -12.8 to +15.4 ps of the mean arrival, inside the 30 ps
that the plan allows.
