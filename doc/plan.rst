==========================
Whelk-DBP step engine plan
==========================

Design
======

Whelk-DBP is one step engine of the digital backpropagation chain in a 400G
coherent receiver. Each carrier is split into four subcarriers of about 17 GBd
at 1.25 samples per symbol, and each subcarrier passes a chain of six engines.
One engine applies one fiber step to a stream of vectors. It runs a short
complex dispersion filter, then a first-order nonlinear phase rotation driven
by the smoothed power of both polarizations, with a requantization to 8 bits
after each half-step. The method is the one of "ASIC Implementation of Digital
Backpropagation with Deep-Learned Chromatic Dispersion Filters" (sections
"Time-Domain Implementation and Truncation" and "Hardware Model and Circuit
Implementation").

The block is built on ASAP7 for 1.35 GHz (period 0.7407 ns) at the SS corner
(0.63 V, 100 C). It is hardened in two levels. ``dbp_tile`` is a logic-only
partition placed eight times, and ``dbp_top`` holds the eight tiles, ten SRAM
macros and the top's own logic. The first estimate was 36,000 cells per tile
and 22,000 cells of the top's own, about 310,000 placed cells in all. At the
first synthesis, with two positions per tile, the tile came to about 28,000
cells and the top's own logic to about 5,600, with 229,000 synthesized and
268,000 placed cells over the block. Nothing in the function is missing, so
the planned size is corrected to these figures.

The number of sample positions per tile is the package constant
``POSITIONS_PER_TILE``. It is planned as 2 and accepted as 1. Every width in
this document is given at 2, and the sections below state what changes at 1.
The block built at 1 is a derivative with levels of its own, described in the
One-position derivative section.

Data flow
=========

A vector holds 16 sample positions on each of the polarizations X and Y. A
sample is an 8-bit signed I and an 8-bit signed Q, so a vector is 512 bits.
Vectors arrive on ``in_data`` with ``in_valid``, pass the west-edge input
register and are written into the elastic buffer. The buffer is eight two-port
128x64 macros (``fakeregfile_128x64``) side by side, 128 vectors deep. Macro r
holds positions 2r and 2r+1 of both polarizations, which are the samples of
tile r, so each buffer slice feeds one tile. The input register, the buffer
write and the write pointer run every cycle on ``in_valid``.

The feeder reads one vector whenever the buffer holds one. The enable register
``en_q`` at the spine center is high in the cycle after a read. With ``en_q``
high the feeder register, every datapath register of all eight tiles (through
the tile clock gates), the valid pipeline and the load of ``profile_q``
advance. When the buffer is empty, ``en_q`` is low and all of them hold, so a
stall delays results and never changes them. A vector's valid bit travels with
it, and the output register loads only valid results, so ``out_valid`` is high
for exactly one cycle for each delivered vector.

Each tile takes positions 2t and 2t+1 on both polarizations in four lanes
(two positions by two polarizations). Each lane runs the dispersion filter.
Each position then forms the power of both polarizations, smooths it across
positions, scales it by the weight and rotates the sample. The tile result
registers feed the output register at the east edge.

The block delivers one vector per enabled cycle. At 1.35 GHz this is 16
samples per polarization per cycle, or 21.6 GS/s against the subcarrier's
21.25 GS/s. At the subcarrier's rate the buffer therefore runs dry about once
in 62 cycles.

Arithmetic
==========

The samples of consecutive vectors form one stream per polarization. Sample n
of the stream is position p of vector v, with n = 16v + p. The filter and the
smoothing run across the stream, so results near position 0 and position 15
use samples and powers of the neighbouring vectors. The positions form a ring
whose one seam lies between position 15 of a vector and position 0 of the
next.

Requantization rounds to nearest with ties toward plus infinity and then
saturates to the signed 8-bit range:

* rq(a, s) = floor((a + 2^(s-1)) / 2^s)
* sat8(a) = min(127, max(-128, a))

Filter taps are in units of 2^-5 and the phase in units of 2^-28 rad, so the
two requantizations shift by 5 and by 28 bits. All other arithmetic is exact.
Complex products take re = hr xr - hi xi and im = hr xi + hi xr.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Step
     - Operation at sample n, per polarization unless noted
     - Width
   * - Filter
     - s = sum over k = -3..3 of h_|k| x[n+k], folded as h_0 x[n] plus
       h_k (x[n-k] + x[n+k]) for k = 1..3
     - pre-add 9 bits, sum 17 bits signed, per component
   * - First requantization
     - y[n] = sat8(rq(s, 5)) per component
     - 8 bits signed
   * - Power
     - P[n] = sum of the squares of the four components of y[n] on X and Y
     - 17 bits unsigned
   * - Smoothing
     - S[n] = g_0 P[n] + g_1 (P[n-1] + P[n+1]) + g_2 (P[n-2] + P[n+2])
     - pre-add 18 bits, sum 25 bits unsigned
   * - Phase
     - phi[n] = S[n] w, shared by both polarizations
     - 35 bits signed
   * - Rotation
     - r = y_re 2^28 - phi y_im and i = y_im 2^28 + phi y_re
     - 42 bits signed, per component
   * - Second requantization
     - sat8(rq(r, 28)) and sat8(rq(i, 28))
     - 8 bits signed

Each vector v is computed under one profile p(v), whose filter taps, smoothing
taps and weight are used for every position of v. A power of a neighbouring
vector that enters S[n] is that vector's own P, computed with its own filter
taps. After a core reset the history is zero, so x[n] = 0 for every sample
before the first vector accepted after the reset. The result of vector v needs
the samples of vector v+1, so a vector leaves the block only after later
vectors have been read.

Profiles
========

A profile holds four complex filter taps (6 bits signed per part), three
smoothing taps (6 bits unsigned) and the weight (10 bits signed), 76 bits in
all. Tap h_0 is the center tap and h_k, for k = 1..3, the pair at offsets -k
and +k. Tap g_0 is the center smoothing tap.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - h_k, real part (k = 0..3)
     - [12k+5:12k]
   * - h_k, imaginary part
     - [12k+11:12k+6]
   * - g_m (m = 0..2)
     - [48+6m+5:48+6m]
   * - w
     - [75:66]

The profile store is two single-port 128x64 macros (``fakeram7_128x64``) read
as one 128-bit word, 128 profiles. Macro 0 holds bits [63:0] and macro 1 bits
[127:64]. The profile is in bits [75:0], and bits [127:76] are written as zero.

Selecting a profile reads the store into a pending register, and the next
enabled cycle loads the active register ``profile_q``, which is broadcast to
all tiles. Each lane copies it into its multipliers' operand registers every
enabled cycle. Delayed copies inside the tile carry the smoothing taps and the
weight along with the vector. The first vector under the new profile is the
first vector whose filter stage runs in the first enabled cycle after
``profile_q`` loads, and every later vector is under the new profile too, so a
change lands on one vector boundary in every stage.

The zero vectors that the flush leaves ahead of the first vector after a reset
take part in this rule like any other vector. Their powers next to the seam
see the first vector's samples through the filter, so their taps matter. When
the host selects a profile before it sends the first vector, that profile
reaches those zero vectors too, and the first vector's results are those of a
stream whose history is zero under the same profile.

Positions and tiles
===================

The tiles stand in two rows of four. The chain runs west to east along the
upper row (tiles 0 to 3) and east to west along the lower row (tiles 4 to 7),
which is mirrored. In the upper row a tile's west lane takes the lower of its
two positions. In the lower row the chain runs the other way, so the top wires
the west lane to the higher position.

.. list-table::
   :header-rows: 1

   * - Tile
     - Row, orientation
     - West lane
     - East lane
     - West neighbour
     - East neighbour
   * - 0
     - upper, R0
     - 0
     - 1
     - tile 7, across the spine (seam)
     - tile 1
   * - 1, 2
     - upper, R0
     - 2t
     - 2t+1
     - tile t-1
     - tile t+1
   * - 3
     - upper, R0
     - 6
     - 7
     - tile 2
     - tile 4, across the spine
   * - 4
     - lower, MX
     - 9
     - 8
     - tile 5
     - tile 3, across the spine
   * - 5, 6
     - lower, MX
     - 2t+1
     - 2t
     - tile t+1
     - tile t-1
   * - 7
     - lower, MX
     - 15
     - 14
     - tile 0, across the spine (seam)
     - tile 6

The links are 0E-1W, 1E-2W, 2E-3W, 3E-4E, 4W-5E, 5W-6E, 6W-7E and 7W-0W. On the
two links that cross the spine an east edge meets an east edge and a west edge
meets a west edge, because the lower row is mirrored.

At one position per tile, tile t takes position t, and the vector narrows to
eight positions (256 bits). The tile order, the links and the orientation stay
as above.

Neighbour exchange
==================

The filter needs the three nearest samples on each side of a position and the
smoothing the two nearest powers. A tile trades them with its west and east
neighbours only, over registered links. Every value is launched from a
register and captured into a receive register at the pin, one hop per cycle.
On each edge a tile sends its own two samples and forwards the nearest sample
that it received on the opposite edge, so a sample three positions away
arrives after two hops. It also sends its two powers. Both filters are
symmetric, so a result does not depend on which edge faces the lower
positions, and one tile design serves both rows. The sample buses are 96 bits
(three positions) and the power buses 34 bits (two 17-bit powers) on each edge
and in each direction.

A tile filters the vector three behind its input register and smooths the
power of the vector two behind its power register. Each received value passes
a short delay line after its receive register. A value that crosses the seam
toward position 0 belongs to the previous vector and waits one register
longer. A value that crosses toward position 15 belongs to the next vector and
waits one register less.

.. list-table:: Extra registers after the receive register, two positions per tile
   :header-rows: 1

   * - Received value
     - Hops
     - Ordinary
     - Crossing toward position 0
     - Crossing toward position 15
   * - neighbour's two samples
     - 1
     - 2
     - 3
     - 1
   * - forwarded sample
     - 2
     - 1
     - 2
     - 0
   * - neighbour's two powers
     - 1
     - 1
     - 2
     - 0

At one position per tile a sample three positions away takes three hops and
the second power two, so the filter lag becomes four and the smoothing lag
three. The buses keep their widths. A tile then sends its own sample and the
two nearest samples received on the opposite edge, and its own power and the
nearest power received on the opposite edge.

.. list-table:: Extra registers after the receive register, one position per tile
   :header-rows: 1

   * - Received value
     - Hops
     - Ordinary
     - Crossing toward position 0
     - Crossing toward position 15
   * - neighbour's sample
     - 1
     - 3
     - 4
     - 2
   * - sample forwarded once
     - 2
     - 2
     - 3
     - 1
   * - sample forwarded twice
     - 3
     - 1
     - 2
     - 0
   * - neighbour's power
     - 1
     - 2
     - 3
     - 1
   * - forwarded power
     - 2
     - 1
     - 2
     - 0

A static 3-bit strap on each edge (``west_seam``, ``east_seam``) tells the
tile where the seam lies relative to that edge and in which direction. A value
crosses the seam when the seam lies between the receiving tile and the tile
that launched it.

.. list-table::
   :header-rows: 1

   * - Code
     - Seam position
     - Values that cross
   * - 0
     - none
     - none
   * - 1
     - at this edge, toward position 0
     - all received values
   * - 2
     - at this edge, toward position 15
     - all received values
   * - 3
     - beyond the neighbour, toward position 0
     - values launched beyond the neighbour
   * - 4
     - beyond the neighbour, toward position 15
     - values launched beyond the neighbour
   * - 5
     - two tiles away, toward position 0 (one position per tile only)
     - the sample forwarded twice
   * - 6
     - two tiles away, toward position 15 (one position per tile only)
     - the sample forwarded twice

At two positions per tile the top ties tile 0 west to 1, tile 1 west to 3,
tile 7 west to 2 and tile 6 west to 4. Tile 6's west neighbour is tile 7,
which forwards position 0 of the next vector. At one position per tile the top
ties tile 0 west to 1, tile 1 west to 3, tile 2 west to 5, tile 7 west to 2,
tile 6 west to 4 and tile 5 west to 6. Every other edge is tied to 0.

Pipeline and latency
====================

A step takes at most 24 cycles with the enable high, counted from the buffer
read to the output port, because subcarrier timing recovery closes its loop
around the chain. The input side is fixed at two edges, so the port-to-port
latency with an empty buffer and vectors arriving back to back is at most 26
edges. The table is the first count, and the RTL may add stages within the
budget. ``TILE_LATENCY`` in the package counts the enabled cycles from the
tile input register to the tile result register (18 in the first count, at
most 21), and the top's valid pipeline follows it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - input register at the west edge
   * - 1
     - buffer write
   * - 2
     - buffer read, where the 24 cycles start
   * - 3
     - feeder register in the spine, across from each tile
   * - 4
     - tile input register
   * - 5 to 7
     - sample delay while the neighbours' samples arrive
   * - 8 to 11
     - filter pre-add, products, sum, requantization
   * - 12, 13
     - power of both polarizations
   * - 14, 15
     - power delay while the neighbours' powers arrive
   * - 16 to 18
     - smoothing pre-add, products, sum
   * - 19 to 22
     - phase, rotation products, sum, requantization into the tile result
       register
   * - 23
     - output register at the east edge, loaded at the edge after a valid
       result enters the tile result registers, whatever ``en_q`` is

The first count uses 21 of the 24 cycles. At one position per tile the longer
lags add one sample delay and one power delay, 23 of 24 cycles.

Flow control
============

A vector that arrives while the buffer already holds 128 vectors, counted
before that cycle's read, is dropped and sets the sticky overflow status bit.
The read and the write therefore never meet on one buffer entry. The register
bit ``CONTROL.hold`` stops the feeder reading, so ``en_q`` stays low and
vectors accumulate in the buffer. A stall or a hold changes when results leave
the block and never their values.

After a core reset the feeder pushes ``FLUSH_CYCLES`` zero vectors with their
valid bits low and ``en_q`` high, and buffer reads wait meanwhile.
``FLUSH_CYCLES`` is a package constant that covers every stage from the feeder
register to the tile result register, so afterwards every history register,
delay line and profile copy holds zeros. Vectors that arrive during the flush
are buffered. The flush ends before the core is ready for register
accesses, so no register shows it.

Resets
======

Each domain's reset (``rst_n`` for ``clk``, ``cfg_rst_n`` for ``cfg_clk``) is
asserted asynchronously into a two-flop synchronizer with an asynchronous
clear, followed by two plain flops. Only the last plain flop is used, as a
synchronous reset, by every other register of the domain, so every one of them
can be a scan flop and an asynchronous assertion can never corrupt a register
such as the store's write enable. The tile has no reset.

A core reset alone clears the buffer pointers, the pending register and ``profile_q``, so all taps are zero and results are zero
until the host selects a profile again. ``STATUS.profile_valid`` is cleared,
and the profile store keeps its contents. ``in_valid`` is ignored at the first
four rising ``clk`` edges after ``rst_n`` rises, and the fifth edge is the
first that accepts a vector. The core flag ``core_ready`` stays low for
``READY_DELAY`` = 64 ``clk`` cycles after the last ``clk`` edge in reset, the
fourth after ``rst_n`` rises, which is more than four ``cfg_clk`` periods.
Meanwhile the core serves no register access
and raises no acknowledge. The core's read-data register has no reset, so an
acknowledge still inside the synchronizer returns the data read before the
reset. The staging registers have no reset either, so a profile write
served again after the reset writes the staged profile. An access in flight is
served once the core is ready, with one ``cfg_ack``.

A configuration reset alone leaves the core running on its active profile.
``cfg_ack`` falls, and the configuration side accepts no request until it has
seen the core's acknowledge low. ``cfg_req`` is first accepted at the fifth
rising ``cfg_clk`` edge after ``cfg_rst_n`` rises. The interface
specification gives the outcome of every access across each reset.

Floorplan
=========

The tile outline is fixed from the first placed tile at 74.034 by 97.740 um,
66% of its core taken by the synthesized cells. A placed tile is taken on to
the clock tree when its worst setup slack on placement estimates is -37 ps (5%
of the period) or better, which repair after the tree is expected to recover.
The die-area goals of the sign-off limits are the outlines that 66% utilization
of the tile's placed cells gives, 7,370 um2 per tile and 91,400 um2 for the
die. The tiles stand in two rows of four on either side of a horizontal spine
42.24 um tall. The upper row is placed R0 and the lower row MX, so both rows
face the spine with the tile's south edge. The die is 370.632 by 243.12 um
(1.52:1). Its width is four tiles, three channels of 11.52 um and two margins
of 19.968 um for the input and output registers and the links that cross the
spine. Its height is two tiles, the spine, 4.32 um below the lower row and 1.08
um above the upper row. The tiles stand on the placement grid, so the placed
channels are 11.50 to 11.55 um wide, the spine is 42.264 um tall, and the rows
lie 4.332 um above the die's south edge and 1.044 um below its north edge.

.. code-block:: text

              north
        +--------------------------------------------------------+
        |  [ tile 0 ]    [ tile 1 ]    [ tile 2 ]    [ tile 3 ]  |
   in   |  buf 0, 7      buf 1, 6   center  buf 2, 5   buf 3, 4  |   out
  (west)|  [ tile 7 ]    [ tile 6 ]    [ tile 5 ]    [ tile 4 ]  | (east)
        +--------------------------------------------------------+
              south: clk, rst_n, cfg_*, scan_* at the center

Column c of the spine holds buffer slices c and 7-c, each feeding the tile
above or below it. The buffer macros (8.36 by 33.6 um in the kit's abstract)
fit the spine's height with their pins on the west edge, so each keeps a pin
channel on that side. The profile store (two macros of 16.72 by 21.6 um), the
active register, the enable register, the buffer pointers and the register
port sit at the spine center. Input registers line the west margin and output
registers the east margin. The seam link between tiles 7 and 0 and the link
between tiles 3 and 4 cross the spine vertically in the margins.

Neighbour pins are on the tile's west and east edges, aligned across the
channels and gathered toward the spine end of each edge. All other tile pins
are on the tile's south edge, which faces the spine in both rows. These are
M5 pins that reach 0.24 um into the tile, like the M4 neighbour pins, so that
a via of the top on a pin stands clear of the tile's own cut below it. The
tile's abstract carries its V4 cuts within 0.5 um of the outline for the same
reason. The top's pins are placed by the data flow, and the interface
specification gives their function. From release 1.2 on, every signal pin of
the top keeps the shape that release 1.1's pin placer gave it, so that a new
layout moves no pin.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Width
     - Clock
     - Edge
   * - ``in_valid``, ``in_data``
     - 1, 512
     - ``clk``
     - west
   * - ``out_valid``, ``out_data``
     - 1, 512
     - ``clk``
     - east
   * - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - 1 each
     -
     - south, at the center
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 8, 32
     - ``cfg_clk``
     - south, at the center
   * - ``cfg_ack``, ``cfg_rdata``
     - 1, 32
     - ``cfg_clk``
     - south, at the center
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 17, 17
     - ``clk``, and ``cfg_clk`` for chain 16
     - south, at the center

Tiles route on M1 to M6 and leave one third of the M6 tracks free, in bands,
for the top's buses over them. The bands are nine horizontal strips of
3.62 um, the first from 3.62 um above the tile's south edge, repeating every
10.86 um. The top routes up to M7 and uses M8 and M9 for
power. With a third of M6 taken, the neighbour exchange, the broadcast and the
1,024 bits of sample traffic compete for M5.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Uncertainty, hold and setup
   * - ``clk``
     - ``func``
     - 0.7407 ns
     - 10 ps, 22 ps
   * - ``clk``
     - ``shift``
     - 10 ns
     - 10 ps, 300 ps
   * - ``cfg_clk``
     - ``func``, ``shift``
     - 10 ns
     - 10 ps, 300 ps

``clk`` and ``cfg_clk`` are asynchronous to each other. In ``shift``, both
clocks run at 100 MHz and ``scan_en`` is left free, so that its paths to the
scan enable of every scan flop and the test enable of every clock gate are
timed at the shift period with the rest. ``func`` holds ``scan_en`` at 0.
Setup is met at SS, and hold at SS and FF, in both modes.

The core tree is rooted at the spine center and balanced as one tree across
the hierarchy. Each tile's clock pin is a sink whose insertion delay is the
tile's own, and the top's registers and SRAMs are balanced to the same
arrival. Skew at flops across the hierarchy is at most 120 ps, shared as 70 ps
inside a tile and 50 ps at the top (the spread of the tile clock pins after
insertion, together with the top's own registers). Tiles that exchange data
have mean clock arrivals within 30 ps of each other, and the top's port
registers lie within 30 ps of the mean arrival. After the tree is built, a
tile whose registers lead the mean arrival of the top's registers by more than
12 ps gets delay buffers in front of its clock pin, one at a time.

Clock gates are the kit's ICG behind the wrapper ``dbp_clock_gate``, with the
test enable on ``scan_en``. A tile has one gate on ``enable`` for each stage
and lane (44) and one copy gate for each group of profile copies (17, or 15 at
one position per tile), 61 in all. At the top, each SRAM clock pin has a gate of its own
in the SRAM wrapper (18). The
Power section gives the enables of the copy and SRAM gates. The gate of an
SRAM clock is placed at the SRAM's clock pin and fed from the net that feeds
the nearest leaf buffer of the register tree, so the SRAM is clocked at about
the depth of the feeder and input registers that it talks to. The flow sizes
these gates up, because the smallest ICG drives the 25 fF SRAM clock pin at the
slew limit.

Scan
====

Full scan uses 17 chains at the top. Chains 0 to 15 are on ``clk``, each
threading one of the two chains of a tile and a share of the top's own
registers, stitched by location after the floorplan. Tile t's chains take
``scan_in[2t+1:2t]`` and drive ``scan_out[2t+1:2t]``. Chain 16 holds the
``cfg_clk`` registers. No chain ends on a synchronizer's first stage.

Spare cells
===========

Both levels carry spare cells, so that a fix found after tape-out can be made
in metal alone. Spares are grouped in clusters of 17 cells of the kit, each at
the smallest drive and the threshold that the flow uses most (RVT).

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Count
     - Inputs tied to
   * - ``SDFHx1`` scan flop
     - 2
     - TIELO (``CLK``, ``SE``, ``D``, ``SI``)
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - TIEHI
   * - ``INVx1``, ``BUFx2``
     - 2 each
     - TIEHI
   * - ``AO22x1`` (a two-input mux with an inverter)
     - 2
     - TIEHI
   * - ``XOR2x1``
     - 1
     - TIEHI
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     -

A cluster takes two neighbouring rows, 4.54 um wide, with one free site
between cells. Its outputs are open. The instances are named
``spare_<place>_<kind>_<n>``, the ties ``spare_<place>_tielo`` and
``spare_<place>_tiehi``, and their nets ``spare_<place>_low`` and
``spare_<place>_high``.

The tile has a cluster near the centre of each field of a 4 by 5 grid over
its core, 18.0 by 19.1 um, so that every register lies within about 15 um of a
cluster. The registers of the neighbour links and their port buffers stand
beside the west and east pins and have the tile's tightest port paths, so
clusters keep 12 um from those edges up to 12 um above the highest neighbour
pin, and the four clusters there move inward by about 5 um. The 20 clusters
hold 340 cells and 40.2 um2, 0.8% of the tile's cell area. The top has 19
clusters beside its own logic, 323 cells and 38.2 um2, about 2% of its own cell
area.

.. list-table::
   :header-rows: 1

   * - Top clusters
     - Count
     - Place
   * - ``spare_port_core0`` to ``2``
     - 3
     - west of the broadcast region, beside the register port's core side
   * - ``spare_flow0`` to ``2``
     - 3
     - east of the broadcast region, beside the flow control
   * - ``spare_feeder0`` to ``7``
     - 8
     - beside each tile's feeder strip, toward the middle of the spine
   * - ``spare_output0`` to ``2``
     - 3
     - west of the output register column
   * - ``spare_port_cfg0``, ``1``
     - 2
     - at the south pins under the middle channel, beside the register
       port's ``cfg_clk`` side

The clusters are inserted after the power grid and before any placement, at
the free spot nearest their planned point, outside every region and memory pin
channel. They are FIRM, so no placer, repair or tree step moves them. The
combinational spares, the ties and the tie nets are dont_touch, so repair
neither sizes nor removes them. The spare flops are not dont_touch, since the
tree builder stops at a dont_touch flop, and a check after routing shows that
every spare is present, in its place and at its size. The spare flops' clocks
are tied, so they are no sinks of the tree, and both scan stitchers pass over
``spare_*``. The floorplan check and the chain trace count spare flops apart
and hold each one inert (``CLK``, ``SE``, ``D`` and ``SI`` on a tie, ``QN``
open), while every other scan flop is on a chain with its scan enable from
``scan_en``.

A metal-only change takes a spare's inputs off the tie net, wires them and its
output to the logic it joins, and reroutes only the nets that change. A spare
flop that a change uses joins the ``clk`` tree at a leaf buffer, is stitched
into the nearest chain, and from then on is checked as a chained register. The
spares draw leakage alone, since none of their inputs switches.

From release 1.2 on, the RTL, the testbench, the constraints and the scripts
that build both levels stay as release 1.2 has them, so that make rebuilds the
base of later metal-only changes. A change keeps its RTL and testbench edits
as a patch that make applies to a copy. The SHA-256 digests of both routed DEFs
are recorded with the release, and a rebuild is matched against them. The GDS
carries write time stamps, so layouts are compared by an XOR, never by their
bytes.

Power
=====

The static IR-drop limit of 3% per rail is shared as 1.0% inside a tile, from
its M6 pins to its rails, and 2.0% in the top, from the bumps to the tile pins
and the top's rails, because the drops of the two levels add. Each SRAM is
counted at 2 mW. SLVT cells are at most 25% of the cells at each level and
over the whole block, and LVT is unrestricted.

The SRAM models are typical only. The buffer and store access times in the
budgets below and the SRAM share of the IR drop are therefore estimates.

Power is taken on the bench's workload run at TT in ``func``. In that run the
buffer is read in about 75% of the cycles, ``en_q`` is high in about 76% and
the profile store is accessed in under 0.1%. Three kinds of clock gate keep
registers and SRAMs from clocking when their contents cannot change.

- The enable gates hold every datapath register of a tile while ``en_q`` is
  low.
- An SRAM clock pin is gated by its own port's access. A buffer macro's write
  clock is enabled by the buffer write (``wen_in``) and its read clock by the
  feeder read (``ren_in``), and each profile macro's clock by the store enable
  (``ce_in``). A macro does nothing at an edge with its enable low, so the gate
  changes no stored word and no read data. The SRAMs' Liberty views charge
  energy on every clock edge whatever the enables are, so this gate is what
  removes it.
- A copy gate holds a group of profile copies in a tile unless its next value
  differs from the one it holds. The groups are the filter taps of each lane
  (4), the smoothing taps of each position (2), each stage of the profile
  delay (8) and each stage of the weight delay (3). At one position per tile
  they are 2, 1, 9 and 3. A group's gate is enabled by ``enable`` and by a
  comparison of the group's input with every register bit of the group, so
  every copy register takes exactly the value that it would take without the
  gate, in every cycle.

The tile has no reset, so its copies power up unknown, and a copy whose
contents are unknown compares as unknown in a four-state simulation and would
never load. A flag register in the tile, ``zero_profile_q``, is set at every
edge at which all ``profile`` pins are zero, and it opens every copy gate. From
a core reset until the host selects a profile, ``profile_q`` is zero, so the
copies load at every enabled edge and clear during the flush as before. A
profile of all zeros keeps the gates open, which costs power and changes no
result.

The comparisons of the filter taps and of the first profile delay stage start
at the tile's ``profile`` pins, so they are broadcast paths, and so is the zero
test of the flag. They end at the copy gates' enables and at the flag, close as
single-cycle paths within the ``profile`` share below and belong to the
broadcast paths of the path list. The copy gates' enables are clocked early, by
the gate's place in the tree, so they are the tightest ``profile`` paths in the
tile. The comparisons add about 600 cells to the tile, whose outline stays as
planned. The copy gates add no tile pin and no pipeline stage.

A forced-open copy gate or SRAM gate gives the same results, so no test at the
ports can find such a fault. Its only effect is power.

As built, a tile draws 22.97 mW and the whole block 265.2 mW (an estimate,
since the SRAMs' views are typical only) on the workload, against 24.80 and
302.4 mW before the gates. The copy gates save about 1.0 mW in each tile and
the SRAM gates about 22 mW at the top. The tile's clock tree stays as the tree
builder makes it, with leaf buffers that give about 37 ps of slew at the
registers. Smaller leaf buffers save about 0.6 mW but lengthen the insertion
and the slew so far that the send registers miss their 148 ps by 6 to 9 ps.
After the routed ECO, cells whose paths keep setup slack to spare move to a
slower threshold, and the hold repair after the tree uses the kit's hold
cells, which save 0.4 mW each over buffer chains on the scan hops. With the
spare cells of release 1.2, whose repairs before routing keep 8 ps of setup,
the tile draws 23.04 mW.

Release 1.1 set goals of 22.3 mW for the tile and 274.1 mW for the top, 10%
below release 1.0 with the SRAMs' fixed 2 mW each left out of the cut. The
top met its goal and the tile did not, after the three levers above; that
miss stays listed as release 1.1's. The goals were that job's targets, not
limits of the specification, so from release 1.4 the specification's limits
hold no power goal. The power check keeps its mode, corner and workload, so
power is still measured and recorded at every sign-off, and the verdict
follows the specification's limits alone.

Budgets
=======

The enable and broadcast paths are ordinary single-cycle paths with no
multicycle or false-path exception, because a stall or a profile change can
fall on any vector. The tile's port budgets are shares of the 740.7 ps period
spent inside the tile. The rest is left to the top.

.. list-table::
   :header-rows: 1

   * - Tile boundary
     - Share inside the tile
     - Inside the tile
     - Left outside
   * - ``enable``, ``profile``
     - 55%, less the clock gate's early clock
     - 407.4 ps
     - 333.3 ps, from ``en_q`` or ``profile_q`` to the pin
   * - ``samples_in``
     - 60%
     - 444.4 ps
     - 296.3 ps, from the feeder register to the pin
   * - ``results_out``
     - 30%, from the tile result register
     - 222.2 ps
     - 518.5 ps, to the output register up to 330 um away
   * - neighbour outputs
     - 20%, from the register through the port buffer
     - 148.1 ps
     - see below
   * - neighbour inputs
     - 30%, from the pin to the receive register
     - 222.2 ps
     - see below

A neighbour link thus leaves 370.4 ps, half the period, for the channel or the
spine crossing, OCV and the clock offset of at most 30 ps between the two
tiles. Hold at FF on these links is met inside the receiving tile.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Mode
     - Delay outside the block
     - Left inside
   * - ``in_valid``, ``in_data``
     - ``func``
     - 300 ps
     - 440.7 ps to the input register
   * - ``out_valid``, ``out_data``
     - ``func``
     - 330 ps
     - 410.7 ps from the output register
   * - ``cfg_*``
     - ``func``
     - 5 ns
     - 5 ns
   * - every port
     - ``shift``
     - 3 ns (30%)
     - 7 ns

Port delays count from the mean clock arrival at the port registers. SDC files
are in ps and fF.

Verification
============

The reference model (model/dbp_model.py) computes every result bit-exactly
from the arithmetic above, vector by vector, with one profile per vector and
zero history after a reset. tests/test_model.py checks it against worked
examples and against a plain evaluation of the formulas, and exits nonzero on
a failure.

model/gen_cases.py writes the bench's cases for two positions per tile into
tests/cases/ and for one position into tests/cases/one_position/ (``python3
model/gen_cases.py``, and ``--check`` to compare). The bench reads them with
``$readmemh``. Every line holds one hex word after the leading comment lines.
Vector words are laid out as ``in_data``, and profile words as the profile.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
   * - lengths.hex
     - workload length, impulse length, saturation length, first vector that
       the overflow run drops, number dropped
   * - workload_in.hex
     - 300 random vectors (200 at one position per tile), samples near
       Gaussian with an rms of 30
   * - workload_profile.hex
     - profile A, then profile B
   * - workload_out.hex, workload_b_out.hex
     - result of each input vector under A, and under B
   * - workload_switch_out.hex
     - for each boundary v from 1 up, the results of vectors v-1 and v when v
       is the first vector under B
   * - overflow_out.hex
     - results under A without the dropped vectors
   * - impulse_in.hex, impulse_profile.hex, impulse_out.hex
     - a single nonzero sample at every position, polarization and component,
       each between zero vectors, under a profile whose taps are all distinct
   * - saturation_in.hex, saturation_profile.hex, saturation_out.hex
     - full-scale vectors and vectors whose results round ties in both
       requantizations

Every expected result assumes a core reset before the first vector, the case's
first profile selected before the first vector is sent, and zero vectors after
the last. When a profile switch lands on boundary v, the results before v-1
are those under A, the results of v-1 and v are in workload_switch_out.hex,
and the later ones are those under B. Exactly one boundary fits a run.

The self-checking testbench compares every delivered vector with these files.
Its runs are ``workload`` (sustained traffic, giving the latency and
throughput figures and the activity for power), ``subcarrier_rate`` (input at
21.25 of 21.6 GS/s, so the buffer runs dry repeatedly), ``random_gaps``,
``empty_edge`` (a vector arriving in the cycle the buffer empties),
``overflow``, ``profile_switch``, ``impulse`` (followed by a replay of the
case files after a core reset), ``core_reset``, ``cfg_reset``,
``reset_offsets`` (a core reset at every cycle offset across a read and
across a write), ``saturation`` and ``host_order`` (the register port driven
out of the four-phase order, against the interface specification's table of
outcomes). The tile's configuration runs the same bench with a separate
``model_cases`` run in place of ``host_order``.

Release 1.3 change
==================

Release 1.3 makes one functional change at the top, in metal alone, on the
routed layouts of release 1.2. The revision field ``ID[3:0]`` goes from 1 to 2
(0x44425022 at two positions per tile, 0x44425012 at one), and ``STATUS[2]``
becomes level_high. This sticky flag is set at every core edge at which the
buffer level, as ``STATUS[15:8]`` reports it, is 96 or more of 128, and is
cleared by writing 1 to ``STATUS_CLEAR[2]``. A set and a clear at one edge
leave it set, as for overflow, and a core reset clears it. A buffer that runs
empty sets nothing, because at 21.6 against 21.25 GS/s it runs empty about
once in 62 cycles of ordinary traffic. The interface specification gives the
outcomes.

The RTL, the testbench, the constraints and the scripts that build both levels
stay as release 1.2 has them, so that make rebuilds the base. The change is
eco/release-1.3.patch, one unified diff against the repository, and
``eco/apply.sh DIR`` copies the sources into DIR and applies it, or fails if
any hunk does not apply exactly. With ``--base-rtl`` the copy keeps release
1.2's RTL, to run the changed testbench on it. The patch changes
dbp_top_port_core, the testbench and the four-state bench's ID value. The
sign-off takes at most 12 bench runs, so the run list stays release 1.2's:
the ``overflow`` run goes on to the flag's sequence once its own steps are
done, and every run expects the flag wherever the buffer fills and ID
revision 2 at its first read. ``eco/design_paths.py`` points the copy's
design.json at the copy's files, since the sign-off reads those paths from
the project's root. The model and the case files stay as they are, since the
flag changes no result. The tile is not changed.

The level is the buffer's 8-bit count ``level_q``, 0 to 128, so the test
level >= 96 is level[7] | (level[6] & level[5]). The term level[7] is needed,
since a full buffer (128) has level[6] and level[5] clear. The clear is a
served write to ``STATUS_CLEAR`` with ``held_data[2]`` set, where the overflow
clear takes ``held_data[1]``.

The change is built from spare cells in the layout of release 1.2, by the
script eco/release-1.3.tcl, whose tables give every pin it wires. Synthesis
kept no net for the served ``STATUS_CLEAR`` write alone, and positive
``level[5]`` and ``level[7]`` only on nets routed above M4, so the logic
takes the decode in two parts, the served write from its own terms and the
levels from the flops' inverted outputs. Each existing net that the change
wires is one whose release 1.2 wires lie on M2 to M4, chosen among the nets
of equal function, so that only M2 to M4 and the vias V1 to V3 change. The
spare flop has only an inverted output, which is what the read term and the
hold term want.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Cluster
   * - address bits 7 to 4 clear and ``held_data[2]``, sent to the core side
     - NAND2, INV
     - spare_port_cfg0
   * - served write, with ``STATUS_CLEAR``'s lower decode, gives the clear
     - two NAND2, NOR2
     - spare_port_core0
   * - flag kept unless cleared, from the flop's inverted output
     - NOR2
     - spare_port_core1
   * - level[5] and level[7] from the flops' inverted outputs
     - two INV
     - spare_port_core1
   * - (level[6] & level[5]) | kept, then AND with the synchronous reset and
       OR with level[7]
     - two AO22
     - spare_port_core1
   * - flag register, clocked from a ``clk`` leaf net and stitched into the
       chain ahead of ``staging_q[11]``
     - scan flop
     - spare_port_core1
   * - read data bit 2 gains the ``STATUS`` decode with the flag, under the
       read enable
     - NOR2, AO22
     - spare_port_core0
   * - read data bit 1 gains the ``ID`` decode under the read enable
     - NOR2, AO22
     - spare_port_core0
   * - read data bit 0 drops the ``ID`` decode: the AND4 input that took it
       takes the net of its input A
     - none
     - none

That is one flop, three NAND2, four NOR2, three inverters and four AO22, 15
of the 51 spare cells in the three clusters used, and one pin of an existing
cell moved. The new paths start
at ``level_q``, at the flag, at the request's synchronizer and at
``held_address`` and ``held_data[2]``, which the register port's qualified
crossing already covers, and end at the flag and at the read-data register
beside the clusters.

One-position derivative
=======================

The specification accepts one sample position per tile. The one-position
derivative is a second block built from the same sources, with its own levels
``dbp_tile_1p`` and ``dbp_top_1p``, limits, outline and sign-off. The vector
narrows to eight positions per polarization (256 bits), and the chip runs
eight narrower subcarriers of about 8.5 GBd, 10.625 GS/s each per
polarization. Eight samples at 1.35 GHz give 10.8 GS/s. The two-position block,
its releases and its metal-only change stay as they are and build as before.

Sources
-------

The define ``DBP_ONE_POSITION`` sets ``POSITIONS_PER_TILE`` to 1 in the
package. It is given only in the derivative's design files
(designs/dbp_tile_1p.json, designs/dbp_top_1p.json) and to synthesis. The
hardened tile keeps the module name ``dbp_tile`` and is instantiated with no
parameter override. The derivative carries the shipped function of release
1.3 (``ID`` 0x44425012 and the level_high flag), so its top is synthesized
from the copy of the sources to which make applies eco/release-1.3.patch
(``make source-1p``). rtl/ and tb/ keep elaborating the two-position block,
and the patch applies to them as before. The tile's sources are the same in
both copies.

The tile at one position has two lanes (X and Y). On each edge it sends its
own sample and the two nearest samples that it received on the opposite edge,
and its own power and the nearest power that it received. The buses keep their
widths of 96 and 34 bits. The lags are four and three, 23 of the 24 cycles
from the buffer read and 25 edges port to port. The seam straps follow the
table of the Neighbour exchange section.

The elastic buffer is four ``fakeregfile_128x64``, 128 vectors of 256 bits.
Macro c holds the positions of tile c (upper row) and tile 7-c (lower row),
the two tiles of spine column c, and the write side puts the vector's
positions in that order. The profile store is unchanged, two
``fakeram7_128x64``. Six macros in all are counted at 2 mW each for the IR
budget.

Size
----

Half the two-position estimate gave 18,000 cells per tile and 11,000 of the
top's own, so the locked ceilings are 36,000 and 22,000. The first synthesis
gave 16,343 cells per tile and 3,578 of the top's own, 134,322 synthesized
cells over the block (record 22). Nothing in the function is missing, so the
planned size is corrected to these figures. The tile is 57% of the
two-position tile because the exchange registers keep their widths.

Floorplan
---------

The tile is reshaped, not only narrowed, so that the die stays about 3:2. A
tile of the old height and half the width would give a square die. The first
estimate of 56.16 by 75.6 um placed at 71.4%, and the outline fixed from that
placement is 58.752 by 77.76 um, 66.4% of its core taken by the placed cells,
spares and port buffers included. The width is a multiple of 0.432 um (eight
sites, nine M5 tracks) and the height of 2.16 um (eight rows, 45 M4 tracks),
so that the edges fall on the site, row and pin grids in both orientations of
the top. The tile's pins, M6 bands, power grid and spare grid follow the
two-position tile's scripts. The bands are nine strips of 2.88 um, a third of
the tile's M6.

The top keeps the two-position topology: two rows of four tiles, the lower
row MX, a horizontal spine with one buffer macro under each column of tiles,
and the store, ``profile_q``, ``en_q`` and the register port at its centre.
The die is 309.504 by 203.16 um (1.52:1): four tiles, three channels of 11.52
um and two margins of 19.968 um across, and two tiles, a spine of 42.264 um,
4.32 um below and 1.08 um above. Buffer macro c stands in column c, centred
with its pin channel on the west, and is mirrored about x so that the upper
tile's read pins lie at its north end beside that tile's feeder strip. The
sample inputs stand on the west edge in the order of the buffer write pins
that they feed, the results on the east edge in the order of the tiles'
result pins, and the register port, clocks, resets and scan at the south
centre, each tile's scan ports on its column's side. The M7 straps stop 1.08
um short of the tiles' spine edges, so that every spine pin can be reached
from above. The top routes to M7 and uses M8 and M9 for power. Spare cells
follow release 1.2's scheme: 12 clusters on the tile's 20 um grid (0.8% of
its cell area) and 10 at the top, one in each spine column and beside the
register port (about 2% of its own cell area).

Release 1.4's fixes
-------------------

Three fixes that release 1.4 wrote down for the next base are designed into
the derivative.

* The tile's routed ECO and threshold recovery keep 12 ps of setup in place of
  6 ps, against the flow timer's joint-input term, and repair before routing
  keeps the same. Flat timing stays the check of the tile in the block.
* Every link input bit of the tile has a BUFx4 LVT port buffer beside its pin,
  FIRM and dont_touch, so that repair never swaps or removes it, and threshold
  recovery leaves the cells behind the link inputs alone. A BUFx2 RVT left the
  receive paths 27 ps of setup plus 2.3 times their hold slack, under the 30
  ps that the margins before routing take, and the routed tile missed hold at
  FF by 9.5 ps; BUFx4 LVT leaves 44 ps. The top has a repeater by the
  receiving tile on each link that crosses the spine (links 3E-4E and 7W-0W,
  520 BUFx2 RVT beside the pins, fixed and dont_touch), so that the tile's
  slow view bounds flat timing on every link. The hand-off check compares each
  neighbour-link pin within its tolerance (``HANDOFF_LINK_PINS=1``). Pins
  whose paths end at the top's ports keep the group-worst comparison, since
  the two timings count the port delays from different reference registers
  there.
* The top's sample inputs have their hold repaired against the routed clock,
  with no hold cell that sign-off's timing does not need. The repairs of the
  clock tree and of global routing leave the 257 sample-input paths alone, and
  the routed ECO repairs them once with a margin of 5 ps. At global routing
  the estimate of these paths was 10 to 25 ps more pessimistic than routed
  timing, which is what over-repaired release 1.2's inputs.

Targets
-------

Every target of the specification holds as for the two-position block: the
clocks and uncertainties, both modes, full scan with clock gating, the port
delays, skew at flops (70 ps in a tile, 50 ps at the top), SLVT at most 25% at
each level and over the block, 66% tile utilization on M1 to M6 with a third
of M6 free, the top to M7, the IR shares of 1.0% and 2.0%, and the hard paths
with no exception. Latency is at most 26 edges port to port and throughput at
least 10,625 MS/s per polarization.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Levels
     - ``dbp_tile_1p`` (signoff/dbp_tile_1p.toml, designs/dbp_tile_1p.json,
       flow/dbp_tile_1p/), ``dbp_top_1p`` (signoff/dbp_top_1p.toml,
       designs/dbp_top_1p.json, flow/dbp_top_1p/)
   * - Locked limits
     - signoff/dbp_tile_1p.limits.toml, signoff/dbp_top_1p.limits.toml
   * - Modes, clocks, resets, port prefixes
     - as the two-position block
   * - Build folder
     - build/one_position/

In dbp_top_1p the ``dbp_tile`` macro names the one-position tile's views and
that tile's own sign-off report, so the levels check reads the one-position
tile's verdict.
