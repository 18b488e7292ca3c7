============================
Narew-RIP Integration Notes
============================

--------------
1  Block
--------------

Narew-RIP is a hard block of 900 x 150 um that fills the floorplan slot between
the lidar ingest DMA to the north and the NPU feature buffer to the south. It
takes four point streams on its north edge, returns four range images on its
south edge and takes the knot stream, the configuration ring, the clocks, the
resets and scan on its west edge. The block routes signals up to M7 and
presents its supply as VDD and VSS straps on M8. It is handed over as GDS, LEF,
Liberty, netlist, SPEF and SDC views.

The ports are specified in the Narew-RIP Interface Specification, section 1,
and their budgets in the Narew-RIP Specification, section 9.4.

--------------
2  Pin order
--------------

2.1  West edge
~~~~~~~~~~~~~~

The west pins lie in the northern part of the edge, beside the north channel
that carries them into the block. Their order from north to south is given
below. Buses run from bit 0 to the highest bit in the same direction.

=====  ==========================================================
Order  Pins
=====  ==========================================================
1      ``kn_tvalid``, ``kn_tlast``, ``kn_tready``, ``kn_tdata[0..63]``
2      ``clk``
3      ``ring_clk``
4      ``rst_n``, ``ring_rst_n``
5      ``ring_in_sof``, ``ring_in_data[0..15]``
6      ``ring_out_sof``, ``ring_out_data[0..15]``
7      ``scan_en``, ``scan_in[0..7]``, ``scan_out[0..7]``
=====  ==========================================================

2.2  North and south edges
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream's pins sit straight above or below the pins of its partition, so
the streams appear from west to east in the order 0, 1, 2, 3. The pins of each
group are listed below in their order along the edge.

======  ======================================================================
Edge    Group, in pin order
======  ======================================================================
north   ``ptN_tvalid``, ``ptN_tlast``, ``ptN_tready``, ``ptN_tdata[0..63]``
south   ``imN_tvalid``, ``imN_tlast``, ``imN_tuser``, ``imN_tready``,
        ``imN_tdata[0..63]``
======  ======================================================================

For N = 0 and 1 a group runs from west to east. The partitions ``u_part2`` and
``u_part3`` are mirrored, and for N = 2 and 3 a group runs from east to west.
Exact pin coordinates are given by the LEF view.

-------------
3  Clocks
-------------

The clocks are listed below.

==============  ==============  ===========================================================
Clock           Frequency       Source
==============  ==============  ===========================================================
``clk``         1,066 MHz       the LPDDR5X-8533 command clock, which also clocks
                                the point sources
``ring_clk``    100 MHz         any source, asynchronous to ``clk``
==============  ==============  ===========================================================

In scan shift both clocks run at 10 ns with ``scan_en`` high. ``scan_en`` must
be low in functional operation. Both clocks must run during either reset.

------------------------------------------
4  Reset and configuration
------------------------------------------

4.1  Reset sequence
~~~~~~~~~~~~~~~~~~~

Both resets are active low and may be asserted asynchronously. The block
synchronizes them. After power-up, or to restart the block, the following
sequence is used.

1. Assert ``rst_n`` and ``ring_rst_n`` with both clocks running. Hold each for
   at least its minimum length (Narew-RIP Specification, section 2.5), which is
   64 ``clk`` and 4 ``ring_clk`` cycles for ``rst_n`` and 4 ``ring_clk`` and
   8 ``clk`` cycles for ``ring_rst_n``.
2. Release both. The block leaves reset four cycles of each clock later.
3. Send ring frames. Frames to a node whose core side has not yet left reset
   come back with retry status and are repeated.

Beats offered in the cycles just after a reset is asserted may be accepted and
then lost. Sources must restart their streams after a reset, with a header on
the point streams and with beat 0 of a knot on the knot stream. A core reset
returns the configuration registers to their reset values, and the
configuration below must be written again.

4.2  Configuration order
~~~~~~~~~~~~~~~~~~~~~~~~

The block is configured on the ring in the following order. The registers are
defined in the Narew-RIP Interface Specification, section 10.

1. Top (node 2): write ``CTRL`` if K differs from 20, then ``KNOT_BASE_LO`` and
   ``KNOT_BASE_HI``. The write to ``KNOT_BASE_HI`` empties the knot store, so
   it comes last.
2. Reference poses: for each sensor s write ``REF_STAGE0`` to ``REF_STAGE11``,
   then ``REF_COMMIT`` with sensor s and parity 0. The ingress parity is 0
   after reset, and the first frame uses parity 0.
3. Start the knot stream with the knot whose segment number is ``KNOT_BASE``.
   Pose requests wait until four knots are stored.
4. For each partition (nodes 0, 1, 3 and 4): read ``STATUS`` until bit 2 (init
   done) is 1, write ``AZ_ORIGIN``, ``EL_ORIGIN`` and ``BIN_SHIFT``, and write
   ``CTRL.enable`` last. The partition accepts points only after enable.
5. Start the point streams.

4.3  Reference pose for the next frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sensor has two reference poses, one for each frame parity. While frame F
runs with parity p, the pose for frame F+1 is written to parity 1 - p, which is
not in use, by the following steps.

1. Read p from bit 0 of the partition's ``STATUS`` (its ingress parity).
2. Read ``SENSOR_STATUS`` until bit s, the parity of the sensor's last request
   at the top, equals p. All requests of the earlier frame have then reached
   the top, where the commit hold protects them.
3. Write ``REF_STAGE0`` to ``REF_STAGE11`` and then ``REF_COMMIT`` with sensor s
   and parity 1 - p. If the pose is still in use the commit is held, and frames
   to node 2 return retry until it is done.
4. All of this must be done before the end-of-frame marker of frame F is
   offered on the point stream.

4.4  Ring access
~~~~~~~~~~~~~~~~

A frame is sent with hop equal to the node number (0 to 4) and status 00, and
it returns on ``ring_out`` five ``ring_clk`` cycles later with the status set.
A write needs one frame. A read needs a read frame, which starts the access,
and then fetch frames until one returns done with the data. A frame that
returns retry is sent again. The frame format and the outcomes are given in the
Narew-RIP Interface Specification, section 9.

``NEWEST_LO`` and ``NEWEST_HI`` are read by two frames and can change in
between. The host therefore reads ``NEWEST_HI``, ``NEWEST_LO`` and ``NEWEST_HI``
again and repeats until both high reads agree.

------------------------
5  Restrictions
------------------------

The block relies on the user for the following rules.

* Do not change ``AZ_ORIGIN``, ``EL_ORIGIN`` or ``BIN_SHIFT`` while the
  partition is enabled, except between the end of a readout and the first point
  of the next frame.
* Do not write the top ``CTRL``, ``KNOT_BASE_LO`` or ``KNOT_BASE_HI`` while
  knots are being sent or pose requests are pending. K must be 1 to 31.
* Do not commit a reference pose to the parity in use. The commit is held until
  the pose is free, and the ring to node 2 is blocked meanwhile.
* Do not send a header inside a group, and do not send point beats without a
  header. Stray points are discarded and counted.
* Do not send knots out of order. A knot ahead of the expected one restarts the
  store, and an older one is discarded.
* Do not send a hop above 4. Such a frame returns unhandled with status 00.
* Do not stop a clock during a reset, and do not release a reset before its
  minimum length.
* Do not drive ``scan_en`` high in functional operation.

Holding ``imN_tready`` low is allowed. The readout waits, the FIFO fills and
the partition stops accepting points until the readout resumes.
