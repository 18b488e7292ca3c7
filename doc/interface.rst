===================================
Narew-RIP Interface Specification
===================================

------------
1  Ports
------------

1.1  Top ports
~~~~~~~~~~~~~~

The ports of ``rip_top`` are listed below. N is 0 to 3, and stream N belongs to
partition ``u_partN``. The port budgets are given in the Narew-RIP
Specification, section 9.4.

=================================================  ====  =====  ======  ============
Port                                               Dir   Width  Edge    Clock
=================================================  ====  =====  ======  ============
``clk``                                            in    1      west
``ring_clk``                                       in    1      west
``rst_n``                                          in    1      west    asynchronous
``ring_rst_n``                                     in    1      west    asynchronous
``scan_en``                                        in    1      west
``scan_in``                                        in    8      west    shift
``scan_out``                                       out   8      west    shift
``kn_tdata``                                       in    64     west    ``clk``
``kn_tvalid``, ``kn_tlast``                        in    1      west    ``clk``
``kn_tready``                                      out   1      west    ``clk``
``ring_in_data``                                   in    16     west    ``ring_clk``
``ring_in_sof``                                    in    1      west    ``ring_clk``
``ring_out_data``                                  out   16     west    ``ring_clk``
``ring_out_sof``                                   out   1      west    ``ring_clk``
``ptN_tdata``                                      in    64     north   ``clk``
``ptN_tvalid``, ``ptN_tlast``                      in    1      north   ``clk``
``ptN_tready``                                     out   1      north   ``clk``
``imN_tdata``                                      out   64     south   ``clk``
``imN_tvalid``, ``imN_tlast``, ``imN_tuser``       out   1      south   ``clk``
``imN_tready``                                     in    1      south   ``clk``
=================================================  ====  =====  ======  ============

1.2  Partition ports
~~~~~~~~~~~~~~~~~~~~

The ports of ``rip_part`` are listed below. Edges are those of the partition
before mirroring. The port delays are given in the Narew-RIP Specification,
section 9.3.

=================================================  ====  =====  ======  ============
Port                                               Dir   Width  Edge    Clock
=================================================  ====  =====  ======  ============
``clk``, ``ring_clk``                              in    1      north
``rst_n``                                          in    1      north   ``clk``
``ring_rst_n``                                     in    1      north   ``ring_clk``
``scan_en``                                        in    1      north
``scan_in``                                        in    8      north   shift
``scan_out``                                       out   8      north   shift
``pt_tdata``                                       in    64     north   ``clk``
``pt_tvalid``, ``pt_tlast``                        in    1      north   ``clk``
``pt_tready``                                      out   1      north   ``clk``
``ring_in_data``                                   in    16     north   ``ring_clk``
``ring_in_sof``                                    in    1      north   ``ring_clk``
``ring_out_data``                                  out   16     north   ``ring_clk``
``ring_out_sof``                                   out   1      north   ``ring_clk``
``im_tdata``                                       out   64     south   ``clk``
``im_tvalid``, ``im_tlast``, ``im_tuser``          out   1      south   ``clk``
``im_tready``                                      in    1      south   ``clk``
``preq_valid``                                     out   1      east    ``clk``
``preq_time``                                      out   32     east    ``clk``
``preq_frame``                                     out   1      east    ``clk``
``pose_valid``                                     in    1      east    ``clk``
``pose_data``                                      in    192    east    ``clk``
=================================================  ====  =====  ======  ============

1.3  Port rules
~~~~~~~~~~~~~~~

Each partition port is registered next to the pin, and a path across the
boundary has a flop on each side. ``pt_tready`` and ``kn_tready`` are functions
of registered state only and have no combinational path from ``tvalid`` or
``tdata``. The image stream outputs come straight from flops. A stream transfer
takes place at a rising edge of ``clk`` with ``tvalid`` and ``tready`` both
high. In the RTL ``scan_out`` is tied low, and the stitched netlist drives it.
Port behaviour around a reset is given in the Narew-RIP Specification,
section 2.2.

-----------------
2  Point stream
-----------------

2.1  Beats and groups
~~~~~~~~~~~~~~~~~~~~~

A group is one header beat and then its point beats, with ``pt_tlast`` on the
last beat. The header beat is laid out as follows.

=========  ===================  ==========================================
Bits       Field                Format
=========  ===================  ==========================================
[31:0]     timestamp            unsigned ticks
[32]       live                 1 for a point of the live sweep
[33]       end of frame         used only in a header-only group
[62:34]    ignored
[63]       header               1
=========  ===================  ==========================================

A point beat is laid out as follows.

=========  ===================  ==========================================
Bits       Field                Format
=========  ===================  ==========================================
[15:0]     x                    signed, 4 mm LSB
[31:16]    y                    signed, 4 mm LSB
[47:32]    z                    signed, 4 mm LSB
[62:48]    ignored
[63]       header               0
=========  ===================  ==========================================

A header with ``pt_tlast`` is a header-only group, which sends no pose request
and takes no pose slot. With its end-of-frame bit set it is the end-of-frame
marker of the frame. With the bit clear it is accepted and has no effect. The
end-of-frame bit of a header that has points is ignored.

After a core reset the ingress discards beats until the next header and counts
each in ``DISCARDED_BEATS``. A point beat that arrives where a header is
expected, after a beat with ``pt_tlast``, is discarded and counted in the same
way. A source must not send a header inside a group, and the outcome of one is
not specified.

2.2  Acceptance
~~~~~~~~~~~~~~~

``pt_tready`` is low while any of the following holds:

* the core domain is in reset,
* the initialization pass of the image runs,
* ``CTRL.enable`` is 0,
* the FIFO is full,
* the ingress expects a header next and the deferred-request register is full.

A partition takes one beat per cycle while its groups hold at least the
full-rate group size of points (Narew-RIP Specification, section 5) in firing
order (Narew-RIP Specification, section 3.3), except from the FIFO read of an
end-of-frame marker until FIFO reads resume, four cycles after word 2047 is
accepted. Beats are accepted meanwhile until the FIFO is full. While FIFO reads
wait, a partition accepts up to 132 beats, 128 of them in the FIFO.

2.3  Pose requests
~~~~~~~~~~~~~~~~~~

The ingress keeps a frame parity, ``ingress_parity``, which is 0 after reset
and toggles when an end-of-frame marker is accepted. When a header with points
is accepted and no request is outstanding and a pose slot is free,
``preq_valid`` is high for one cycle two cycles later, with ``preq_time`` equal
to the timestamp and ``preq_frame`` equal to ``ingress_parity`` at acceptance.
Otherwise the timestamp and parity are kept in the deferred-request register
and sent as soon as no request is outstanding and a slot is free.

A request is outstanding from ``preq_valid`` until its ``pose_valid``. A slot is
occupied from its request until the group's last point has passed the
transform. A group is processed only once its pose is in a slot.

-------------------
3  Pose interface
-------------------

``pose_valid`` is a one-cycle pulse. ``pose_data`` is registered at the port
and loaded into the next pose slot. Poses arrive in request order, and a
``pose_valid`` with no outstanding request is ignored. ``pose_data`` holds
twelve 16-bit values, value i at bits [16 i + 15 : 16 i], as listed below.

=========  ===============  ===============================================
i          Value            Format
=========  ===============  ===============================================
0 to 8     R[r][c]          rotation, row major (i = 3 r + c), signed Q1.14
9          tx               translation, signed, 4 mm LSB
10         ty               translation, signed, 4 mm LSB
11         tz               translation, signed, 4 mm LSB
=========  ===============  ===============================================

----------------------
4  Point arithmetic
----------------------

The point path is exact to the bit. Each sum is formed in full before it is
rounded or saturated. The following notation is used here and in section 8.

::

   rnd(v, s) = (v + 2^(s-1)) >>> s          arithmetic shift, rounds half up
   satW(v)   = v clamped to the W-bit signed range

4.1  Transform
~~~~~~~~~~~~~~

With the pose of the point's group and the point (x, y, z), for r = 0 to 2:

::

   X_r = sat18(rnd(R[r][0]*x + R[r][1]*y + R[r][2]*z + (t_r << 14), 14))

X_r is 18-bit signed with a 4 mm LSB.

4.2  CORDIC A
~~~~~~~~~~~~~

CORDIC A works in vectoring mode on (X_0, X_1) with a 20-bit angle z that wraps
modulo 2^20.

::

   if X_0 < 0:  x = -X_0, y = -X_1, z = 2^19
   else:        x =  X_0, y =  X_1, z = 0
   x = x << 2,  y = y << 2                  1 mm LSB, 22-bit signed registers

   for i = 0 .. 15:
      if y >= 0:  x' = x + (y >>> i),  y' = y - (x >>> i),  z' = z + T[i]
      else:       x' = x - (y >>> i),  y' = y + (x >>> i),  z' = z - T[i]

   az = z[19:4]                             16-bit binary angle, unsigned
   h  = (x * 39797 + 2^15) >>> 16           horizontal range, 1 mm LSB

The angle table is T[i] = round(2^20 atan(2^-i) / (2 pi)), rounded half away
from zero, and 39797 = round(2^16 / 1.6467602581) removes the CORDIC gain. The
table values are listed below.

====  =======  ====  =======  ====  =======  ====  =======
i     T[i]     i     T[i]     i     T[i]     i     T[i]
====  =======  ====  =======  ====  =======  ====  =======
0     131072   4     10417    8     652      12    41
1     77376    5     5213     9     326      13    20
2     40884    6     2607     10    163      14    10
3     20753    7     1304     11    81       15    5
====  =======  ====  =======  ====  =======  ====  =======

4.3  CORDIC B
~~~~~~~~~~~~~

CORDIC B runs the same sixteen iterations on x = h, y = X_2 << 2 and z = 0.

::

   el = z[19:4]                             16-bit binary angle, two's complement
   r  = (x * 39797 + 2^15) >>> 16           range, 1 mm LSB
   rc = r >> 3                              range code, 8 mm LSB

4.4  Cell map
~~~~~~~~~~~~~

::

   col = ((az - AZ_ORIGIN) mod 2^16) >> AZ_SHIFT
   row = ((el - EL_ORIGIN) mod 2^16) >> EL_SHIFT

The point is dropped and counted in ``DROPPED_POINTS`` when col >= 128,
row >= 64 or rc >= 0x3FFF. The code 0x3FFF marks an empty cell.

In the ECO-c revision of the partition, a point with rc < 8 (under 64 mm from
the sensor's origin) is also dropped and counted in ``DROPPED_POINTS``, under
the rule of the Narew-RIP Specification, section 12.4. End-of-frame markers are
never dropped. In the base and ECO-a partitions such a point is written like
any other.

-----------
5  Image
-----------

5.1  Cells, words and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell is 16 bits, laid out as follows.

=========  ==============  ==========================================
Bits       Field           Meaning
=========  ==============  ==========================================
[13:0]     range code      8 mm LSB, 0x3FFF when empty
[14]       live            live flag of the point's group
[15]       parity          frame parity at the time of writing
=========  ==============  ==========================================

A word holds the four cells of row r at columns 4 k to 4 k + 3, the cell at
column 4 k + j in bits [16 j + 15 : 16 j]. With k = col >> 2, word (r, k) is
stored in bank (r + k) mod 8 at address {r[5:0], k[4:3]}.

5.2  Update
~~~~~~~~~~~

The image has a frame parity, ``image_parity``, which is 0 after reset. A cell
is stale when its parity bit differs from ``image_parity``. In the base
revision a point with range code rc replaces its cell when the cell is stale or
the cell's range code is larger than rc. The new cell is
{``image_parity``, live, rc}. The points of one partition take effect in the
order in which they were accepted on ``pt_tdata``, and the image equals the
result of applying them one after another whatever the bank timing. The rule
of ECO a is given in the Narew-RIP Specification, section 12.2.

5.3  Initialization
~~~~~~~~~~~~~~~~~~~

After each core reset an initialization pass writes all words of all banks
to four cells {1, 0, 0x3FFF}, which are stale for parity 0. It takes 256 cycles.
``pt_tready`` stays low until it ends, and ``STATUS.init_done`` is then set.

5.4  Readout and image stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout starts when the end-of-frame marker reaches the image update and
all points accepted before it have been written. The points accepted after the
marker belong to the next frame. The 2,048 words are sent in raster order, word
w = 32 r + k for w = 0 to 2047. Each word shows stale cells as
{``image_parity``, 0, 0x3FFF} and other cells as stored, and the shown word
is written back. The side bits of the stream are listed below.

==============  ============================================
Signal          Value
==============  ============================================
``im_tuser``    1 on word 0 only
``im_tlast``    1 on word 2047 only
==============  ============================================

With ``im_tready`` held high the words are sent in consecutive cycles. After
word 2047 is accepted, ``image_parity`` flips, ``FRAMES`` is incremented and
FIFO reads resume. ``STATUS.readout_active`` is set from the start of the
readout until then.

-----------------------------
6  Knot stream and store
-----------------------------

6.1  Beats
~~~~~~~~~~

A knot is three beats on ``kn_tdata`` with ``kn_tlast`` on the third. The beats
are laid out as follows. All fields are signed.

======  =========  ========  ================================================
Beat    Bits       Field     Format
======  =========  ========  ================================================
0       [15:0]     w         quaternion, Q1.14
0       [31:16]    x         quaternion, Q1.14
0       [47:32]    y         quaternion, Q1.14
0       [63:48]    z         quaternion, Q1.14
1       [15:0]     dx        rotation-vector delta, Q1.14 radians
1       [31:16]    dy        rotation-vector delta, Q1.14 radians
1       [47:32]    dz        rotation-vector delta, Q1.14 radians
1       [63:48]    seg       low 16 bits of the knot's segment number s
2       [15:0]     px        position, 4 mm LSB
2       [31:16]    py        position, 4 mm LSB
2       [47:32]    pz        position, 4 mm LSB
2       [63:48]              ignored
======  =========  ========  ================================================

The delta of knot s is the rotation vector of q(s-1)\ :sup:`-1` q(s), computed
by the host.

6.2  Checks
~~~~~~~~~~~

If ``kn_tlast`` comes on beat 0 or 1, or beat 2 comes without it, the knot is
discarded together with all beats up to and including the next beat with
``kn_tlast``, which may be the beat that ended it early. The knot is counted
in ``DISCARDED_KNOTS``, ``FLAGS.KNOT_DISCARDED`` is set and the ingress starts
again at beat 0.

A complete knot is checked against the expected segment number, which is
NEWEST + 1, or ``KNOT_BASE`` while the store is empty. With
diff = (seg - expected[15:0]) mod 2\ :sup:`16` the outcome is as follows.

=====================  ==========================================================
diff                   Outcome
=====================  ==========================================================
0                      accepted as knot ``expected``
1 to 2^15 - 1          gap, accepted as knot ``expected + diff``, COUNT restarts
                       at 1, ``FLAGS.KNOT_GAP`` set
2^15 to 2^16 - 1       old or repeated knot, discarded and counted,
                       ``FLAGS.KNOT_DISCARDED`` set
=====================  ==========================================================

6.3  Store
~~~~~~~~~~

A knot is kept in a 192-bit holding register. ``kn_tready`` is low while the
holding register is full and while the core domain is in reset. The three
fields are written to the quaternion, delta and position SRAMs at slot
s mod 256 in one cycle, and NEWEST and COUNT move in the cycle after that write.
NEWEST is a 32-bit segment number, and COUNT saturates at 256.

-------------------------------
7  Pose requests at the top
-------------------------------

7.1  Segment and position
~~~~~~~~~~~~~~~~~~~~~~~~~

Knots are spaced at 2\ :sup:`K` ticks, with K = ``CTRL.knot_shift``, and knot s
lies at time s 2\ :sup:`K`. A request at timestamp t uses knots n' - 1 to
n' + 2, with the segment n' and the position u given below. The timestamp
gives n' only modulo 2\ :sup:`32 - K`, so n' is placed in the store's 32-bit
numbering as the one segment with that residue inside a window of
2\ :sup:`32 - K` segments that ends at NEWEST + E. NEWEST here is its value in
the cycle after the one in which the header beat is taken at ``ptN``, or, if
COUNT is 0 in that cycle, its value in the first later cycle with COUNT not 0.
The top watches each point stream for this. n' then stays as placed, however many
knots are stored while the request is held in the deferred-request register or
pending at the arbiter.

::

   n  = t >> K                                  (32 - K)-bit segment of t
   u  = ((t << (32 - K)) >> 16) & 0xFFFF        low K bits of t, left aligned
   E  = 2^(31 - K) - 1 for K up to 23, 2 for K of 24 and more
   n' = NEWEST + E - ((NEWEST + E - n) mod 2^(32 - K))

For K below 16 the low bits of u are 0. The window is tabulated below. For K
up to 24 it holds every segment whose four knots can be usable, NEWEST - 253 to
NEWEST - 2. For K of 25 and more it holds the four segments from NEWEST - 1 to
NEWEST + 2 and, below them, only the newest usable segments, so that a
timestamp shared by several stored segments refers to the newest of them.

============  ================================================  ======================
K             Window of n'                                      Usable segments in it
============  ================================================  ======================
1 to 23       NEWEST - 2^(31 - K) to NEWEST + 2^(31 - K) - 1    all
24            NEWEST - 253 to NEWEST + 2                        all
25 to 29      NEWEST + 3 - 2^(32 - K) to NEWEST + 2             2^(32 - K) - 4
30            NEWEST - 1 to NEWEST + 2                          none
31            NEWEST + 1 to NEWEST + 2                          none
============  ================================================  ======================

7.2  Span check and clamp
~~~~~~~~~~~~~~~~~~~~~~~~~

With USABLE = min(COUNT, 255) and OLDEST = NEWEST - USABLE + 1, a request is
handled as follows at issue, from the registered state of the store in the
cycle of issue. A request placed at n' is therefore handled at that segment
whenever it issues. A request whose knots were stored after its header is
evaluated from them, and one that has fallen below OLDEST meanwhile is clamped.
The conditions compare n' - NEWEST as a 32-bit two's-complement difference, so
they hold across the wrap of the numbering while fewer than 2\ :sup:`30`
knots are stored during one request's hold.

===========================  ========================  ==========  ===================
Condition                    Action                    u'          Flag
===========================  ========================  ==========  ===================
COUNT < 4                    waits, not issued
n' + 2 > NEWEST              n'' = NEWEST - 2          0xFFFF
n' - 1 < OLDEST              n'' = OLDEST + 1          0           ``CLAMP_OLD``
otherwise                    n'' = n'                  u
===========================  ========================  ==========  ===================

The four knots n'' - 1 to n'' + 2 are read from slots (n'' - 1 + k) mod 256 in
one burst of four consecutive cycles. The rule of ECO b is given in the
Narew-RIP Specification, section 12.3.

7.3  Arbiter and pose output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter has one pending-request register per partition, filled from the
registered ``preq_*`` inputs. It serves pending requests round-robin, starting
after the partition served last, and with ``u_part0`` first after a reset. The
pose of a request leaves on the 193-bit output register of its partition as a
one-cycle ``pose_valid`` with ``pose_data``.

-------------------------
8  Spline arithmetic
-------------------------

Each operand is 18-bit signed, products and sums are exact, and each named
value is rounded once. Knots k = 0 to 3 are segments n' - 1 + k, with quaternion
q_k = (w, x, y, z), delta d_k = (dx, dy, dz) and position p_k = (px, py, pz).
The reference pose is selected by sensor and ``preq_frame``, with A the rotation
row major in Q1.14 and b the translation in 4 mm.

::

   Q_k = q_k << 2,  D_k = d_k << 2                          Q1.16

   1  Basis
      U1 = u,  U2 = rnd(u*u, 16),  U3 = rnd(U2*u, 16)
      B_j = rnd(K_j0*65536 + K_j1*U1 + K_j2*U2 + K_j3*U3, 16)
         K_0 = (10923, -32768,  32768, -10923)
         K_1 = (43691,      0, -65536,  32768)
         K_2 = (10923,  32768,  32768, -32768)
         K_3 = (    0,      0,      0,  10923)
      C1 = B1 + B2 + B3,  C2 = B2 + B3,  C3 = B3

   2  Position, c = x, y, z
      P_c = sat18(rnd(B0*p_0[c] + B1*p_1[c] + B2*p_2[c] + B3*p_3[c], 16))

   3  Exponential maps, j = 1 .. 3
      H_jc = sat18(rnd(C_j * D_j[c], 17))
      S_j  = sat18(rnd(H_jx^2 + H_jy^2 + H_jz^2, 16))
      W_j  = 65536 - ((S_j + 1) >>> 1)
      E_j  = (W_j, H_jx, H_jy, H_jz)

   4  Quaternion product a (x) b, each component sat18(rnd(sum, 16)) of
      w = aw*bw - ax*bx - ay*by - az*bz
      x = aw*bx + ax*bw + ay*bz - az*by
      y = aw*by - ax*bz + ay*bw + az*bx
      z = aw*bz + ax*by - ay*bx + az*bw
      F = Q_0 (x) E_1,  G = E_2 (x) E_3,  Rq = F (x) G

   5  Rotation matrix, ab in {xx, yy, zz, xy, xz, yz, wx, wy, wz}
      P_ab = sat18(rnd(Rq_a * Rq_b, 16))
      M00 = sat18(65536 - 2(P_yy + P_zz))   M01 = sat18(2(P_xy - P_wz))
      M02 = sat18(2(P_xz + P_wy))           M10 = sat18(2(P_xy + P_wz))
      M11 = sat18(65536 - 2(P_xx + P_zz))   M12 = sat18(2(P_yz - P_wx))
      M20 = sat18(2(P_xz - P_wy))           M21 = sat18(2(P_yz + P_wx))
      M22 = sat18(65536 - 2(P_xx + P_yy))

   6  Inverse reference pose, A' = A << 2
      Out[r][c] = sat16(rnd(A'[r][0]*M0c + A'[r][1]*M1c + A'[r][2]*M2c, 18))
      T_r = sat16(rnd(A'[r][0]*P_x + A'[r][1]*P_y + A'[r][2]*P_z, 16) + b_r)

   7  pose_data: Out row major as i = 0 .. 8, T_0, T_1, T_2 as i = 9 .. 11

Note that P_x, P_y and P_z in step 6 are the position of step 2, not the
products of step 5. Any schedule that computes exactly these values may be
used.

---------------------------
9  Configuration ring
---------------------------

9.1  Frame format
~~~~~~~~~~~~~~~~~

A frame is two beats, a header beat with ``sof`` = 1 and then a data beat with
``sof`` = 0 in the next ``ring_clk`` cycle. A beat with ``sof`` = 0 that does
not follow a header is idle and passes unchanged. Frames may follow back to
back. The header is laid out as follows.

=========  =========  ==========================================================
Bits       Field      Values
=========  =========  ==========================================================
[15:14]    cmd        00 none, 01 write, 10 read, 11 fetch
[13:12]    status     00 open, 01 done, 10 retry, 11 error
[11:8]     hop        node number when sent
[7:0]      address    register address
=========  =========  ==========================================================

The nodes are numbered in ring order, as listed in section 10.1.

9.2  Handling
~~~~~~~~~~~~~

Each node delays both beats by one ``ring_clk`` cycle and passes the header
with hop decremented by 1, modulo 16. A node handles a frame when the incoming
hop is 0, cmd is not 00 and status is 00. It then sets the status and, for a
fetch, the data beat. Otherwise it changes nothing but the hop. A frame thus
returns on ``ring_out`` five cycles after it was sent, with hop equal to the
node number minus 5, modulo 16, and the host reads the status there. The
outcomes are listed below.

=======  ===============================================  ========  ==========================
cmd      Condition at the node                            Status    Data beat and effect
=======  ===============================================  ========  ==========================
write    core domain in reset, or bridge busy             retry     unchanged, no effect
write    otherwise                                        done      unchanged, register
                                                                    written
read     core domain in reset, or bridge busy             retry     unchanged, no effect
read     otherwise                                        done      unchanged, read started
fetch    last read complete, its data held                done      replaced by the read data
fetch    read still in progress                           retry     unchanged
fetch    no read accepted since the ring reset, or the    error     unchanged
         last read cut by a core reset
=======  ===============================================  ========  ==========================

Read data is held until the next read starts, and a fetch may be repeated.

9.3  Bridge
~~~~~~~~~~~

A node reaches its registers through a bridge with a ring-side holding register
and a four-phase request and acknowledge, each direction through a
``rip_sync2``. The bridge is busy from the acceptance of a frame until the
acknowledge has been seen low again. The ring side learns that the core domain
is in reset through a ``rip_sync2`` of the core's internal reset. A core reset
returns the core side to idle, and the ring side drops its request and returns
to idle once it sees that reset. A transfer cut by the reset therefore takes
effect before it or not at all. A ring reset returns the ring side to idle, and
the core side then sees the request low.

-------------------------
10  Ring register map
-------------------------

10.1  Nodes and access
~~~~~~~~~~~~~~~~~~~~~~

Each ring node holds one set of 16-bit registers at 8-bit addresses. The nodes
are numbered in ring order from ``ring_in``, and a frame is sent to node n with
hop n. The nodes are listed below.

======  ==============  ================================  =============
Node    Block           Register set                      Section
======  ==============  ================================  =============
0       ``u_part0``     partition (``u_part0.u_regs``)    10.2
1       ``u_part1``     partition (``u_part1.u_regs``)    10.2
2       top             top (``u_regs``)                  10.3
3       ``u_part2``     partition (``u_part2.u_regs``)    10.2
4       ``u_part3``     partition (``u_part3.u_regs``)    10.2
======  ==============  ================================  =============

The access types used in the maps are defined below.

=======  =====================================================================
Access   Behaviour
=======  =====================================================================
RW       a write sets the field, and a read returns the value written
RO       set by the hardware, and a write has no effect
W1C      sticky bit set by the hardware, cleared by writing 1, kept by writing 0
WO       a write starts an action, and a read returns 0
=======  =====================================================================

Bits that a map does not list read as 0 and ignore writes. At an unmapped
address a write is ignored and a read returns 0. A read has no side effect in
either register set, and it returns the value in the core cycle in which the
bridge performs it. A write takes effect in one core cycle. All registers live
in the core domain, so a core reset returns them to the reset values below and
a ring reset leaves them as they are.

10.2  Partition registers
~~~~~~~~~~~~~~~~~~~~~~~~~

Nodes 0, 1, 3 and 4 hold the partition registers listed below. The counters
saturate at 0xFFFF except ``FRAMES``, which wraps to 0.

======  ===================  ======  ====================  ======  ======  ===============================================
Addr    Register             Bits    Field                 Access  Reset   Description and side effects
======  ===================  ======  ====================  ======  ======  ===============================================
0x00    ``CTRL``             [0]     enable                RW      0       1 lets the ingress accept beats once the
                                                                           initialization pass has ended, 0 holds
                                                                           ``pt_tready`` low
0x01    ``AZ_ORIGIN``        [15:0]  az_origin             RW      0x0000  azimuth of column 0 (section 4.4)
0x02    ``EL_ORIGIN``        [15:0]  el_origin             RW      0x0000  elevation of row 0 (section 4.4)
0x03    ``BIN_SHIFT``        [3:0]   az_shift              RW      0x0     AZ_SHIFT of the cell map
0x03                         [7:4]   el_shift              RW      0x0     EL_SHIFT of the cell map
0x08    ``STATUS``           [0]     ingress_parity        RO      0       frame parity of the ingress (section 2.3)
0x08                         [1]     image_parity          RO      0       frame parity of the image (section 5.2)
0x08                         [2]     init_done             RO      0       1 once the initialization pass has ended
0x08                         [3]     readout_active        RO      0       1 during a readout (section 5.4)
0x08                         [4]     deferred_full         RO      0       1 while the deferred-request register is
                                                                           full
0x08                         [5]     request_outstanding   RO      0       1 while a pose request is outstanding
0x09    ``DROPPED_POINTS``   [15:0]  dropped_points        RO      0x0000  points dropped by the cell map; in the
                                                                           ECO-c revision also points with rc < 8
0x0A    ``DISCARDED_BEATS``  [15:0]  discarded_beats       RO      0x0000  beats discarded by the ingress
0x0B    ``STALL_CYCLES``     [15:0]  stall_cycles          RO      0x0000  cycles with the image-update stall asserted
0x0C    ``FRAMES``           [15:0]  frames                RO      0x0000  frames read out
======  ===================  ======  ====================  ======  ======  ===============================================

``STATUS`` reads 0x0000 after a core reset and 0x0004 once the
initialization pass has ended, before any traffic.

10.3  Top registers
~~~~~~~~~~~~~~~~~~~

Node 2 holds the top registers listed below. Bit 3 of ``FLAGS`` exists only in
the ECO-b revision of the top. ``DISCARDED_KNOTS`` saturates at 0xFFFF.

============  ===================  ======  ===================  ======  ========  ==========================================
Addr          Register             Bits    Field                Access  Reset     Description and side effects
============  ===================  ======  ===================  ======  ========  ==========================================
0x00          ``CTRL``             [4:0]   knot_shift           RW      0x14      K, 1 to 31, with knots 2\ :sup:`K`
                                                                                  ticks apart (section 7.1)
0x01          ``KNOT_BASE_LO``     [15:0]  knot_base[15:0]      RW      0x0000    low half of KNOT_BASE, the segment
                                                                                  number of the first knot
0x02          ``KNOT_BASE_HI``     [15:0]  knot_base[31:16]     RW      0x0000    high half of KNOT_BASE, a write empties
                                                                                  the knot store
0x03          ``FLAGS``            [0]     ``CLAMP_OLD``        W1C     0         request clamped to the oldest segment
                                                                                  (section 7.2)
0x03                               [1]     ``KNOT_GAP``         W1C     0         knot accepted past a gap (section 6.2)
0x03                               [2]     ``KNOT_DISCARDED``   W1C     0         knot discarded (section 6.2)
0x03                               [3]     ``KNOT_WAIT``        W1C     0         ECO-b revision only, request started to
                                                                                  wait for its knot
0x04          ``KNOT_COUNT``       [8:0]   count                RO      0x000     COUNT, 0 to 256
0x05          ``NEWEST_LO``        [15:0]  newest[15:0]         RO      0x0000    low half of NEWEST, the segment number
                                                                                  of the newest knot
0x06          ``NEWEST_HI``        [15:0]  newest[31:16]        RO      0x0000    high half of NEWEST
0x07          ``DISCARDED_KNOTS``  [15:0]  discarded_knots      RO      0x0000    knots discarded
0x08          ``SENSOR_STATUS``    [3:0]   sensor_frame         RO      0x0       bit s is ``preq_frame`` of the last
                                                                                  request of sensor s
0x08                               [11:4]  pose_in_use          RO      0x00      bit 4 + 2 s + p is 1 while REF(s, p) is
                                                                                  in use
0x10 to 0x1B  ``REF_STAGE0..11``   [15:0]  stage value i        RW      identity  staging set, value i at 0x10 + i
0x1C          ``REF_COMMIT``       [1:0]   sensor s             WO      none      a write copies the staging set into
                                                                                  REF(s, p), held while REF(s, p) is in use
0x1C                               [2]     parity p             WO      none      frame parity of the pose written
0x80 to 0xFB  ``REF_POSE``         [15:0]  pose value i         RO      identity  committed pose, value i of sensor s and
                                                                                  parity p at 0x80 + 32 s + 16 p + i,
                                                                                  i = 0 to 11
============  ===================  ======  ===================  ======  ========  ==========================================

A reference pose has twelve values. Values 0 to 8 are A[r][c] at i = 3 r + c in
Q1.14 and values 9 to 11 are b_x, b_y and b_z in 4 mm. The identity has 0x4000
at i = 0, 4 and 8 and 0 elsewhere. Sensor s is the lidar of ``u_partS``. In
each 16-word block of ``REF_POSE`` the words i = 12 to 15 read 0.

A write to ``KNOT_BASE_HI`` sets COUNT to 0, drops a knot that waits in the
holding register and makes the next complete knot be checked against
``KNOT_BASE`` (section 6.2). NEWEST keeps its value until the next knot is
stored. ``KNOT_BASE_LO`` is written first, so that no knot is checked against
a half-written base.

``KNOT_WAIT`` is bit 3 of ``FLAGS`` in the ECO-b revision. It is set when a
request starts to wait under the rule of the Narew-RIP Specification,
section 12.3, and is cleared like the other flags. It shares the read data of
``FLAGS`` and reaches the ring through the same bridge as the other flags. In
the base top, which the base and ECO-a revisions use, the bit reads 0 and a
write to it has no effect.

A write to ``REF_COMMIT`` copies the staging set into REF(s, p). The pose (s, p)
is in use while sensor s has a request with parity p pending in the arbiter or
issued and not yet delivered. A commit to a pose in use is held, and the bridge
of node 2 stays busy until the pose is free and the copy is made. Write and read
frames to node 2 get retry meanwhile, and fetch frames are answered as in
section 9.2. A core reset cancels a held commit, and so does a ring reset
unless the pose becomes free before the core side sees the request fall.

------------------------------
11  Contention and order
------------------------------

The outcome wherever two requests can meet on one address or resource is given
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two points of one partition to one image word, in any cycles
     - Sequential. The image equals applying the points in acceptance order,
       whether the second point finds the word in the merge stage, in a write
       buffer or in the SRAM.
   * - A point to a word that is being read out
     - Cannot occur. FIFO reads stop after the end-of-frame marker until the
       readout has finished.
   * - Knot write against a spline read
     - The order is free. Knot fields are written only outside the cycles from
       a request's issue to the end of its read burst, so a request reads its
       four knots as they stood at its issue. A knot written in the cycle before
       an issue is in the span of that issue.
   * - Ring write against core use of a configuration register
     - The write takes effect between two points. Each point uses either the
       old or the new value of a register. Which point sees the new value first
       is not specified.
   * - Ring write to ``REF_COMMIT`` while the pose is in use
     - Held until the pose is no longer in use. Further write and read frames
       to node 2 get retry meanwhile, and the staging set cannot change under a
       held commit.
   * - Four pose requests in one cycle
     - Round-robin from the partition after the one served last. The last
       waits 3 I cycles.
   * - Header while a request is outstanding or no slot is free
     - Kept in the deferred-request register. A further header is refused
       while that register is full.
   * - Fetch while a read is in progress
     - Retry. The host repeats the fetch.
   * - Any write or read frame to a node that is busy or whose core is in
       reset
     - Retry, with no effect. The host repeats the frame. A fetch is answered
       as in section 9.2.
   * - Hardware sets a ``FLAGS`` bit in the cycle of a clearing write
     - The bit stays set.
   * - Ring read of a counter or ``STATUS`` while it changes
     - The order is free. The read returns the value before or after the
       change.
   * - Ring write cut by a core reset
     - Takes effect before the reset or not at all.
