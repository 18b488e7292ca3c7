=======================
Narew-RIP Specification
=======================

-----------
1  Design
-----------

Narew-RIP is the motion-compensated range-image projector of a four-lidar
perception SoC. It reprojects up to a second of stored sweeps from each corner
lidar into that sensor's current frame and keeps the nearest point in each cell
of a 128 by 64 range image, which the range-image network reads. The block is
built in ASAP7 for a core clock of 1,066 MHz at SS, 0.63 V and 100 C.

The block has two levels. The partition ``rip_part`` serves one lidar. It is
hardened once and placed four times, as ``u_part0`` to ``u_part3`` from west to
east. A partition takes point groups from its point stream, transforms each
point by the pose of its group, converts it to azimuth, elevation and range with
two CORDIC vectoring pipelines and merges it into its image. The image is
streamed out after the frame's last group. The top ``rip_top`` holds the knot
store, the pose-request arbiter, the spline unit that turns a group timestamp
into a 3x4 pose, the reference poses and the node of the configuration ring.

The levels are summarized in the table below. Cell counts are the first
estimate and are replaced by the figures of the first synthesis in section 7.2.

=============  ================  ==========  ===========================  =========
Level          Instances         Cells       SRAMs                        Routing
=============  ================  ==========  ===========================  =========
``rip_part``   ``u_part0..3``    29,000      8 x 256x64, 1 x 128x64       M2 to M6
``rip_top``    centre, channels  17,000      3 x 256x64                   M2 to M7
Die            4 partitions      133,000     39                           M2 to M7
=============  ================  ==========  ===========================  =========

The formats, the arithmetic and the registers seen at the ports are given in
the Narew-RIP Interface Specification. Pin order and the configuration sequence
are given in the Narew-RIP Integration Notes.

------------------------------
2  Clocks, modes and resets
------------------------------

2.1  Clocks and modes
~~~~~~~~~~~~~~~~~~~~~

The design has two clocks, which are asynchronous to each other. Both enter on
the west edge.

==============  =================  ======================================================
Clock           Period             Contents of its domain
==============  =================  ======================================================
``clk``         0.938 ns           the datapaths, the configuration registers and the
                (1,066 MHz)        core side of each ring bridge
``ring_clk``    10 ns (100 MHz)    ring stages and the ring side of each bridge
==============  =================  ======================================================

``clk`` is the LPDDR5X-8533 command clock. The point streams therefore enter
without a clock crossing. The only crossings are the two-flop synchronizers of
the ring bridges and of the reset pins.

Two modes are constrained, as listed below.

=========  ============  ============  =============
Mode       ``scan_en``   ``clk``       ``ring_clk``
=========  ============  ============  =============
func       0             0.938 ns      10 ns
shift      1             10 ns         10 ns
=========  ============  ============  =============

In shift mode the clock gates are opened by their test enable and the scan
chains shift at 100 MHz.

2.2  Reset distribution
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain of both
levels. Both are active low. Every flop uses a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. Each pin is synchronized once at the
top and reaches each level through the same number of register stages. A domain
therefore enters and leaves reset in the same cycle in all levels. The stages
are listed below. Edge 0 is the first edge of the domain's clock at which the
synchronizer samples the pin at its new level.

=====  ==========================================  ======================  ===========
Stage  Register                                    Placed                  Changes at
=====  ==========================================  ======================  ===========
1      synchronizer, first flop                    west channel            edge 0
2      synchronizer, second flop                   west channel            edge 1
3      distribution register, one for each         channel beside the      edge 2
       partition and one for the centre            destination
4      local reset register (the internal reset)   destination             edge 3
=====  ==========================================  ======================  ===========

The partition's ``rst_n`` and ``ring_rst_n`` pins are driven by stage 3, so
they are synchronous inputs and the partition adds only stage 4. All flops
take their reset values at edge 4 after the pin is asserted and resume normal
operation at edge 4 after the pin is released. The domain is in reset from edge
4 after assertion to edge 3 after release.

While a domain is in reset every ready and valid output of that domain is low
(``pt_tready``, ``im_tvalid``, ``kn_tready``, ``preq_valid`` and ``pose_valid``
in the core domain), and ``ring_out_sof`` and ``ring_out_data`` are 0 in the
ring domain. No port therefore accepts a transfer while the logic behind it is
in reset. Beats accepted up to edge 4 after assertion are lost with the rest of
the pipeline. The first cycle after a reset is the one that ends at edge 4
after release, and a transfer offered in it is accepted as soon as the port's
ready is high. ``kn_tready`` rises at edge 4 after release, so a knot beat
offered in the first cycle is taken at edge 5.

Flops behind a stage clock gate that hold control state (valid bits, counters,
state) must see the reset. Their gate is therefore enabled while the domain is
in reset.

2.3  Core reset
~~~~~~~~~~~~~~~

A reset of the core domain alone has the following effects.

* The configuration registers return to their reset values, because they live
  in the core domain. All partitions are disabled and all reference poses are
  the identity.
* The FIFO, both pose slots, the outstanding and deferred requests, the
  arbiter's pending requests, the spline unit and all counters are cleared.
  The ingress and image frame parities return to 0.
* The knot store is emptied (count 0). The SRAM contents are kept but unused.
* After release each image is rewritten stale by the initialization pass, which
  takes 256 cycles, and ``pt_tready`` stays low until it ends and the partition
  is enabled.
* Each point ingress discards beats up to the next header and counts them. The
  knot ingress restarts at beat 0 of a knot.
* The ring keeps running. A write or read frame for a node whose core domain
  is in reset passes on with retry status. A bridge transfer cut by the reset takes effect
  before the reset or not at all, and a read cut by it makes the next fetch
  return error.

2.4  Ring reset
~~~~~~~~~~~~~~~

A reset of the ring domain alone clears the ring stages and returns the ring
side of each bridge to idle. Frames on the ring are lost, and a fetch before
the next accepted read returns error. Configuration registers, status and core
traffic are not affected. A core-side access that the core side has already
seen completes, but its outcome is not reported on the ring. The one exception
is a ``REF_COMMIT`` held because its pose is in use: the ring side drops its
request, and the core side cancels the commit unless the pose becomes free
before it sees the request fall (Narew-RIP Interface Specification, section
10.3).

2.5  Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both clocks must run during either reset. Because both edges of a pin pass the
same four stages, the internal reset lasts as many cycles as the pin is low. A
synchronous reset clears the pipelines and handshakes inside one domain in one
cycle. The lengths below are therefore set by the bridges, whose four-phase
handshake spans both domains.

A core reset must last until the ring side of each bridge has seen it and
dropped its request, and the core side has then seen the request low. Otherwise
the core side would find a stale request after release and act on it. The
derivation at the functional clocks is given below.

===========================================================  ==================
Step                                                         Worst case
===========================================================  ==================
ring side samples the internal core reset (``rip_sync2``)    3 ring_clk, 30 ns
ring side drops its request                                  1 ring_clk, 10 ns
core side sees the request low (``rip_sync2``)               3 clk, 2.8 ns
Total                                                        42.8 ns (46 clk)
===========================================================  ==================

``rst_n`` must be low for at least 64 ``clk`` cycles and at least 4
``ring_clk`` cycles. At the functional clocks that is 60 ns, a margin of
17 ns over the derivation. In shift mode the 64 cycles last 640 ns.

A ring reset must last until the core side of each bridge has seen the request
low and dropped its acknowledge, and the ring side's synchronizer of the
acknowledge, which has no reset, holds the low level. The derivation is given
below for both modes.

===========================================================  ==========  ==========
Step                                                         func        shift
===========================================================  ==========  ==========
ring side clears its request                                 10 ns       10 ns
core side sees the request low and drops its acknowledge     3.8 ns      40 ns
ring side samples the acknowledge low twice                  20 ns       20 ns
Total                                                        33.8 ns     70 ns
===========================================================  ==========  ==========

``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles and at least 8
``clk`` cycles. That is 40 ns in func and 80 ns in shift, each above its total.

Both resets may be asserted together or in either order, each with its own
minimum length.

---------------
3  Partition
---------------

3.1  Units
~~~~~~~~~~

The partition's units are listed below in data-flow order. Each unit takes
one point per cycle.

==================  =====================================================================
Unit                Function
==================  =====================================================================
Ingress             accepts ``pt_*`` beats, writes the FIFO, sends pose requests
Point FIFO          128 x 64 1R1W register file, one write and one read per cycle
Pose slots          two 192-bit pose registers, for the current and the next group
Transform           3x4 transform with nine 16 x 16 multipliers, saturating 18-bit result
CORDIC A            vectoring on (x, y), gives azimuth and horizontal range
CORDIC B            vectoring on (horizontal range, z), gives elevation and range
Cell map            row and column from the angles, range in 8 mm steps, drops misses
Image update        read, compare, merge and write of one word in eight banks
Readout             streams 2,048 words on ``im_*`` in raster order
Ring node           ring stage and register bridge into the core domain
==================  =====================================================================

The CORDIC gain is removed from the horizontal range before CORDIC B and from
the range after it, by constant multiplies.

3.2  Ingress, requests and pose slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group is a header beat followed by its point beats. Bit 63 marks a header.
A header that has points needs a pose. Its request is sent when the header
enters the FIFO rather than when it leaves, and the FIFO hides the pose latency.
A partition holds at most one outstanding request and two pose slots. A header
that arrives while a request is outstanding, or while both slots are taken,
waits in a one-entry deferred-request register, and the ingress refuses a
further header while that register is full. A slot is taken from its request
until the group's last point has passed the transform.

A header without points is a marker. It sends no request and takes no slot.
With its end-of-frame flag set it ends the frame, and the ingress toggles a
frame parity that is sent with each request as ``preq_frame``. The first
groups of the next frame therefore get that frame's reference pose even though
the image parity flips only after the readout.

The FIFO read side starts a group only when its pose is in a slot, and the
points then follow one per cycle. FIFO reads stop after an end-of-frame marker
until the readout has finished.

3.3  Image update
~~~~~~~~~~~~~~~~~

Each bank is a single-ported 256 x 64 SRAM holding four cells per word. Word
(row r, word column k) is placed in bank (r + k) mod 8. Points of one firing
land in different rows and the readout runs along a row. Both patterns therefore
rotate through the banks. A point replaces a stale cell or a cell with a
strictly larger range.

The update runs through the following stages.

1. Lookup. The bank and address are formed and compared with the word in the
   merge stage and with both write-buffer entries of that bank. A matching
   buffer entry is captured here.
2. Read. Without a match the bank is read. A point whose word is buffered or in
   the merge stage never uses the bank port.
3. Merge. The old word is taken from the previous point's merge result if it is
   the same word, else from the captured buffer entry, else from the SRAM. A
   captured entry is also updated by any later merge to the same word. A point
   thus sees the last merge to its word even when the entry drains in between.
   The cell is compared and the new word is selected.
4. Buffer. The merged word enters the bank's two-entry write buffer, replacing
   an entry of the same word. Each buffer drains its oldest entry in any cycle
   in which its bank is not read.

The next point to the same word must see the update one cycle later. The loop
of address match, 14-bit range compare and merge select is the partition's
critical path.

A point that would need a third buffer entry waits in a two-entry skid register
at the image-update input. The resulting stall is registered and freezes the
point pipeline back to the FIFO read through the stage clock gates. Firing
order never stalls. The stall rate for random point order is given below.

=====================================================  ================
Figure                                                 Value
=====================================================  ================
Stall cycles per point, uniformly random cells         0.054 (run s4)
=====================================================  ================

3.4  Readout
~~~~~~~~~~~~

The readout starts when the end-of-frame marker reaches the image update and all
earlier points have been written. It streams the 2,048 words in raster order,
shows stale cells as empty and writes each shown word back. After the last word
the image parity flips, which makes all cells stale at the start of the next
frame, and FIFO reads resume. Point beats are accepted during the readout until
the FIFO is full.

----------
4  Top
----------

4.1  Units
~~~~~~~~~~

The top's units are listed below in data-flow order.

============================  ==============================================================
Unit                          Function
============================  ==============================================================
Knot ingress                  accepts ``kn_*``, three beats per knot, into a 192-bit holding
                              register, checks framing and segment number
Knot store                    three 256 x 64 SRAMs, one field each, knot s at slot s mod 256
Request inputs                one registered ``preq_*`` input per partition
Pose-request arbiter          one pending request per partition, round-robin, span check,
                              and a watch on each point stream's headers at the pins
Spline unit                   sequenced fixed-point datapath with ``SPLINE_MULTIPLIERS``
                              18 x 18 multipliers
Reference poses               two inverse reference poses per sensor, a staging set and commit
Pose outputs                  one 193-bit register per partition, at the centre edge facing it
Ring node and bridge          top configuration and status registers
============================  ==============================================================

4.2  Knot store
~~~~~~~~~~~~~~~

Because knots are spaced uniformly at 2\ :sup:`K` timestamp ticks, the segment
number and the position u within it are bit fields of the timestamp, and no
divider is needed. The store keeps the segment number of its newest knot as a
32-bit counter and a count of stored knots that saturates at 256. The first
knot's segment number is written on the ring, and each knot carries the low 16
bits of its segment number, which the ingress checks. A knot with broken
framing, or older than expected, is discarded and counted. A knot newer than
expected is a gap. It is accepted and the count restarts at 1. A single lost
knot thus does not cause later knots to be discarded.

The three fields of a knot are written in one cycle that the spline unit's read
burst leaves free, and the counters move only after that write. At most 255
knots are usable, which keeps the slot of the next in-order write outside the
span that a request may read. A knot after a gap restarts the count at 1, and
no request issues until four knots are stored.

4.3  Arbiter and spline unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter holds one pending request per partition and serves them round-robin.
It follows each point stream at the pins as the partition's ingress takes it,
and keeps the newest knot's segment of the cycle after each header with points.
A header taken while no knot is stored takes it from the first later cycle
with a knot instead. The request's segment is placed from that value when the
request enters the pending register, or when that first knot is stored if the
request is pending by then, so knots stored while a request is held in its
partition do not move it. At issue the arbiter compares the four knots that the request
needs with the stored span. A request waits while fewer than four knots are stored. A request that
needs a knot past the newest one is clamped to the last segment with u at its
maximum. A request that needs a knot older than the oldest usable one is
clamped to the oldest segment with u at 0 and sets a sticky flag. The four knots
are then read in one burst of four cycles.

The spline unit evaluates a cumulative cubic B-spline in rotation, as the first
knot's quaternion times three truncated-series exponential maps of the scaled
rotation-vector deltas, and a plain cubic B-spline in position. It then applies
the inverse reference pose of the requesting sensor. Its arithmetic is fixed to
the bit in the Narew-RIP Interface Specification, section 8, and any schedule
that computes exactly those values may be used.

4.4  Reference poses
~~~~~~~~~~~~~~~~~~~~

Each sensor has two inverse reference poses, selected by the request's
``preq_frame``. The host writes a staging set and then a commit that copies it
into one pose. A commit to a pose that a pending or issued request still needs
is held until that request has finished. The in-use bits and each sensor's last
``preq_frame`` are shown in ``SENSOR_STATUS``, and the host rewrites only the
pose that is not in use.

4.5  Configuration ring
~~~~~~~~~~~~~~~~~~~~~~~

The ring is 16 bits wide with a start-of-frame flag and runs on ``ring_clk``.
It passes ``ring_in``, ``u_part0``, ``u_part1``, the top node, ``u_part2``,
``u_part3`` and returns to ``ring_out``, all on the west edge. Each node adds
one register stage, and a beat takes five ``ring_clk`` cycles from ``ring_in``
to ``ring_out``. Nodes are addressed by hop count, and the partitions need no
identity input.

Each node reaches its registers through a bridge with one holding register and
a four-phase request and acknowledge over two-flop synchronizers. A write or
read frame for a node whose bridge is busy, or whose core domain is in reset,
passes on with retry status, and the host repeats it. At the functional clocks
a bridge stays busy for seven ``ring_clk`` cycles after it starts an access, a
read at its header and a write at its data beat. Reads are split into a read
that starts the access and a fetch that returns the data.

----------------------
5  Spline schedule
----------------------

The issue interval I and the latency L of the spline unit come from the count of
multiplies and the written schedule. L is counted from the header's acceptance
on ``pt_tdata`` to the pose at the partition and contains seven fixed register
stages besides the spline unit (partition ingress, partition request port, top
request input, arbiter pending request, arbiter span check, pose output register
and partition pose input). The requirement bounds I at 32 cycles and L at 64.

When all four partitions request in the same cycle the last one waits 3 I
before issue, and its pose arrives L + 3 I cycles after its header. The FIFO
must hold all beats that arrive in that time, with 8 entries kept in reserve,
so

   L + 3 I <= 120 cycles.

The multiplies of one pose are counted below. Products by plus or minus 32768
and by -65536 are shifts, and the basis products with 10923 and -10923 share one
multiplier.

=======================  ===========  ==================  ==============
Step                     As defined   Shifts or shared    Multiplies
=======================  ===========  ==================  ==============
Basis                    11           8                   3
Position                 12           0                   12
Exponential maps         18           0                   18
Quaternion products      48           0                   48
Rotation matrix          9            0                   9
Reference pose           36           0                   36
Total                    134          8                   126
=======================  ===========  ==================  ==============

With m multipliers a pose needs at least ceil(126 / m) cycles of multiplier
time, which bounds both I and the latency of the spline unit itself from below.
Hence L + 3 I >= 4 ceil(126 / m) + 7, as tabulated below.

===================  ==============  ==============  ====================
m                    Least I         Least L         Least L + 3 I
===================  ==============  ==============  ====================
4                    32              39              135, fails
5                    26              33              111
6                    21              28              91
7                    18              25              79
===================  ==============  ==============  ====================

Four multipliers cannot meet the bound. The schedule adds multiplier pipeline
depth, the knot read burst and a dependency chain of nine multiplies in series
(u squared, u cubed, basis, scaled delta, square sum, quaternion product,
final quaternion product, matrix product, reference product). The real figures
therefore lie above these bounds. ``SPLINE_MULTIPLIERS`` is set to a count that
meets L + 3 I <= 120, I <= 32 and L <= 64, and among those to the one nearest
to the planned 6.

A partition keeps one point per cycle when each group is long enough to cover
both the shared issue interval and the pose latency. Four partitions share one
issue every I cycles, and a group must therefore last at least 4 I cycles.
Because only one request may be outstanding, the next group's request can leave
only after this group's pose has arrived, up to L + 3 I cycles after its header.
The full-rate group size is therefore

   G = max(4 I, L + 3 I - 1) points, with G <= 128.

The figures below are filled in from the written schedule and synthesis.

================================  =========================  ================
Figure                            Limit                      Value
================================  =========================  ================
``SPLINE_MULTIPLIERS``            4 to 7                     6
Issue interval I                  32 cycles or fewer         22 cycles
Latency L                         64 cycles or fewer         49 cycles
L + 3 I                           120 cycles or fewer        115 cycles
Full-rate group size G            128 points or fewer        114 points
================================  =========================  ================

The spline unit raises ``req_ready`` when no request is in flight, and
otherwise only in the cycles that lie a multiple of I after the last issue, so
that the requests in flight never meet on a multiplier. The knot burst of a
request starts 6 cycles after its issue, and the unit's ``pose_valid`` follows
42 cycles after the issue. The six shared multipliers run 125 products of each
pose in the 132 slots of an interval, an occupancy of 94.7 %. The product
10923 U3 of the basis has a constant multiplier of its own. Every product is
listed with its cycle and multiplier in the Narew-RIP Spline Unit Schedule.

The arbiter checks the span of each pending request one cycle ahead of issue,
both against the stored span and against the span that the knot in the holding
register gives once written. The issue cycle uses the second when that knot
was written in the cycle before. A request can therefore issue from its second
cycle in the pending register, and a knot write never delays an issue.

-------------
6  Memories
-------------

All macros come from the ASAP7 platform and sit behind wrappers, as listed
below.

=====================  ========================  ===============  ========================
Wrapper                Macro                     Size (um)        Use
=====================  ========================  ===============  ========================
``rip_sram_256x64``    ``fakeram_256x64``        16.72 x 42.00    8 image banks per
                                                                  partition, 3 knot fields
``rip_fifo_128x64``    ``fakeregfile_128x64``    8.36 x 33.60     point FIFO, 1 per
                                                                  partition
=====================  ========================  ===============  ========================

The 256 x 64 macro is single ported, with all signal pins on its west edge on M4
and supply rails on M4. Both macros block M1 to M4. The 256 x 64 macro has only
a typical timing view, and figures that rest on it are estimates. The wrappers
use simulation models written for the project with plain writes, because the
stock model ORs a write into the old word. A read of the register file at the
address being written in the same cycle returns the old word. Clock gates
(``rip_clock_gate``) and synchronizers (``rip_sync2``) also sit behind wrappers.

--------------
7  Floorplan
--------------

7.1  Die and regions
~~~~~~~~~~~~~~~~~~~~

The die is a 6:1 rectangle in the slot between the lidar ingest DMA to the
north and the NPU feature buffer to the south. Point streams leave the north
edge, image streams the south edge, and the knot stream, the ring, the clocks,
the resets and scan use the west edge. From west to east the die holds a 12 um
west channel, ``u_part0``, ``u_part1``, the top's centre region, ``u_part2`` and
``u_part3``, with a 12 um channel between neighbouring blocks. A 12 um channel
runs the whole length along the north edge and another along the south edge.
``u_part3`` abuts the east edge.

::

   north: pt0_*        pt1_*                       pt2_*        pt3_*
   +--------------------------------------------------------------------------+
   |                         north channel, 12 um                             |
   | +------------+  +------------+  +--------+  +------------+  +------------+
   | |  u_part0   |  |  u_part1   |  | centre |  |  u_part2   |  |  u_part3   |
   | |    R0    ->|  |    R0    ->|  |        |  |<-    MY    |  |<-    MY    |
   | +------------+  +------------+  +--------+  +------------+  +------------+
   |                         south channel, 12 um                             |
   +--------------------------------------------------------------------------+
   south: im0_*        im1_*                       im2_*        im3_*
   west: kn_*, ring, clocks, resets, scan          arrows: pose pins

The spline unit sits in the middle of the row, and the longest pose bus spans
two partitions. ``u_part0`` and ``u_part1`` are placed R0. ``u_part2`` and
``u_part3`` are mirrored about the vertical axis (MY), so that their pose pins
face the centre.

7.2  Sizes and margins
~~~~~~~~~~~~~~~~~~~~~~

The die height is a partition with both long channels, and the 6:1 outline sets
the width from it. In the first estimate below the partition was 181 x 120 um,
which gave a die of 864 x 144 um with an 80 um centre. The partition measured
193.4 um wide at 120 um and 47 %, which would have made the row 943 x 144 um
(6.55:1). It is therefore 126 um tall, and the die follows as 12 + 126 + 12 =
150 um by 6 x 150 = 900 um. The row holds the west channel, four partitions of
184.248 um, the four channels between blocks and the centre, which takes the
rest: 900 - 1.08 - 5 x 12 - 4 x 184.248 = 101.9 um, where 1.08 um is the core
margin at the east end. The partition width follows from the 47 % starting
utilization. Cell area assumes 0.148 um\ :sup:`2` per cell, the mean of a
scan-flop-heavy ASAP7 netlist. Utilization is cell and macro area over core area,
measured on the synthesized netlist at the floorplan. The first estimate is
given below.

============  =======  ==========  ===========  ===============  ============
Region        Cells    Cell area   Macro area   Core area        Utilization
                       (um2)       (um2)        (um2)
============  =======  ==========  ===========  ===============  ============
Partition     29,000   4,292       5,899        181 x 120        46.9 %
                                                = 21,720
Top centre    15,000   2,220       2,107        80 x 120         45.1 %
                                                = 9,600
Channels      2,000    296         0            27,936           1.1 %
Die           133,000                           864 x 144
                                                = 124,416
============  =======  ==========  ===========  ===============  ============

A partition's macro area is 8 x 702.24 + 280.90 um\ :sup:`2`, and its core area
at 47 % would be 10,191 / 0.47 = 21,683 um\ :sup:`2`, which 181 x 120 um
covers. The eight banks take 133.8 um of the 181 um width. The remaining 47.2 um
holds the four pin channels, the gap for the readout and the macro halos. The
banks and the FIFO stand 42.0 and 33.6 um high, which leaves a band of at least
44.4 um for the datapath.

The figures of the first synthesis replace the estimate and are entered below.

==============================  ================  ================
Figure                          Partition         Top
==============================  ================  ================
Standard cells                  28,305            24,633
Outline (um)                    184.248 x 126     900 x 150
Utilization at the floorplan    47.0 %            46.3 % of centre
==============================  ================  ================

The top holds 24,633 standard cells against the planned 17,000, because the
spline unit alone takes 14,140 of them, and its operand selection and 50 value
registers with their clock gates make up most of the 5,300 cells beside its six
multipliers (about 1,270 cells each) and the basis weights.

7.3  Channels
~~~~~~~~~~~~~

The top routes horizontal wires only in the channels, because M7, the highest
layer that it routes across the partitions, is vertical. The tracks in a 12 um
channel are given below.

=======  ============  ============  ==============
Layer    Direction     Pitch (um)    Tracks in 12 um
=======  ============  ============  ==============
M4       horizontal    0.048         250
M5       vertical      0.048         250
M6       horizontal    0.064         187
M7       vertical      0.064         187
=======  ============  ============  ==============

A pose bus with its request wires is 193 + 34 = 227 wires, which takes 52 % of
the 437 horizontal tracks on M4 and M6. Two buses would not fit, and no channel
carries more than one. The buses of ``u_part1`` and ``u_part2`` cross the
vertical channel beside the centre. Those of ``u_part0`` and ``u_part3`` run in
the south channel under their neighbour and turn into the vertical channel that
faces their pose pins. The knot stream, the ring, the clock trunks, the reset
distribution and scan run in the north channel. The vertical channels carry
wires only, unless taps are placed there by script.

7.4  Partition floorplan
~~~~~~~~~~~~~~~~~~~~~~~~

Data flows from north to south inside a partition. The FIFO sits under the
point pins at the north edge. The transform and the two CORDIC pipelines fill
the band below it. The eight banks stand in a row along the south edge as four
face-to-face pairs, one bank MY and one R0, with a pin channel between the banks
of each pair. The image-update logic sits above the middle of the bank row, and
the readout mux and the image pins are in the gap at the middle of the south
edge. The pose and request pins are on the partition's east edge. The point,
ring, clock, reset and scan pins are on its north edge, with the clock pin near
the middle. A spare-cell group sits beside the image-update logic.

7.5  Top centre floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~

The three knot SRAMs stand along the north edge of the centre below the entry
of the knot stream, with the knot ingress beside them. The spline unit fills the
middle. The arbiter, the request inputs and the pose output registers sit along
the south edge and the sides, each register facing the partition that it
serves. A spare-cell group sits beside the arbiter.

7.6  Routing layers
~~~~~~~~~~~~~~~~~~~

The partition routes signals on M2 to M6 and has its supply pins on M6 straps.
The top routes signals on M2 to M7. Its grid crosses the partitions with M7
straps, which are joined to M8 straps that form the block's supply pins.

7.7  Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each level the cells are fed by M1 and M2 rails along the rows, M5 straps and
M6 straps, both at a 5.4 um pitch. Over the macros the M5 straps reach the
macros' M4 rails. The top adds M7 straps across the whole die, which land on the
partitions' M6 straps, and M8 straps as its supply pins. The top's M5 straps
first stood 10.8 um apart, which left 3.2 % of drop on the rails under the
spline unit's multipliers.

The static IR-drop limit is 3 % per rail. The drops of the two levels add, so
the limit is split 1.5 % to each level, which is 9.45 mV per rail at 0.63 V. The
top's share is measured from its M8 pins to the partitions' M6 pins and to the
centre's cells. The partition's share is measured from its M6 pins to its cells.
Macro power is counted as given below. Standard-cell power comes from the
activity of the sustained workload.

============================  ==========================  ==========  ==============
Region                        Macros                      Power       Current at
                                                                      0.63 V
============================  ==========================  ==========  ==============
Partition                     8 x 2.0 mW + 1 x 1.4 mW     17.4 mW     27.6 mA
Top centre                    3 x 2.0 mW                  6.0 mW      9.5 mA
Die                           4 partitions and centre     75.6 mW     120 mA
============================  ==========================  ==========  ==============

The measured drops are entered below, in percent of the typical corner's
0.7 V, at which the power is given. The partition's figure is the sign-off
command's worst of the two rails (run s4), entered for both. The top's figures come from the project's own
check (make check-ir-top, on the layout of commit 6433e2d), because the
command stops at the top on the register file's power. That check takes each
partition at its own run's 50.8 mW, the SRAMs at 2.0 mW, and the top's cells
at the simulated activity of the workload, propagated where the RTL's names
are not found in the netlist.

==============================  ================  ================
Figure                          Partition         Top
==============================  ================  ================
Worst static drop, VDD          0.78 %            1.29 %
Worst static drop, VSS          0.78 %            1.37 %
==============================  ================  ================

--------------------
8  Clock structure
--------------------

``clk`` enters at a west pin and runs in a buffered trunk along the north
channel to the centre. From there a symmetric spine feeds the centre logic and
the clock pins of ``u_part1`` and ``u_part2``, and then the clock pins of
``u_part0`` and ``u_part3``. All partitions have the same internal tree, and
mirroring keeps its delays. The spine therefore balances the four partition pins
against the centre's leaves.

The port registers of the top are the pose output and request input registers
in the centre and the port registers inside the partitions. Their clock
arrivals must lie within 30 ps of their mean. The 30 ps is taken out of the
half-cycle shares of section 9.2.

``ring_clk`` follows the same trunk with separate buffers. It has no skew
target, and its hold paths from node to node are fixed at the FF corner.

-------------------
9  Timing budgets
-------------------

9.1  Corners and uncertainty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is checked at SS, 0.63 V and 100 C, and hold at SS and FF, both with 5 %
OCV and extracted parasitics. The uncertainty is 28 ps for setup and 8 ps for
hold in both modes. Each path across a level boundary is one cycle with a flop
on each side, placed next to the pins.

9.2  Level split
~~~~~~~~~~~~~~~~

The budget of each path across the partition boundary is split as below, with
T = 938 ps. Each level's constraints carry the full uncertainty, which makes the
split conservative by 28 ps when it is checked by flat timing.

==========================================  ========================  ==================
Path                                        Top share                 Partition share
==========================================  ========================  ==================
``pose_*``, centre register to partition    0.50 T = 469 ps           0.50 T = 469 ps
``preq_*``, partition to request input      0.50 T = 469 ps           0.50 T = 469 ps
``pt_*``, top pin to partition register     375 ps outside            523 ps
                                            + 40 ps channel
``im_*``, partition register to top pin     40 ps channel             523 ps
                                            + 375 ps outside
``ring_*``                                  5 ns outside              5 ns
==========================================  ========================  ==================

The longest pose wire runs from the centre's south-west corner along the south
channel and up the channel between ``u_part0`` and ``u_part1``, about 320 um.
At about 0.40 ps/um on M6 with repeaters that is 128 ps, well inside the top's
469 ps less 28 ps of uncertainty and 30 ps of skew.

9.3  Partition port delays
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's port delays follow from the split, as listed below. The last
column is the time left inside the partition, the period less the delay and the
28 ps setup uncertainty.

=======================================================  =====  =====  ==========  ===============  ==========
Ports                                                    Dir    Mode   Delay (ps)  Derivation       Inside (ps)
=======================================================  =====  =====  ==========  ===============  ==========
``pose_valid``, ``pose_data``                            in     func   469         0.50 T           441
``preq_valid``, ``preq_time``, ``preq_frame``            out    func   469         0.50 T           441
``pt_tdata``, ``pt_tvalid``, ``pt_tlast``                in     func   415         375 + 40         495
``pt_tready``                                            out    func   415         375 + 40         495
``im_tdata``, ``im_tvalid``, ``im_tlast``, ``im_tuser``  out    func   415         40 + 375         495
``im_tready``                                            in     func   415         40 + 375         495
``ring_in_data``, ``ring_in_sof``                        in     func   5,000       half of 10 ns    4,972
``ring_out_data``, ``ring_out_sof``                      out    func   5,000       half of 10 ns    4,972
``rst_n``                                                in     func   469         0.50 T           441
``ring_rst_n``                                           in     func   5,000       half of 10 ns    4,972
``scan_in``, ``scan_out``                                both   shift  5,000       half of 10 ns    4,972
=======================================================  =====  =====  ==========  ===============  ==========

``scan_en`` is constant in each mode and is not timed. Budgets are taken at the
level's clock pin, and flat timing checks the sum across the boundary.

9.4  Top port delays
~~~~~~~~~~~~~~~~~~~~

The top's port delays are those of the requirement and are listed below.

============================================================  =====  =====  ==========
Ports                                                         Dir    Mode   Delay (ps)
============================================================  =====  =====  ==========
``ptN_tdata``, ``ptN_tvalid``, ``ptN_tlast``                  in     func   375
``ptN_tready``                                                out    func   375
``imN_tdata``, ``imN_tvalid``, ``imN_tlast``, ``imN_tuser``   out    func   375
``imN_tready``                                                in     func   375
``kn_tdata``, ``kn_tvalid``, ``kn_tlast``                     in     func   515
``kn_tready``                                                 out    func   515
``ring_in_data``, ``ring_in_sof``                             in     func   5,000
``ring_out_data``, ``ring_out_sof``                           out    func   5,000
``scan_in``, ``scan_out``                                     both   shift  5,000
============================================================  =====  =====  ==========

``rst_n`` and ``ring_rst_n`` are asynchronous and are not timed into the first
synchronizer flop, because that flop exists to resolve their arrival. From the
first flop on they are timed as ordinary paths.

9.5  Knot stream
~~~~~~~~~~~~~~~~

The knot stream is registered in the centre, 430 to 540 um of route from the
west pins (the run along the north channel and the drop into the centre). Its
wire budget is derived below. The last two entries are allowances.

=======================================================  ==========
Item                                                     ps
=======================================================  ==========
Period T                                                 938
Outside budget                                           -515
Setup uncertainty                                        -28
Setup and load-enable mux of the capture register        -60
5 % OCV on about 900 ps of on-chip data and clock path   -45
Left for the wire                                        290
=======================================================  ==========

On M6 with strong LVT repeaters the wire costs about 0.40 ps/um at SS, or
216 ps over 540 um, which leaves 74 ps. On M4, at about 0.57 ps/um, it costs
308 ps and misses by about 20 ps. The knot wires therefore run on M6 in the
north channel. ``kn_tready`` takes the same route in the other direction under
the same budget. If routed timing of ``kn_*`` fails, a register stage is added
at the west end on a clock branch that is delay-matched to the centre.

------------------------
10  Cells and Vt
------------------------

Flops and the clock tree use LVT cells. Logic uses LVT by default, RVT where
slack allows and SLVT on critical paths. SLVT cells must stay at or below 32 %
of the cells of each level. Synthesis is hierarchical, and cells keep the name
of their module. The shares measured on the routed layouts of runs p6 and t5
are entered below.

==============================  ================  ================
Figure                          Partition         Top
==============================  ================  ================
SLVT share of cells             10.9 %            7.7 %
SLVT share, whole die           n/a               10.2 %
==============================  ================  ================

---------------------------------
11  Scan and clock gating
---------------------------------

11.1  Scan
~~~~~~~~~~

Every flop is scanned. The RTL carries the scan ports with the outputs tied
low. Each partition has eight chains of balanced length, stitched by the
partition's flow, and each chain ends on a flop that drives ``scan_out[i]``
through a port buffer. The top has eight chains, ``scan_in[i]`` to
``scan_out[i]``. The top's RTL wires chain i through ``u_part0``, ``u_part1``,
``u_part2`` and ``u_part3`` in floorplan order, with each partition's
``scan_out[i]`` driving the next partition's ``scan_in[i]``. The top's flow
then stitches the centre's own segment of chain i between ``u_part3``'s
``scan_out[i]`` and the ``scan_out[i]`` pin. The chain wires thus run east
along the north channel and back through the centre to the west pins.

The partitions and the centre's segments are all clocked by ``clk``, so the
links between partitions and into the centre carry no lockup latch. Their hold
is repaired by the top's flow as for any other path. A lockup latch stands
only where a segment passes from ``clk`` flops to ``ring_clk`` flops or back,
which happens in chain 7 of each level, on both sides of that level's
``ring_clk`` flops. The chain lengths measured by the shift simulations of
layouts p6 and t5 are entered below. A top chain passes 4 x 659 partition
flops and 742 of the centre's, and chain 7 also the centre's 86 ``ring_clk``
flops.

==============================  ================  ================
Figure                          Partition         Top (through)
==============================  ================  ================
Longest chain, flops            659               3,464
Shortest chain, flops           659               3,378
Lockup latches on chain 7       2                 10
==============================  ================  ================

11.2  Clock gating
~~~~~~~~~~~~~~~~~~

Pipeline stages are clocked through ``rip_clock_gate`` per register group with a
valid- or stall-based enable. ``scan_en`` drives the test enable of each gate.
``scan_en`` must be held at 0 in functional mode. While it is high every gate
is open, so registers that keep their contents through a closed gate (stalled
stages, write-buffer entries and queue slots) load in every cycle, and the
design's state is undefined until a core reset, after which the host
configures the block and reloads the knots.
The stall of the image update acts through these gates. Section 2.2 states the
rule for gated flops in reset.

-----------------------
12  Later changes
-----------------------

12.1  Freeze and reserve
~~~~~~~~~~~~~~~~~~~~~~~~

At netlist freeze the floorplan, macros, power grid and clock tree are frozen.
Each ECO may add cells and may move at most 2 % of its level's standard cells.
New flops join existing clock leaves and scan chains. Each ECO is a script on
the frozen database, with its RTL change as a patch, and both revisions ship,
alone and in every combination that the approvals can call for, each with a
sign-off run of its own.
To leave room for both, the base revision keeps at least 100 ps of slack on the
merge loop, places spare-cell groups beside the image-update logic and beside
the arbiter, and reads the top's flags through a crossing to which a new bit can
be added. A metal-only change such as ECO c moves no cell at all. The figures
are entered below.

==============================  ================  ================
Figure                          Limit             Value
==============================  ================  ================
Merge-loop slack, base          100 ps or more    153.6 ps (p6)
Moved cells, ECO a              2 % or less       0 of 32,821 (m3)
Moved cells, ECO b              2 % or less       0 of 41,276 (m11)
Moved cells, ECO c              0                 0 of 32,821 (ec1)
Moved cells, ECO a with ECO c   0                 0 of 32,821 (ec9)
Moved cells, ECO a with ECO b   2 % or less       0 (ea1 and m11)
Moved cells, all three          2 % or less       0 (ec9 and m11)
==============================  ================  ================

12.2  ECO a (partition)
~~~~~~~~~~~~~~~~~~~~~~~

ECO a lets a live-sweep point replace an older-sweep cell that is up to two
range LSBs farther. A point with range code rc and live flag 1 replaces its cell
when any of these holds:

* the cell is stale,
* the cell's range code is larger than rc (the base rule),
* the cell is not stale, its live flag is 0 and rc is at most the cell's range
  code plus 2.

Points with live flag 0 follow the base rule. The change stays inside the
single-cycle update loop.

12.3  ECO b (top)
~~~~~~~~~~~~~~~~~

ECO b makes a request wait when its timestamp t is more than one knot interval
past the newest knot's time. With the segment n' placed in the window of the
Narew-RIP Interface Specification, section 7.1, a request waits while
n' - NEWEST >= 2, or n' - NEWEST = 1 with any of the K low bits of t set, and
it sets the sticky flag ``KNOT_WAIT`` when it starts to wait. A request whose
four knots are usable is therefore never held.

The wait compares n' with the NEWEST of the cycle being checked, and n' stays
as it was placed when the header was taken (or, with no knot stored then, when
the first knot was stored), whatever knots are stored while the
request is held in its partition or pending at the arbiter. At every K from 1
to 31 a waiting request therefore resumes once knot n' is stored, or knot
n' - 1 when none of the K low bits of t is set, and the base rules then clamp
and evaluate it. A request whose header was taken while it was within one
interval of the newest knot never waits.

A waiting request is passed over by the round-robin, and the other partitions
are still served. All other requests follow the base rules, clamping included.
A request up to one interval past the newest knot is therefore still clamped
and evaluated. While fewer than four knots are stored a request waits under the
base rule and does not set ``KNOT_WAIT``. It sets the flag once four are
stored, if it is then more than one interval past the newest knot.

12.4  ECO c (partition, metal-only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO c drops a point whose range code rc is below 8 and counts it in
``DROPPED_POINTS``, as a point outside the image or with rc >= 0x3FFF is
dropped and counted. Such a point lies under 64 mm from the sensor's origin
and is a return from the sensor's own cover window, for example water or dirt
on it. The bound assumes that the cover window lies within 64 mm of the
sensor's origin, and integration is to confirm this for each sensor.
End-of-frame markers and all other points follow the base rules.

In the base, such a point is kept and, being nearer than any real return,
holds its cell for the rest of the frame whenever its direction falls inside
the image window. A point at exactly (0, 0, 0) is already dropped by the base
whenever the elevation window does not reach about 99.9 degrees, because both
CORDIC pipelines then end at z = 290,924.

ECO c is made after the base layers are fixed. No cell is added, removed or
moved, and the spare-cell group beside the image-update logic is wired in the
masks up to M4. Only the nets whose pins change are routed, except where
another revision's wires cover the group: there the nets that cross the
group's outline and lie wholly in M1 to M4 are routed again with them, and
every layer above M4 stays. The same change is applied to the base partition and to the
ECO-a partition, since ECO a touches neither the cell map nor the spare cells,
and every combination that ships is signed off. The table below gives the
combinations.

==================  ==================  ==================  ==================
Combination         Partition           Top                 Sign-off names
==================  ==================  ==================  ==================
ECO c               base with ECO c     base                ``rip_part-eco_c``,
                                                            ``rip_top-eco_c``
ECO a and c         ECO a with ECO c    base                ``rip_part-eco_ac``,
                                                            ``rip_top-eco_ac``
ECO b and c         base with ECO c     ECO b               ``rip_part-eco_c``,
                                                            ``rip_top-eco_bc``
ECO a, b and c      ECO a with ECO c    ECO b               ``rip_part-eco_ac``,
                                                            ``rip_top-eco_abc``
==================  ==================  ==================  ==================

ECO a and ECO b without ECO c ship as the ECO-a partition under the ECO-b top
(``rip_part-eco_a``, ``rip_top-eco_ab``).
