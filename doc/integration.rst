============================
Narew-RIP Integration Notes
============================

--------------
1  Block
--------------

Narew-RIP is a hard block that fills the floorplan slot between the lidar
ingest DMA to the north and the NPU feature buffer to the south. It takes four
point streams on its north edge, returns four range images on its south edge
and takes the knot stream, the configuration ring, the clocks, the resets and
scan on its west edge. It is handed over as GDS, LEF, Liberty, netlist, SPEF
and SDC views. The outline and the pin sides are listed below.

==============  =================================================================
Item            Value
==============  =================================================================
Outline         900 x 150 um (135,000 um2), a 6:1 rectangle
West edge       122 signal pins on M4: knot stream, ring, clocks, resets, scan
North edge      268 signal pins on M5: point streams ``pt0_*`` to ``pt3_*``
South edge      272 signal pins on M5: image streams ``im0_*`` to ``im3_*``
East edge       no pins
Supply          ``VDD`` and ``VSS`` as horizontal M8 straps across the block
Signal routing  M2 to M7
==============  =================================================================

The ports are specified in the Narew-RIP Interface Specification, section 1,
and their budgets in the Narew-RIP Specification, section 9.4.

--------------
2  Pin order
--------------

2.1  West edge
~~~~~~~~~~~~~~

The pin order in this section is taken from ``build/rip_top/rip_top.pins``,
which ``make pin-order`` writes from the routed DEF of the top. Pins are counted
from the south end of the west edge and from the west end of the north and
south edges. That file also gives the position of every pin.

The west pins stand 0.384 um apart in the northern third of the edge, below the
north channel that carries them into the block. Their order is given below.

============  ==============================================  =====  ====================
Order         Pins                                            Layer  y (um)
============  ==============================================  =====  ====================
1 to 8        ``scan_out[7]`` to ``scan_out[0]``              M4     97.548 to 100.236
9 to 16       ``scan_in[7]`` to ``scan_in[0]``                M4     100.620 to 103.308
17            ``scan_en``                                     M4     103.692
18            ``ring_out_sof``                                M4     104.076
19 to 34      ``ring_out_data[15]`` to ``ring_out_data[0]``   M4     104.460 to 110.220
35            ``ring_in_sof``                                 M4     110.604
36 to 51      ``ring_in_data[15]`` to ``ring_in_data[0]``     M4     110.988 to 116.748
52            ``ring_rst_n``                                  M4     117.132
53            ``rst_n``                                       M4     117.516
54            ``ring_clk``                                    M4     117.900
55            ``clk``                                         M4     118.284
56            ``kn_tvalid``                                   M4     118.668
57            ``kn_tready``                                   M4     119.052
58            ``kn_tlast``                                    M4     119.436
59 to 122     ``kn_tdata[63]`` to ``kn_tdata[0]``             M4     119.820 to 144.012
============  ==============================================  =====  ====================

2.2  North and south edges
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream pin stands straight above or below the matching pin of its
partition, 0.192 um from its neighbours. The streams therefore appear from west
to east in the order 0, 1, 2, 3. ``u_part2`` and ``u_part3`` are mirrored, and
their groups run in the opposite direction. The order is given below.

======  ============  ==============================================  =====  ====================
Edge    Order         Pins                                            Layer  x (um)
======  ============  ==============================================  =====  ====================
north   1 to 64       ``pt0_tdata[0]`` to ``pt0_tdata[63]``           M5     97.788 to 109.884
north   65 to 67      ``pt0_tlast``, ``pt0_tready``, ``pt0_tvalid``   M5     110.076 to 110.460
north   68 to 131     ``pt1_tdata[0]`` to ``pt1_tdata[63]``           M5     294.012 to 306.108
north   132 to 134    ``pt1_tlast``, ``pt1_tready``, ``pt1_tvalid``   M5     306.300 to 306.684
north   135 to 137    ``pt2_tvalid``, ``pt2_tready``, ``pt2_tlast``   M5     604.140 to 604.524
north   138 to 201    ``pt2_tdata[63]`` to ``pt2_tdata[0]``           M5     604.716 to 616.812
north   202 to 204    ``pt3_tvalid``, ``pt3_tready``, ``pt3_tlast``   M5     800.364 to 800.748
north   205 to 268    ``pt3_tdata[63]`` to ``pt3_tdata[0]``           M5     800.940 to 813.036
south   1 to 64       ``im0_tdata[0]`` to ``im0_tdata[63]``           M5     97.692 to 109.788
south   65 to 68      ``im0_tlast``, ``im0_tready``, ``im0_tuser``,   M5     109.980 to 110.556
                      ``im0_tvalid``
south   69 to 132     ``im1_tdata[0]`` to ``im1_tdata[63]``           M5     293.916 to 306.012
south   133 to 136    ``im1_tlast``, ``im1_tready``, ``im1_tuser``,   M5     306.204 to 306.780
                      ``im1_tvalid``
south   137 to 140    ``im2_tvalid``, ``im2_tuser``, ``im2_tready``,  M5     604.044 to 604.620
                      ``im2_tlast``
south   141 to 204    ``im2_tdata[63]`` to ``im2_tdata[0]``           M5     604.812 to 616.908
south   205 to 208    ``im3_tvalid``, ``im3_tuser``, ``im3_tready``,  M5     800.268 to 800.844
                      ``im3_tlast``
south   209 to 272    ``im3_tdata[63]`` to ``im3_tdata[0]``           M5     801.036 to 813.132
======  ============  ==============================================  =====  ====================

-------------
3  Clocks
-------------

Both clocks enter on the west edge and are asynchronous to each other. They
are listed below.

==============  ==============  ===========  ======================================
Clock           Functional      Scan shift   Source
==============  ==============  ===========  ======================================
``clk``         1,066 MHz       100 MHz      the LPDDR5X-8533 command clock, which
                                             also clocks the point sources
``ring_clk``    100 MHz         100 MHz      any source
==============  ==============  ===========  ======================================

The insertion delay of each clock, from the pin to the top's registers, is
given below as the mean clock arrival that the sign-off command's clock check
reported in run m11, for the base top's layout t11 and for the ECO-b top built
on it. Registers inside the partitions are not counted. The tops with ECO-a
and ECO-c partitions use the layout of the top they are built on and read the
same.

==============  ==============  ==============  ==============  ==============
Clock           Base top, SS    Base top, FF    ECO-b top, SS   ECO-b top, FF
==============  ==============  ==============  ==============  ==============
``clk``         719.0 ps        443.9 ps        725.8 ps        447.8 ps
``ring_clk``    519.8 ps        333.5 ps        523.7 ps        336.2 ps
==============  ==============  ==============  ==============  ==============

In scan shift ``scan_en`` is high, and it must be low in functional operation.
Both clocks must run during either reset.

------------------------------------------
4  Reset and configuration
------------------------------------------

4.1  Reset sequence
~~~~~~~~~~~~~~~~~~~

Both resets are active low and may be asserted asynchronously. The block
synchronizes them. Each must be held low for at least the length below, which
the Narew-RIP Specification, section 2.5, derives from the ring bridges.

==============  ==================================  ==============  ==============
Reset           Minimum length                      Functional      Scan shift
==============  ==================================  ==============  ==============
``rst_n``       64 ``clk`` and 4 ``ring_clk``       60 ns           640 ns
``ring_rst_n``  4 ``ring_clk`` and 8 ``clk``        40 ns           80 ns
==============  ==================================  ==============  ==============

After power-up, or to restart the block, the following sequence is used.

1. Assert ``rst_n`` and ``ring_rst_n`` with both clocks running, and hold each
   for at least its minimum length.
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
   the top, where the commit hold protects them. If frame F has no group, the
   step ends instead when the partition's ``STATUS``, read after step 1, shows
   bits 4 and 5 at 0.
3. Write ``REF_STAGE0`` to ``REF_STAGE11`` and then ``REF_COMMIT`` with sensor s
   and parity 1 - p. If the pose is still in use the commit is held, and write
   and read frames to node 2 return retry until it is done.
4. All of this must be done before the end-of-frame marker of frame F is
   offered on the point stream.

A ``REF_COMMIT`` frame returns done before the copy is made, and a ring reset
cancels a held commit (Narew-RIP Specification, section 2.4). After a ring
reset, read the pose back from ``REF_POSE`` and commit it again if it differs.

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

-------------
5  Scan
-------------

The scan ports are ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` on the
west edge. Chain i runs from ``scan_in[i]`` through chain i of ``u_part0``,
``u_part1``, ``u_part2`` and ``u_part3``, and then through the centre's own
segment back to ``scan_out[i]``. Every flop is on a chain. The only lockup
latches stand where chain 7 enters and leaves the ``ring_clk`` flops, two in
each partition and two in the centre. Both clocks shift at 10 ns with
``scan_en`` high. The chain lengths measured by the shift simulation of layout
t5 are listed below.

==================================  ======  ===================================
Chain                               Count   Length
==================================  ======  ===================================
Partition, inside ``rip_part``      8       659 flops each
Block, ``scan_in`` to ``scan_out``  8       3,378 flops, chain 7 3,464 flops
==================================  ======  ===================================

In the ECO-b revision the 14 new registers of the top join chains 1, 3 and
5, which become 3,387, 3,380 and 3,381 flops long (27,124 scan flops in all,
shift simulation of the ECO-b layout). ECO a adds no register.

-------------
6  Power
-------------

Power is given at the sustained workload of the testbench, in which all four
partitions take one point per cycle in groups of 114 points, at the typical
corner. The 256 x 64 SRAMs have typical-only views, and every macro is counted
at the power given in the Narew-RIP Specification, section 7.7. Every figure
that includes the macros is therefore an estimate. The figures are listed
below.

==========================  ==========================  ==================
Part                        Power                       Source
==========================  ==========================  ==================
One partition               50.74 mW, estimate          run m2 (partition)
Four partitions             203.0 mW, estimate          run m2, times four
Top centre                  22.2 mW, estimate           run m2, block less four partitions
Block                       225.2 mW, estimate          run m2 (top)
==========================  ==========================  ==================

The block figure is the top's sign-off power, in which each partition counts
with its own run's power; the centre is the difference. The ECO revisions'
figures are in the run record.

-------------
7  Revisions
-------------

The block is built in revisions from one repository. Each revision is a
separate build with its own GDS, netlist, SPEF and timing views. The outline,
the pins and the register addresses are the same in all of them. The revisions
are listed below.

==========  ==========  ==========  =====================================================
Revision    Partition   Top         Change seen at the ports
==========  ==========  ==========  =====================================================
base        base        base
ECO a       ECO a       base        a live-sweep point also replaces an older-sweep cell
                                    up to two range LSBs farther (Narew-RIP
                                    Specification, section 12.2)
ECO b       base        ECO b       a request more than one knot interval past the
                                    newest knot waits for its knot and sets
                                    ``FLAGS.KNOT_WAIT`` (Narew-RIP Specification,
                                    section 12.3)
ECO c       ECO c       base        a point with a range code below 8 is dropped and
                                    counted in ``DROPPED_POINTS`` (Narew-RIP
                                    Specification, section 12.4)
ECO a, b    ECO a       ECO b       the changes of ECO a and ECO b
ECO a, c    ECO a, c    base        the changes of ECO a and ECO c
ECO b, c    ECO c       ECO b       the changes of ECO b and ECO c
all three   ECO a, c    ECO b       all three changes
==========  ==========  ==========  =====================================================

ECO a changes only the partition and ECO b only the top, and each is applied to
the frozen database of its own level. The two can therefore ship independently
or together.
ECO a is chosen once the perception customer accepts the wider replacement rule
after its ghosting review, and ECO b once the localization team approves the
knot-latency contract. The revision cannot be read on the ring, because bit 3
of ``FLAGS`` reads 0 in the base top and also in ECO b until a request waits.

Under ECO b a waiting request holds the pose of its group. The partition then
stops taking points once its FIFO is full and resumes when the covering knot is
stored, at every K, while the other partitions are still served. The wait is avoided when
the newest knot lies no more than one knot interval before the timestamps of
the groups. A waiting request keeps its reference pose in use, so a
``REF_COMMIT`` to that pose is accepted and then held, and node 2 answers retry
to every later frame, until the covering knot is stored and the request issues
(Narew-RIP Interface Specification, sections 9.2 and 10.3). The ECO-b
testbench covers this in its commit-wait case.

ECO c is a metal-only change of the partition. No cell is added, removed,
moved or resized. On the base partition only the wires and vias of the 23 nets
whose pins it moves are drawn anew. On the ECO-a partition, whose wires cover
the spare group, 37 further nets that cross the group and lie wholly in M1 to
M4 are drawn anew with them. In both revisions the masks that change are M1,
V1, M2, V2, M3, V3 and M4; V4 and every mask above it, and every base layer,
are those of the partition that the change starts from. ECO c is chosen once integration confirms that the sensor's cover
window lies within 64 mm of its origin. A combination is chosen by the approvals
that it needs, as follows.

==================  ==========  ==========  ============================================
Approved            Partition   Top         Sign-off runs
==================  ==========  ==========  ============================================
none                base        base        ``rip_part``, ``rip_top``
ECO a               ECO a       base        ``rip_part-eco_a``, ``rip_top-eco_a``
ECO b               base        ECO b       ``rip_part``, ``rip_top-eco_b``
ECO c               ECO c       base        ``rip_part-eco_c``, ``rip_top-eco_c``
ECO a and ECO b     ECO a       ECO b       ``rip_part-eco_a``, ``rip_top-eco_ab``
ECO a and ECO c     ECO a, c    base        ``rip_part-eco_ac``, ``rip_top-eco_ac``
ECO b and ECO c     ECO c       ECO b       ``rip_part-eco_c``, ``rip_top-eco_bc``
all three           ECO a, c    ECO b       ``rip_part-eco_ac``, ``rip_top-eco_abc``
==================  ==========  ==========  ============================================

Every combination is handed off in a folder of its own (``make handoff``,
``build/handoff/eco_ab`` and so on), with the partition of its own revision
and the top's stream merging that partition. The tops of ECO a and ECO b
together, and of all three, have their own testbench (``make bench-eco-ab``,
``make bench-eco-abc``). In it a partition held by an ECO-b knot wait still
follows ECO a's replacement rule once the wait ends, and under all three a
point below range code 8 in a held group is dropped and counted only when the
group resumes.

The masks that ECO c changes, in shapes removed and added against the
partition that it starts from, are below (``runs/eco_c.rst``).

========  ======================  ======================
Mask      On the base partition   On the ECO-a partition
========  ======================  ======================
M1        27 and 37               89 and 97
V1        27 and 37               89 and 97
M2        122 and 244             485 and 887
V2        34 and 110              180 and 427
M3        70 and 601              419 and 1,441
V3        3 and 276               61 and 476
M4        5 and 421               105 and 743
========  ======================  ======================

With ECO c, ECO a's replacement rule at range codes below 2 cannot be
reached, since those points are dropped first; the combination's testbench
covers the rule at the lowest codes kept, 8 to 11.

7.1  Spare cells
~~~~~~~~~~~~~~~~

Each level has one group of 22 spare cells and a tie-low cell, placed after
global placement beside the logic that a later change is most likely to touch.
The spares before and after ECO c are listed below.

===================  ===========================  ======  ======  ======
Group                Cells                        Before  Used    Left
===================  ===========================  ======  ======  ======
``spare_image_*``    NAND2x1                      4       4       0
(partition, beside   NOR2x1                       4       3       1
the image update)    AND2x2                       2       2       0
                     AO22x1                       2       1       1
                     AOI22x1, XOR2x1, OR2x2,      10      0       10
                     INVx2, BUFx2 (2 each)
``spare_arbiter_*``  the same mix                 22      0       22
(top, beside the
arbiter)
===================  ===========================  ======  ======  ======

The 12 spares left in the partition can still carry a change of about three
gates, such as a gating term on an existing signal, a polarity fix, an XOR of
two signals or a buffer on a long net, but no further compare of a multi-bit
field, because no NAND2 and one NOR2 are left. The top's group is untouched.
For the next base revision, a group of 22 cells in a partition of about 28,000
cells (0.08 %) is thin: ECO c alone took 10 of them. The group also needs
routing room over it, since the wires of a later functional ECO can close its
pins, as ECO a's did: on the ECO-a partition the change routed only once the
37 nets over the group were routed again with it.

------------------------
8  Restrictions
------------------------

The block relies on the user for the following rules.

* Do not change ``AZ_ORIGIN``, ``EL_ORIGIN`` or ``BIN_SHIFT`` while the
  partition is enabled, except between the end of a readout and the first point
  of the next frame.
* Do not write the top ``CTRL``, ``KNOT_BASE_LO`` or ``KNOT_BASE_HI`` while
  knots are being sent or while a partition holds a group whose pose has not
  been sent. K must be 1 to 31.
* For K of 25 and more, send no group whose timestamp is older than
  2\ :sup:`32 - K` - 3 segments below the newest knot when its header is
  sent. Its timestamp then names a newer segment of the window (Narew-RIP
  Interface Specification, section 7.1). Knots stored while the group waits
  in its partition do not move it.
* Do not commit a reference pose to the parity in use. The commit is held until
  the pose is free, and write and read frames to node 2 get retry meanwhile.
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
