========================
Narew-RIP Design Review
========================

--------------
1  Method
--------------

The architecture of Narew-RIP was reviewed against its requirements before
design work, by reviewers who had no part in the plan. They worked concrete
cases through it step by step (area and pins against the floorplan, budgets
across boundaries and corners, clocks, power, and the design's own hazards) and
reported only faults that they could show with a failing case. A second review
of the revised plan followed. Each fault is fixed in the Narew-RIP
Specification and the Narew-RIP Interface Specification as recorded below.

A finding is serious when it gives a wrong result, loses data or stalls the
block, and minor when it affects accuracy, a corner case or a budget that has
a ready fix. Each finding is covered by a testbench run, named by its test
(``+test=NAME``), or by a layout run. The testbench runs are listed below.
Each run checks the ports against the reference model.

=================  ==============================================================
Test               Content
=================  ==============================================================
``workload``       all four streams from the same cycle, groups of the full-rate
                   size, a knot in each round of groups, point rate and activity
                   for power
``frames``         back-to-back frames, markers, short groups, reference-pose
                   changes from frame to frame, FIFO full during readout
``knots``          knot framing, gaps, old knots, span ends, clamping, wrap
``banks``          point sequences on one and two banks, stride-8 rows, random
                   order
``contention``     simultaneous requests, back-pressure on the image streams
``ring``           back-to-back frames, retry, read and fetch, held commits
``resets``         each reset alone and both together at minimum length,
                   mid-traffic and from a random state, access in the first
                   cycle after release, traffic before enable
``edges``          arithmetic limits: full angle range, range limit, saturation
``knot_phases``    groups of 128 and 127 points back to back from four headers in
                   one cycle, knots written around each issue of the spline unit
``window``         requests at every distance from the newest knot at K = 24, and
                   the ends of the segment window at K = 20 and 28
=================  ==============================================================

--------------------
2  First review
--------------------

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 38 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first group of frame F+1 requests its pose right after F's
       end-of-frame header, but the frame parity flips only after F's
       2,048-cycle readout. The group gets F's reference pose and is
       misplaced by the motion between frames (about 2 m at 20 m/s and 10 Hz). A reference pose
       written word by word can also be read half written.
     - Serious
     - The ingress keeps a frame parity of its own, toggled by an accepted
       end-of-frame marker and sent as ``preq_frame``. FIFO reads stop after the
       marker until the readout is done. Reference poses load from a staging set
       by one commit, and the ingress parity is shown in the status registers.
     - ``frames``
   * - R2
     - An end-of-frame header requests a pose. The next group's header, one
       cycle later, finds a request outstanding and its request is never
       sent. The partition stalls at each frame boundary.
     - Serious
     - A header-only group sends no request and takes no slot. A one-entry
       deferred-request register keeps the next header's request, and a further
       header is refused while it is full. Groups shorter than the full-rate
       size run below one point per cycle.
     - ``frames``
   * - R3
     - The knot store has no defined outcome at its ends. Knots carry no time,
       a request before the fourth knot reads unwritten SRAM, a request older
       than the oldest knot reads one 256 segments newer, the newest segment
       needs a knot past the newest, and a knot write can fall between a check
       and its reads.
     - Serious
     - The first knot's segment number is set on the ring, and each knot
       carries the low 16 bits of its segment number. The store keeps a
       newest-segment counter and a knot count. At issue the request waits, is clamped or is
       clamped and flagged. The four knots are read in one burst, and knots are
       written only in free cycles from a holding register.
     - ``knots``
   * - R4
     - Points to rows r, r+8 and r+16 of one word column share a bank. The
       third arrives while the one-entry buffer is full, with 20 to 40 stages
       behind it that ``pt_tready`` cannot hold, and an update is lost. The
       order A, B, A in one bank loses A's first update when the stale entry
       drains over the newer write.
     - Serious
     - Two-entry write buffer per bank, draining when the bank is not read. A
       buffered or merging word never uses the bank port. Forwarding from the
       previous merge, then the buffer, then the SRAM. A point needing a third
       entry waits in a two-entry skid, and a registered stall freezes the
       pipeline back to the FIFO read.
     - ``banks``
   * - R5
     - With I = 32 and L = 64 the fourth of four simultaneous requests waits 96
       cycles. Its pose arrives 160 cycles after the header and the 128-entry
       FIFO fills for 32 cycles. With four multipliers 80 beats are lost.
     - Serious
     - L + 3 I must not exceed 120 cycles, from an itemized multiply count and
       a written schedule. ``SPLINE_MULTIPLIERS`` is chosen to meet that bound
       first, and the full-rate group size is derived.
     - ``workload``, ``contention``
   * - R6
     - A ring write taken while the core is in reset is applied after the
       reset, and a second write within one handshake finds the bridge busy and
       is dropped without a sign.
     - Serious
     - One holding register per bridge. A frame for a busy node, or a node in
       core reset, passes on with retry status and the host repeats it. A
       transfer cut by a core reset takes effect before it or not at all.
     - ``ring``, ``resets``
   * - R7
     - After a core reset between points of a group the ingress takes the next
       point as a header, with a random timestamp or end-of-frame bit. A reset
       after one knot beat shifts all later knots by a beat.
     - Serious
     - Headers carry 1 in bit 63 and points 0. After a reset the ingress
       discards beats up to the next header and counts them. A knot is kept
       only with ``kn_tlast`` on its third beat and a valid segment number.
       ``im_tuser`` marks the first image word.
     - ``resets``
   * - R8
     - CORDIC A's horizontal range carries the CORDIC gain of about 1.6468
       while z does not. Elevation and range are then wrong (3.48 degrees
       instead of 5.71).
     - Minor
     - The gain is removed by a constant multiply before CORDIC B and from the
       final range.
     - ``edges``
   * - R9
     - A real point with range code 0x3FFF reads out as an empty cell.
     - Minor
     - Range codes of 0x3FFF and above are dropped and counted.
     - ``edges``
   * - R10
     - An asynchronously asserted reset can cut a beat that the source counts
       as sent, and ring nodes with separate synchronizers can leave reset one
       cycle apart and cut the first frame.
     - Minor
     - Each reset is synchronized once on both edges at the top and reaches
       each level through the same number of stages. Ready and valid outputs
       are low in reset.
     - ``resets``
   * - R11
     - The stock 256 x 64 model ORs writes, and the initialization pass leaves
       unknowns. The stock register-file model has one address port against a
       1R1W view.
     - Minor
     - The wrappers carry models of the project with plain writes and a stated
       read-during-write behaviour.
     - ``resets``, ``frames``
   * - R12
     - ``pt_tready`` rises 256 cycles after reset, before the host can set the
       cell map.
     - Minor
     - Each partition leaves reset disabled until it is enabled on the ring.
     - ``resets``
   * - R13
     - The knot stream runs 430 to 540 um from the west pins to the centre,
       which leaves about 290 ps of wire after the 515 ps outside budget. M4
       misses by about 20 ps.
     - Minor
     - The knot wires run on M6 with strong repeaters. A register at the west
       end on a matched clock branch is the fallback.
     - Placed and routed timing of ``kn_*`` at the top

--------------------
3  Second review
--------------------

The second review covered the revised plan. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 38 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - P1 and P3 go to word W and P2 to another bank, back to back. P3 finds W
       in the write buffer at lookup, the entry drains before P3 merges, and P3
       merges into an old copy of W. P1's update is lost.
     - Serious
     - The buffered word is captured at lookup and updated by any later merge
       to the same word, or the entry is kept until the dependent point has
       merged.
     - ``banks``, with directed sequences that leave the earlier updates
       only in each write-buffer entry
   * - S2
     - One discarded knot leaves the expected segment number behind, and every
       later knot fails the check and is discarded.
     - Serious
     - Gap recovery. A knot up to 2\ :sup:`15` - 1 segments ahead of the
       expected one is accepted, the knot count restarts at 1 and
       ``KNOT_GAP`` is set.
     - ``knots``
   * - S3
     - ECO b makes every request wait that needs a knot past the newest, which
       includes requests that the requirement still clamps and evaluates.
     - Serious
     - ECO b waits only when the timestamp is more than 2\ :sup:`K` ticks past
       the newest knot's time. All other requests keep the base clamp.
     - ``knot_wait`` (ECO-b testbench patch)
   * - S4
     - With 256 knots stored the next write goes to the slot of the oldest
       knot, which the span check still accepts. A request can then read the new
       knot in its place.
     - Serious
     - At most 255 knots are usable, and the slot of the next write is never in
       the accepted span.
     - ``knots``
   * - S5
     - The host can commit a new reference pose while a request of the old
       frame still needs the old one.
     - Serious
     - A commit is held while the pose is in use, and the in-use bits are shown
       in ``SENSOR_STATUS``.
     - ``ring``, ``frames``
   * - S6
     - A clamped request keeps its unclamped u, and the position within the
       clamped segment is undefined.
     - Minor
     - Clamping replaces u, with 0xFFFF past the newest knot and 0 before the
       oldest.
     - ``knots``

--------------------
4  Review of ECO c
--------------------

The plan of ECO c, the metal-only change of the partition (Narew-RIP
Specification, section 12.4), was reviewed before the change was made. Its
findings, and the test or run that covers each, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 38 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A bench point at (0, 0, 0) ends at 99.9 degrees in both CORDIC
       pipelines and is dropped by the base as outside the image, so a case
       built from it passes on the unchanged partition.
     - Medium
     - The cases use small non-zero vectors that the model places inside the
       image at range codes 0, 7 and 8, and the same cases are run on the base
       RTL, where each is kept. No non-zero vector reaches code 0 inside an
       ordinary window, so the code-0 point is (0, 0, 1) in the full-sphere
       window of the ``edges`` run.
     - ``edges`` (ECO-c testbench patch), ``make bench-eco-c-base``
   * - C2
     - Connecting a pin of a dont_touch spare cell is refused by the database,
       and lifting the mark from the whole group leaves the unused spares open
       to resizing, which breaks the base-layer freeze.
     - Medium
     - The ECO stage lifts the mark from exactly the cells and nets that it
       edits, sets it again after the edits, and runs no sweep or repair.
     - ``make route-eco-c`` (ODB-0370 without the lift), ``frozen`` of
       ``rip_part-eco_c``
   * - C3
     - The interface specification would still give the base drop rule, so a
       testbench written from it would call an ECO-c partition wrong.
     - Medium
     - The cell map's drop rule and the ``DROPPED_POINTS`` row give the ECO-c
       rule, marked as that revision's.
     - Narew-RIP Interface Specification, sections 4.4 and 10.2
   * - C4
     - ECO c on the base partition alone cannot ship with ECO a or ECO b once
       either is approved.
     - Medium
     - The same change is applied to the ECO-a partition, and the tops of
       every combination that ships are signed off.
     - ``rip_part-eco_c``, ``rip_top-eco_c``, ``rip_part-eco_ac``,
       ``rip_top-eco_ac``, ``rip_top-eco_bc``; on the ECO-a partition the
       change routes only with the 37 nets over the spare group routed again
       (Narew-RIP Integration Notes, section 7)

--------------------------------
5  Combinations of the ECOs
--------------------------------

The case below concerns the revisions that integration can call for once
more than one ECO is approved. It was raised after ECO c had been made, and
is covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 38 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Once both ECO a and ECO b are approved, the chip needs the ECO-b top
       with ECO-a partitions, and with ECO c as well the ECO-b top with
       ECO-a-and-c partitions. Neither had a sign-off run, a flat check or a
       testbench, so integration could not take both revisions although both
       ship.
     - Medium
     - Both combinations are made as the ECO-b top with ECO c, each with its
       sign-off run, flat, clock and IR checks, hand-off folder and a
       testbench in which the knot wait and the partition's rules meet.
     - ``rip_top-eco_ab``, ``rip_top-eco_abc``, ``wait_margin`` (``make
       bench-eco-ab``, ``make bench-eco-abc``), records tsab1 and tsabc1

-----------------------------------
6  Pose-request path after layout
-----------------------------------

The cases below were found in the top's pose-request path after the design
had been laid out and signed off. P1, P2, P4 and P5 were mended in the RTL of
the top and of ECO b's patch, and the top was laid out again each time. P3 lay
in ECO b's change alone, and the mend of P4 covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 38 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - K = 24 with a full store (knots B to B + 299): a request three
       segments below NEWEST is clamped to OLDEST + 1 with ``CLAMP_OLD``, and
       in the ECO-b top a request 129 to 252 segments below NEWEST waits for up
       to 127 more knots. The arbiter compared the (32 - K)-bit segment with
       the span ends as signed (32 - K)-bit differences, which wrap once more
       than 2\ :sup:`31 - K` + 2 knots are usable. At K = 28 with
       ``KNOT_BASE`` = 112 a request at segment 116 read slots 3 to 6, the low
       bits of the 4-bit segment.
     - Serious
     - The segment is placed in a window of 2\ :sup:`32 - K` segments tied to
       NEWEST (Narew-RIP Interface Specification, section 7.1), which holds
       every usable segment for K up to 24. The span check, ECO b's wait and
       the slot address all use the placed segment.
     - ``window`` at K = 20, 24 and 28, base and every ECO list
   * - P2
     - Four streams of 128-point groups from one cycle, with a knot accepted
       in cycles 68 to 70: the knot is written in the cycle before the fourth
       request's issue slot, the issue slips by one spline interval, and
       ``pt3_tready`` is low in cycles 133 to 139. The arbiter held every
       issue in the cycle after a knot write, and the spline unit offers a
       slot only once an interval while requests are in flight.
     - Minor
     - Each pending request is also checked against the span that the knot
       in the holding register gives once written, and the issue cycle
       takes that result after a write (Narew-RIP Specification, section 5).
     - ``knot_phases``, and ``workload`` with a knot in each round of groups
   * - P3
     - ECO b at K = 31 with a full store (knots B to B + 299): a request in
       segment NEWEST + 1 or NEWEST + 2 with any of the K low bits of t set
       waits and sets ``KNOT_WAIT``, and still waits after its own segment's
       knot and every later one, so its partition takes no further point
       until a reset. The window is NEWEST + 1 to NEWEST + 2 at K = 31, and
       the wait placed the request in it again after each knot write.
     - Serious
     - The request's segment is placed once, when its header is taken (P4),
       and the wait compares it with the NEWEST of each cycle, so it ends once
       knot n' is stored (Narew-RIP Specification, section 12.3).
     - ``wait_k31`` in the ECO-b, -bc, -ab and -abc lists, and
       ``test-eco-b-wait`` at K = 1 to 31
   * - P4
     - K = 28 with a full store: a group at segment NEWEST - 13, whose header
       is taken while another request is outstanding, waits in the
       deferred-request register while knot NEWEST + 1 is stored. The
       arbiter placed its segment from the NEWEST of the cycle in which the
       request reached the pending register, so it lay below the window and
       was placed at NEWEST + 2, clamped to NEWEST - 2 with u = 0xFFFF in the
       base and held under ECO b (at K of 23 and less for good). At K = 31
       under ECO b, a second group in segment NEWEST + 1 queued behind a
       waiting one waited again after knot NEWEST + 1.
     - Serious
     - The arbiter follows each point stream's headers at the pins and places
       the segment from the NEWEST of the cycle after the header, then keeps
       it (Narew-RIP Interface Specification, section 7.1). The span check
       and ECO b's wait compare it with NEWEST at issue.
     - ``deferred`` at K = 20, 24, 27, 28 and 30 and ``held`` at K = 27 and
       28 in every list, ``header_k31`` in the ECO-b lists, and
       ``test-eco-b-wait`` with held requests
   * - P5
     - After reset, with K = 20 and ``KNOT_BASE`` = 0xDA6FBBD6, a group in
       segment B + 1 sent before the first knot: its header is taken while
       COUNT is 0 and NEWEST is 0, so n' is placed at 0xFFFFFBD7, far from
       the knots stored next. The base top clamped it to NEWEST - 2 with
       u = 0xFFFF, and the ECO-b top held all four partitions' groups for
       good. With n' - NEWEST negative (K = 16), and after a write of
       ``KNOT_BASE_HI``, which leaves NEWEST at the former newest knot, the
       requests were clamped to OLDEST + 1 with ``CLAMP_OLD``.
     - Serious
     - A header taken while no knot is stored is placed from the NEWEST of
       the first later cycle with COUNT not 0, and a request already pending
       by then is placed again in that way (Narew-RIP Interface
       Specification, section 7.1).
     - ``base_stale``, ``newest_sign`` at K = 16, 20, 24, 28 and 31 and
       ``base_rewrite`` in every list, and ``test-header-stale`` with headers
       in each cycle around the first knot and the clearing write
