=======================
Whelk-DBP interface
=======================

The block takes one vector of samples per enabled cycle on its west edge and
delivers one vector of results on its east edge, both on ``clk``. Profiles and
status are reached through a request and acknowledge register port on
``cfg_clk``, which is asynchronous to ``clk``. Widths are given at two
positions per tile. At one position per tile ``in_data`` and ``out_data`` are
256 bits and ``samples_in`` and ``results_out`` 32 bits. The arithmetic that
turns vectors into results is specified in the plan's Arithmetic section, and
model/dbp_model.py computes it.

This document describes release 1.3. It differs from release 1.2 only in the
revision field of ``ID`` and in the level_high flag of ``STATUS`` and
``STATUS_CLEAR``, which are marked as of release 1.3 where they appear. The
one-position derivative (``dbp_top_1p``) carries release 1.3's interface at one
position per tile, with ``ID`` 0x44425012, eight samples per polarization in a
vector, a throughput of one vector per enabled cycle (10.8 GS/s per
polarization at 1.35 GHz) and a latency of 25 edges port to port with the
buffer empty.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 22 40

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 0.7407 ns
   * - ``rst_n``
     - 1
     - in
     -
     - core reset, active low, asserted asynchronously
   * - ``in_valid``
     - 1
     - in
     - ``clk``
     - ``in_data`` holds a vector in this cycle
   * - ``in_data``
     - 512
     - in
     - ``clk``
     - input vector
   * - ``out_valid``
     - 1
     - out
     - ``clk``
     - ``out_data`` holds a new result vector in this cycle
   * - ``out_data``
     - 512
     - out
     - ``clk``
     - result vector
   * - ``cfg_clk``
     - 1
     - in
     -
     - register port clock, 10 ns
   * - ``cfg_rst_n``
     - 1
     - in
     -
     - register port reset, active low, asserted asynchronously
   * - ``cfg_req``
     - 1
     - in
     - ``cfg_clk``
     - access request
   * - ``cfg_write``
     - 1
     - in
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - 8
     - in
     - ``cfg_clk``
     - byte address
   * - ``cfg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - ``cfg_clk``
     - access done
   * - ``cfg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - 1
     - in
     - ``clk``, ``cfg_clk``
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - 17
     - in
     - ``clk``, ``cfg_clk`` (chain 16)
     - scan chain inputs
   * - ``scan_out``
     - 17
     - out
     - ``clk``, ``cfg_clk`` (chain 16)
     - scan chain outputs

Vector format
=============

A vector has 16 positions, and each position holds one complex sample of each
polarization. I and Q are 8-bit signed two's complement values.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``in_data`` and ``out_data``
   * - position p (p = 0..15)
     - [32p+31:32p]
   * - polarization X of position p, I and Q
     - [32p+7:32p] and [32p+15:32p+8]
   * - polarization Y of position p, I and Q
     - [32p+23:32p+16] and [32p+31:32p+24]

Sample n of a polarization's stream is position p of vector v, with
n = 16v + p, counting the vectors accepted since the last core reset from 0.

Sample stream
=============

A vector is accepted at every rising ``clk`` edge that samples ``in_valid``
high, unless the buffer is full or the core is in reset. There is no
backpressure. The results leave in the order of the accepted vectors, one
vector for each, and ``out_valid`` is high for exactly one cycle for each.
``out_data`` changes only in a cycle in which ``out_valid`` is high and holds
its last value otherwise. Both reset to 0.

A result enters the tile result registers a fixed number of enabled cycles
after its vector is read from the buffer (20, or 22 at one position per tile),
and leaves at the next edge whether ``en_q`` is high or not. The port-to-port
latency, from the edge that accepts a vector to the edge that raises
``out_valid`` for its result, is at most 26 edges when vectors arrive back to
back into an empty buffer. Every cycle in which ``en_q`` is low (the buffer
empty, or ``CONTROL.hold`` set) adds a cycle. Because the result of a vector
needs the next vector's samples, the last results stay inside the block until
more vectors arrive. A sender that wants
every result out follows its last vector with more vectors, such as zero
vectors.

The buffer holds 128 vectors. A vector that arrives while the buffer already
holds 128, counted before that cycle's read, is dropped, and
``STATUS.overflow`` is set. The stream then continues without the dropped
vector, so the results of its neighbours change as if it had never been sent.
While ``CONTROL.hold`` is set the feeder reads nothing, vectors accumulate in
the buffer, and no result leaves after the one that the last enabled edge put
into the tile result registers.

As of release 1.3, ``STATUS.level_high`` is set at every rising ``clk`` edge at
which the buffer level, as ``STATUS[15:8]`` reports it, is 96 or more (three
quarters of the buffer). It stays set until the host writes 1 to
``STATUS_CLEAR[2]`` or the core is reset. The feeder reads a vector in every
cycle in which the buffer holds one, and at most one vector arrives per cycle,
so the level grows only while ``CONTROL.hold`` is set and during the flush
after a core reset, which ends long before the level could reach 96. The flag
therefore shows that a hold brought the buffer within 32 vectors of overflow.
A buffer that runs empty, as it does at the subcarrier rate, sets nothing.

A profile select lands on one vector boundary. Every vector before the
boundary is computed under the old profile and every vector from it on under
the new one. The boundary is the first vector whose filter stage runs in the
first enabled cycle after ``profile_q`` loads, so vectors that were read
before the select but not yet filtered also take the new profile. The result
of the last vector before the boundary and of the first vector after it each
use two powers computed under the other profile. A testbench finds the
boundary from the results, and exactly one boundary fits.

Profile format
==============

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
   * - filter tap h_k, real part (k = 0 center, k = 1..3 offsets -k and +k)
     - [12k+5:12k]
     - 6 bits signed, units of 2^-5
   * - filter tap h_k, imaginary part
     - [12k+11:12k+6]
     - 6 bits signed, units of 2^-5
   * - smoothing tap g_m (m = 0 center, 1, 2)
     - [48+6m+5:48+6m]
     - 6 bits unsigned
   * - weight w
     - [75:66]
     - 10 bits signed, phase in units of 2^-28 rad per unit of smoothed
       power

Register port
=============

An access is a four-phase handshake on ``cfg_clk``.

#. The host raises ``cfg_req`` with ``cfg_addr``, ``cfg_write`` and
   ``cfg_wdata`` stable, and keeps them stable while ``cfg_req`` is high.
#. The block raises ``cfg_ack`` when the access is done. For a read,
   ``cfg_rdata`` is valid from the edge that raises ``cfg_ack``.
#. The host drops ``cfg_req`` after it has seen ``cfg_ack`` high.
#. The block drops ``cfg_ack`` after it has seen ``cfg_req`` low.

The host raises the next ``cfg_req`` only after it has seen ``cfg_ack`` low.
The block serves one access at a time. A request that rises while the
previous access is still completing inside the block is held and served
after it, provided ``cfg_req`` stays high. With the core ready, an access
takes at most 10 ``cfg_clk`` cycles from the edge that first samples
``cfg_req`` high to the edge that raises ``cfg_ack``. An access that waits
for the core completes within 10 ``cfg_clk`` cycles of the first ``cfg_clk``
edge after ``READY_DELAY`` ends. The inputs are sampled with 5 ns of input
delay and the outputs are valid 5 ns after the edge.

All addressable registers are in the core domain. Every address not in the
table reads 0, ignores writes and is acknowledged. Fields not listed read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 67

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - {8'h44, 8'h42, 8'h50, 4'(positions per tile), 4'(revision)}. As of
       release 1.3 the revision is 2, 0x44425022 at two positions per tile
       and 0x44425012 at one. Release 1.2 reads revision 1 (0x44425021 and
       0x44425011)
   * - 0x04
     - ``CONTROL``
     - RW
     - [0] hold, stops the feeder reading the buffer
   * - 0x08
     - ``STATUS``
     - RO
     - [0] profile_valid, [1] overflow (sticky), [2] level_high (sticky, as
       of release 1.3), [15:8] buffer level (0 to 128), [22:16] selected
       profile index, other bits 0
   * - 0x0C
     - ``STATUS_CLEAR``
     - WO
     - writing 1 to [1] clears overflow, and writing 1 to [2] clears
       level_high (as of release 1.3), reads 0
   * - 0x10
     - ``PROFILE_DATA0``
     - RW
     - staging profile [31:0]
   * - 0x14
     - ``PROFILE_DATA1``
     - RW
     - staging profile [63:32]
   * - 0x18
     - ``PROFILE_DATA2``
     - RW
     - staging profile [75:64] in [11:0]
   * - 0x1C
     - ``PROFILE_WRITE``
     - WO
     - [6:0] index, store[index] takes the staging profile, reads 0
   * - 0x20
     - ``PROFILE_READ``
     - WO
     - [6:0] index, the staging profile takes store[index], reads 0
   * - 0x24
     - ``PROFILE_SELECT``
     - RW
     - write [6:0] index: the pending register takes store[index],
       ``profile_q`` loads it at the next enabled cycle, and profile_valid is
       set. Read: the last selected index
   * - 0x28
     - ``ACTIVE_DATA0``
     - RO
     - ``profile_q`` [31:0]
   * - 0x2C
     - ``ACTIVE_DATA1``
     - RO
     - ``profile_q`` [63:32]
   * - 0x30
     - ``ACTIVE_DATA2``
     - RO
     - ``profile_q`` [75:64] in [11:0]

A profile is loaded by writing ``PROFILE_DATA0`` to ``PROFILE_DATA2`` and then
``PROFILE_WRITE`` with the index. It is made active by writing
``PROFILE_SELECT``. ``PROFILE_READ`` followed by reads of ``PROFILE_DATA0`` to
``PROFILE_DATA2`` reads a stored profile back. The profile_valid bit and the
selected index change when the select is served, and ``ACTIVE_DATA0`` to
``ACTIVE_DATA2`` change when ``profile_q`` loads.

The port samples ``cfg_req`` at every rising ``cfg_clk`` edge. It takes a
request at an edge that samples ``cfg_req`` high while the port is free. The
port is free when no access is in flight, ``cfg_ack`` was low before the edge,
and the core has dropped its acknowledge of the last access, which it has done
by the third edge after the one that raised ``cfg_ack``. ``cfg_addr``,
``cfg_write`` and ``cfg_wdata`` are sampled at the edge that takes the request
and at no other. A request that was taken is performed once, whatever
``cfg_req`` does after it, except where a core reset serves it again as the
Resets section describes. The edge at which the access completes raises
``cfg_ack``, even with ``cfg_req`` low, and for a read it loads
``cfg_rdata``. ``cfg_rdata`` changes at no other edge, and a configuration
reset clears it. ``cfg_ack`` falls at the first later edge that
samples ``cfg_req`` low.

These rules also fix the outcome when the host breaks the four-phase order,
for example after a reset of its own. Nothing is left undefined at the pins.
Only the completing edge depends on the block, within the limit above.

.. list-table:: Host out of order
   :header-rows: 1
   :widths: 38 62

   * - Host
     - Outcome
   * - drops ``cfg_req`` after the port took the request and before
       ``cfg_ack`` rises, and keeps it low until ``cfg_ack`` falls
     - The access is performed once. ``cfg_ack`` is high for one cycle, from
       the completing edge to the next.
   * - drops ``cfg_req`` after the port took the request and before
       ``cfg_ack`` rises, and raises it again for any access before
       ``cfg_ack`` falls
     - The first access is performed once and the second is not performed.
       ``cfg_ack`` rises at the completing edge of the first and stays high
       until an edge samples ``cfg_req`` low, so the host takes it as the
       acknowledge of the second. ``cfg_rdata`` holds the data of the first
       access if it is a read, and otherwise the data of the last read.
   * - keeps ``cfg_req`` high after ``cfg_ack`` rises
     - No second access starts. ``cfg_ack`` and ``cfg_rdata`` hold until an
       edge samples ``cfg_req`` low.
   * - drops ``cfg_req`` after ``cfg_ack`` rises and raises it again before
       it has seen ``cfg_ack`` low
     - If no edge samples ``cfg_req`` low, this is the case above. Otherwise
       ``cfg_ack`` falls at the first edge that does, and the new request is
       held until the port is free and performed once, with its own
       ``cfg_ack``.
   * - raises ``cfg_req`` and drops it again before an edge at which the port
       is free
     - The request is ignored. No access is made and no ``cfg_ack`` follows.
   * - changes ``cfg_addr``, ``cfg_write`` or ``cfg_wdata`` while ``cfg_req``
       is high
     - The access uses the values sampled at the edge that took the request.

A host that drops ``cfg_req`` early cannot tell from the pins whether the port
took the request. With the core ready, a taken access completes within 10
cycles and the port is free three edges later. A host that keeps ``cfg_req``
low for 12 cycles after dropping it therefore has its next request performed,
with a ``cfg_ack`` of its own.

Resets
======

Each reset is asserted asynchronously at its pin and reaches the registers of
its domain through a synchronizer and two plain flops. The block keeps running
for two rising edges of the domain's clock after the reset pin falls and is in
reset from the third. Timing at reset release is counted with the reset pin
driven right after a clock edge. If it changes close to an edge, the counts
below can move by one edge.

A core reset alone empties the buffer, discards every vector inside the block,
starts the flush and clears the registers as the table shows. ``in_valid`` is
ignored while the core is in reset and at the first four rising ``clk`` edges
after ``rst_n`` rises, and the fifth edge is the first that accepts a vector.
Vectors accepted during the flush are buffered and computed as the first
vectors after the reset, with zero history. Until the host selects a profile,
all taps are zero and every result is zero. When the host selects a profile
before it sends the first vector, the zero history before that vector is
under the same profile, which is what the case files assume. The core serves no register
access until ``READY_DELAY`` = 64 ``clk`` cycles after the last ``clk`` edge
in reset, the fourth after ``rst_n`` rises, and the flush is over before
then.

A configuration reset alone changes no core register and leaves the core
running on its active profile. ``cfg_ack`` falls, and ``cfg_req`` is ignored
at the first four rising ``cfg_clk`` edges after ``cfg_rst_n`` rises. It is
accepted at the fifth edge or later, and only once the core has dropped its
acknowledge of any access that the reset cut, which it has done by the third
edge after the first edge in reset.

.. list-table:: Register contents after a reset
   :header-rows: 1

   * - Register or field
     - Core reset alone, or both
     - Configuration reset alone
   * - ``CONTROL.hold``
     - 0
     - kept
   * - ``STATUS.profile_valid``
     - 0
     - kept
   * - ``STATUS.overflow``
     - 0
     - kept
   * - ``STATUS.level_high``
     - 0
     - kept
   * - ``STATUS`` buffer level
     - 0, then counts vectors accepted after the reset
     - kept
   * - ``STATUS`` selected index, ``PROFILE_SELECT``
     - 0
     - kept
   * - ``PROFILE_DATA0`` to ``PROFILE_DATA2``
     - kept (no reset, unknown after power-up until written)
     - kept
   * - ``ACTIVE_DATA0`` to ``ACTIVE_DATA2`` (``profile_q``)
     - 0
     - kept
   * - profile store
     - kept
     - kept
   * - ``out_valid``, ``out_data``
     - 0
     - kept, traffic continues
   * - ``cfg_ack``
     - unchanged until an access completes
     - 0

A scan shift can change every register and the profile store, so the start-up
sequence, with every profile written again, follows it.

An access in flight when a reset starts ends as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - core reset, the core had not yet served the access
     - It is served once after the core is ready, with one ``cfg_ack``. A read
       returns the register after the reset. A write acts on the registers
       after the reset.
   * - core reset, the core served the access and the configuration side took
       its acknowledge
     - One ``cfg_ack``. A read returns the value from before the reset, which
       the core's read-data register keeps because it has no reset. The write
       was made before the reset, and a register that the reset clears loses
       it.
   * - core reset, the core served the access and the reset cleared its
       acknowledge before the configuration side took it
     - It is served a second time after the core is ready, with one
       ``cfg_ack``. A read returns the register after the reset. A write acts
       again on the registers after the reset.
   * - ``PROFILE_WRITE`` across a core reset
     - The staging registers have no reset, so an access served again after
       the reset writes the staged profile, and the entry holds what the host
       meant to write.
   * - ``PROFILE_SELECT`` across a core reset
     - When it is served before the reset only, the reset clears the
       selection. The host reads ``STATUS.profile_valid`` and selects again
       when it is 0.
   * - configuration reset
     - No ``cfg_ack``. The access may or may not have been carried out, and
       the host repeats it.
   * - both resets
     - No ``cfg_ack``. A store write may or may not have been made. The
       staging registers and the store keep their contents, and every other
       register is cleared. The host repeats the access once the core is
       ready.

An access whose ``cfg_req`` rises in the first ``cfg_clk`` cycle after a core
reset ends is held and served once the core is ready. One whose ``cfg_req``
rises in the first cycle after a configuration reset ends is accepted at the
fifth edge, since ``cfg_req`` stays high.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - vector arriving with 128 vectors in the buffer, counted before that
       cycle's read
     - Dropped, even when the feeder reads in the same cycle.
       ``STATUS.overflow`` is set.
   * - buffer empty
     - ``en_q`` is low in the next cycle. The feeder register, every tile
       datapath register, the valid pipeline and the load of ``profile_q``
       hold, no result leaves after the one that the last enabled edge put
       into the tile result registers, and no result changes.
   * - vector arriving in the cycle the buffer empties
     - Written and read in a later cycle. No vector is lost or repeated.
   * - buffer read and write of one entry in one cycle
     - Cannot happen. The read and write pointers are equal only when the
       buffer is empty, when nothing is read, or full, when the write is
       dropped.
   * - ``PROFILE_WRITE``, ``PROFILE_READ`` and ``PROFILE_SELECT`` on the
       single-port store
     - Serialised. The register port serves one access at a time, and only
       these accesses use the store.
   * - ``PROFILE_WRITE`` to the index that is active
     - ``profile_q`` keeps its copy. The new contents apply after the next
       select of that index.
   * - two selects before an enabled cycle
     - The later wins, and no vector is computed under the earlier.
   * - select during a stall or while ``CONTROL.hold`` is set
     - ``profile_q`` loads at the next enabled cycle, and the boundary rule
       applies from there.
   * - ``STATUS_CLEAR`` served in a cycle in which a vector is dropped
     - ``STATUS.overflow`` stays set.
   * - ``STATUS_CLEAR[2]`` served at an edge at which the level is 96 or
       more
     - ``STATUS.level_high`` stays set, as overflow does. A clear while a hold
       keeps the level at 96 or more therefore has no effect.
   * - ``STATUS_CLEAR`` with [1] and [2] set
     - Each flag is cleared unless its own set meets the clear at that edge.
   * - ``CONTROL.hold`` set while vectors arrive
     - The level rises by one for each vector. ``STATUS.level_high`` is set
       at the edge after the level first shows 96, and ``STATUS.overflow``
       with the first vector dropped at 128. Clearing the hold clears
       neither.
   * - buffer running empty
     - Ordinary rate matching. No status bit is set.
   * - core reset while ``STATUS.level_high`` is set or the level is 96 or
       more
     - The reset wins, and ``STATUS.level_high`` is 0 from the first edge in
       reset. Vectors accepted during the flush leave it 0.
   * - ``STATUS`` read while the level or a status bit changes
     - The order is free. The read returns the value before or after the
       change.
   * - ``STATUS`` read as the level reaches 96
     - ``STATUS.level_high`` follows the level by one edge, so a read can
       return a level of 96 with level_high still 0. The level moves by at
       most one per cycle, so a read that returns 97 or more returns
       level_high set.
   * - ``CONTROL.hold`` written while vectors arrive
     - Writes to the buffer go on. Reads stop or resume at the edge after
       the core serves the write, before ``cfg_ack`` rises.
   * - register access during the flush
     - Cannot happen, because the core serves no access before
       ``READY_DELAY`` ends, after the flush.
   * - ``in_valid`` while the core is in reset or at the first four edges
       after ``rst_n`` rises
     - Ignored. The vector is neither buffered nor counted as overflow.
   * - ``in_valid`` in the two edges after ``rst_n`` falls
     - The vector may be taken, and the reset then discards it with every
       other vector inside the block. ``out_valid`` may still pulse in these
       two edges.

Tile ports
==========

The tile has no reset. Its ports are single-cycle paths on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Width
     - Dir
     - Function
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``enable``
     - 1
     - in
     - ``en_q``, every datapath register advances at the edge that ends a
       cycle in which it is high
   * - ``profile``
     - 76
     - in
     - ``profile_q``, in the profile format
   * - ``samples_in``
     - 64
     - in
     - the feeder register, [31:0] west lane and [63:32] east lane
   * - ``results_out``
     - 64
     - out
     - the tile result register, lanes as ``samples_in``
   * - ``west_sample_in``, ``east_sample_in``
     - 96
     - in
     - three positions from the neighbour on that edge
   * - ``west_sample_out``, ``east_sample_out``
     - 96
     - out
     - the tile's own two positions and the one forwarded from the opposite
       edge
   * - ``west_power_in``, ``east_power_in``
     - 34
     - in
     - two 17-bit powers from the neighbour on that edge
   * - ``west_power_out``, ``east_power_out``
     - 34
     - out
     - the tile's two powers
   * - ``west_seam``, ``east_seam``
     - 3
     - in
     - static seam straps
   * - ``scan_en``
     - 1
     - in
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - 2
     - in
     - the tile's two chains, from top ``scan_in[2t+1:2t]``
   * - ``scan_out``
     - 2
     - out
     - the tile's two chains, to top ``scan_out[2t+1:2t]``

A lane carries one position in the position format, X in [15:0] and Y in
[31:16]. The upper-row tiles 0 to 3 take position 2t in the west lane and
2t+1 in the east lane. The lower-row tiles 4 to 7 take 2t+1 in the west lane
and 2t in the east lane. An east output feeds the neighbour's west input
except on the links 3E-4E and 7W-0W, where the mirrored lower row meets an
east edge with an east edge and a west edge with a west edge. The order of
the slots inside the exchange buses is the tile's own, since both ends of
every link are the same design, and it is verified through the top.

.. list-table:: Seam straps at two positions per tile
   :header-rows: 1

   * - Edge
     - Code
     - Meaning
   * - tile 0 west
     - 1
     - seam at this edge, values belong to the previous vector
   * - tile 1 west
     - 3
     - seam beyond the neighbour, the forwarded sample belongs to the
       previous vector
   * - tile 7 west
     - 2
     - seam at this edge, values belong to the next vector
   * - tile 6 west
     - 4
     - seam beyond the neighbour, the forwarded sample belongs to the next
       vector
   * - every other edge
     - 0
     - no seam

At one position per tile the straps are tile 0 west 1, tile 1 west 3, tile 2
west 5, tile 7 west 2, tile 6 west 4 and tile 5 west 6, as the plan's
Neighbour exchange section defines them.
