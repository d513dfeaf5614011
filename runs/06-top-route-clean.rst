==============================
Top routed without DRC markers
==============================

The first top routing (record 04) left 2,799 router markers, almost all on the
west pin faces of the eight ``fakeregfile_128x64`` buffer slices. Sorting the
slice pins by how the router reached them showed the cause: 969 pins reached
by an M4 to M5 via carried 2,689 of the markers, while the 711 pins reached
along M4 from the channel and the 276 pins of the profile store were clean.
The via's M4 pad is 46 nm wide on a 24 nm pin, so it always overhangs the pin
toward the macro's own supply rails 24 nm away, and the patch that brings it
to minimum area often shorts the rail. The profile store stayed clean because
its own M4 obstruction covers its pins.

An M5 blockage over each slice's pin column, one track past it on every side,
leaves the router only the M4 track into each pin (commit 9cda72b). Short M6
stops past the tiles' M5 pins keep vias off the track that crosses their
inner ends.

The tile was then rebuilt by ``make ci`` with port buffers at its scan chain
ends, and the top on it gave 8 markers, one per tile:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_05324_ inst:g_tile\[0\].u_tile
       bbox = (40.1040, 144.3360) - (40.1280, 144.4200) on Layer M5
   fast  setup 265.0  hold -2.2

The new tile abstract has a gap in its M5 obstruction whose edge lies 24 nm
from the ``samples_in[28]`` pin. The router reads the merged obstruction as
one wide shape and asks for wide-metal spacing from it, so no wire could
enter that pin cleanly. The top's copy of the view closes such gaps beside
the pin row before global routing (commit 5b11d40). The tile's own metal
there is clean. The FF hold miss was on the input registers, which lost up
to 16 ps of hold from global route to extraction, and route repair now runs
one more hold round with a 20 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 04
     - Slice blockages, old tile
     - Rebuilt tile, before
     - Rebuilt tile, after
   * - Router markers
     - 2,799
     - 0
     - 8
     - 0
   * - SS setup / hold (ps)
     - +85.8 / +26.0 (estimate)
     - +91.9 / +23.9
     - +81.5 / +24.5
     - +73.8 / +30.1
   * - FF setup / hold (ps)
     - +249.1 / +7.4 (estimate)
     - +263.7 / +7.8
     - +265.0 / -2.2
     - +262.8 / +8.4

After routing, the enable path has +87.0 ps (tile 3) to +289.0 ps at SS and
at least +81.7 ps of hold at FF, and the broadcast +91.7 ps (tile 3) to
+190.6 ps at SS and at least +79.0 ps of hold at FF, with no exception on
either. The top's registers arrive within 49.0 ps of each other at SS, inside
the top's 50 ps share, and the port registers within -25.3 to +6.5 ps of the
mean. The tiles' registers arrive -27.9 to -1.0 ps from the top's mean, so
every pair of neighbours is within 30 ps. These are the flow's figures; the
sign-off run of the top is recorded separately.
