============================================================
ECO b: the patch at the change points, layouts eb5 to eb31
============================================================

ECO b (Narew-RIP Specification, section 12.3) changes the arbiter and the
status register of the top. Its RTL and testbench changes are the patches in
``eco/b/``; the layout is a script on the frozen top (netlist freeze record).
Layouts eb1 to eb4 (release 1.0) copied whole fan-in cones and gave four new
registers useful skew behind two buffers after their leaf. They are
superseded by eb8 and recorded in section 5. Sections 1 to 4 describe eb8,
the ECO-b layout of release 1.1 on top layout t6. After the mend of the
pose-request path the top was laid out again, and section 6 describes ECO b on
the new top layouts t7 and t8, where its wait decision took a new form.
Section 7 mends the wait at K = 31 on t8, and section 8 applies ECO b to top
layout t9, whose arbiter places a request's segment when its header is taken.

1  The change and its size
==========================

The patched RTL changes one thing in the round robin: it reads
``eligible = pend_ready & ~far_ahead`` where the base read ``pend_ready``, in
the grant and in ``req_valid``. It adds the compare that loads ``far_ahead``,
the fraction bit of each pending request, the wait registers and the sticky
flag, and bit 3 of the FLAGS read. Every other register keeps its function.

``make synth-eco-b-logic`` synthesizes that new logic alone
(``eco/b/new_logic.sv``, cut at the base signals that it reads) with the
base's script: 528 cells, of them 14 registers.

2  The patch
============

``make patch-eco-b`` runs ``scripts/eco_patch.py`` on the netlist of the
patched RTL (synthesized with the base's script) and on the netlist written
from the frozen top. The change points come from the RTL diff and stand in
``eco/b/patch.txt``:

* every functional load of a ``pend_ready`` register's inverted output (10
  pins on four nets; the scan inputs keep the register's output) is moved to
  a new OR2 of that output and ``far_ahead``, which is ``~eligible``;
* bit 3 of the ring bridge's read-data register takes a new input;
* each ``far_ahead`` register joins the clock leaf of the ``past_newest``
  register of its sensor, since both compare the same request segment, and
  the other new registers join the leaf of a register of their own clock
  (the fraction bits the gated leaf of their request registers).

The script simulates both netlists with the cells' Liberty functions on
4,096 random patterns of every register, port and macro output. With the
rewires in place, 7,866 endpoints were compared and only the declared one
differed. It then copies the cells of the new netlist that compute the new
registers' inputs and the changed bit, and reads a base net wherever one
carries the same function (527 base nets). A last simulation on 8,192 fresh
patterns compares the patched base with the new netlist at every endpoint: 0
differ. On a patch file without one of the four rewires it stops with
"endpoints changed beyond the patch file" and lists the 24 request registers
of the spline unit that the rewire feeds; ``make test-eco-patch`` runs that
and five other broken inputs on a small case.

::

   rewired nets       4
   rewired loads      10
   new registers      14
   endpoints compared 7866
   endpoints changed  1    u_ring_node/u_bridge/core_read_data[3] D
   copied cells       664
   base nets read     527
   check              8192 new patterns, 0 endpoints differ

The patch adds 678 cells: 664 logic cells, the four OR2 gates among them,
and the 14 registers as scan flops, each on the clock net and scan enable of its leaf's
register and next in that register's chain. The sweep then removes the 11
base cells of the old bit-3 read logic, which no load reads any more.

3  Layouts
==========

The ECO stage (``flow/eco.tcl``) places the new cells at the mean of their
neighbours with padding, repairs setup and hold on the new cells with every
other cell held, routes the changed nets and fills. The repair stage
(``flow/eco_repair.tcl``) repairs on the extracted wires if the setup slack
is below 15 ps. The figures below are the flow's own reports at SS, on the
flow's extraction, which reads about 18 ps worse than sign-off on these paths
(``runs/correlation.rst``).

====  =================================================  ===========  ================  =========
Run   Change                                             GR overflow  Setup after       Added
                                                                      routing (ps)      cells
====  =================================================  ===========  ================  =========
eb5   patch, four sites of padding, no margin            not kept     -90.6             1,089
eb6   setup repair at placement keeps 120 ps in hand     3,841        -82.0             1,372
eb6r  eb6 and the repair stage with the fill removed     3,841        +0.8              1,617
eb7   eb6, repair stage with 40 ps in hand               3,841        -19.9             1,672
eb8   twelve sites of padding, 100 ps in hand            410          +17.0             1,388
====  =================================================  ===========  ================  =========

eb5 missed setup by 90.6 ps at ``u_arbiter/far_ahead[0]``, where the
placement estimate had read +28 ps. The path itself was short (the launch
register, an inverter and three full adders into the compare), but its nets
ran two to five times their placed length: an inverter drove 67 um of wire
for a net of 31 um, because the arbiter's routing was full and the new nets
went round it. eb6 kept 120 ps in hand at the placement repair and was no
better once routed. The repair stage of eb5 and eb6 changed nothing, since
every buffer or larger cell that it tried found no free site in the fill and
was taken back; it now removes the fill first (eb6r, +0.8 ps). Trials of the
ECO stage alone, judged at the global route (``ECO_JUDGE``), then set the
padding: eight sites left an overflow of 1,525 and the compare 74 ps short on
the global route's wires, twelve sites 369 to 410, sixteen sites 312 with no
gain in slack. Layout eb8 (twelve sites, 100 ps in hand at placement) met
setup by 17.0 ps in the flow's view, and the repair stage had nothing to do.
Its worst new paths end at ``g_pending[3].fraction_value`` (+17.0 ps); the
next is the base's own port path into ``u_part3/im_tready`` (+20.8 ps).

The ECO stage printed for eb8:

::

   eco: eco_b, 678 cells and 778 nets added, 25 pins reconnected
   eco: 11 cells swept
   eco: 678 new cells padded by 12 sites a side
   eco: repair added 710 cells
   eco: eco_b, cells added 1388, removed 11, resized 0, moved 0 of 38868 (0.00%)

The 710 cells of the repair are buffers on the new nets. The copied netlist
carries none, so the design repair alone found 111 slew and 4 capacitance
violations and put 150 buffers on 143 nets. The added cells are 2.6 times the new
logic's 528. The margin at placement that the routed compare needed costs
most of that; eb5, with no margin, added 1,089 and missed setup by 91 ps.

4  Sign-off and checks of eb8
=============================

``signoff run signoff/rip_top_eco_b.toml --release`` on layout eb8 (run
tsb2, on the build of run m3 with the files of commit 5da2ca9) ended in

::

   SIGNOFF PASS rip_top-eco_b: 31 passed; not applicable: antenna, rebuilt, faults

with these figures from its report:

::

   setup_slack_ns=0.033085 hold_slack_ns=0.006996 power_mw=225.2 ir_drop_pct=1.098
   cells_added=1388 cells_removed=11 cells_resized=0 cells_moved=0 nets_rerouted=2393
   clock_latency_ns=0.7309 clock_skew_ns=0.0838 port_skew_ns=0.0146 mutants_percent=96.7

The ``frozen`` check noted "clock_tree: frozen.except allows 14 changes" and
"placement: frozen.except allows 11 changes". The 14 are the new registers,
which join existing leaves, and the 11 are the removed base cells; no clock
buffer, clock gate or clock net is excepted. The moved-cell share is 0 of
38,868. The bench ran the twelve runs of the patched run list, the knot-wait
and commit-wait cases in one of them. The ``equiv`` and ``rtl`` checks
against the patched synthesis and RTL passed with ``scan_en`` held at 0.

The table below sets eb8 against the base and against eb4, the ECO-b layout
of release 1.0. Flat figures come from ``make check-flat-timing-eco-b`` on the
sign-off extraction (``runs/correlation.rst``), with the partitions' own
layouts.

==============================  ==============  ==============  ==============
Figure                          Base            eb4 (1.0)       eb8
==============================  ==============  ==============  ==============
Setup at SS, sign-off (views)   +31.5 ps        +19.8 ps        +33.1 ps
Hold at FF, sign-off            +6.6 ps         +3.6 ps         +7.0 ps
Setup at SS, flat               +24.9 ps        +19.75 ps       +23.3 ps
Hold at FF, flat                +5.8 ps         +3.6 ps         +5.8 ps
Cells added, removed            n/a             2,709, 1,153    1,388, 11
Nets rerouted                   n/a             7,123           2,393
``[frozen]`` except list        n/a             1,170 names     25 names
Clock cells changed             n/a             2 buffers       none
==============================  ==============  ==============  ==============

The flat worst of eb8 is the base's port path from ``kn_tdata[3]`` into
``u_knot_ingress`` (+23.3 ps, +24.9 ps on the base), and no path that the
patch adds or rewires is among the five worst of the clock (all +27.5 ps or
better). In the sign-off command's timing with the partitions' views, the
new path from ``u_regs/knot_shift[2]`` to ``g_pending[3].fraction_value`` is
the top's worst at +33.1 ps, 2.1 ps under the base's port path into
``u_part3`` and above the base top's +31.5 ps.

``make prove-eco-b`` proves the routed netlist of eb8 against the patched RTL,
with the partitions as boxes and ``scan_en`` held at 0: EQUIVALENT (exit 0),
37.5 s.

Run m4 (``runs/make_signoff_m4.rst``) rebuilt the ECO-b top from a clean
checkout of commit 5da2ca9 with the same DEF as eb8 and the same sign-off
figures.

5  Superseded layouts eb1 to eb4
================================

Layouts eb1 to eb4 copied the whole fan-in cone of every register that reads
a new one: 2,303 gates for 332 roots. eb3 missed setup by 15.1 ps at
``far_ahead[2]``, whose register had joined a plain leaf about 100 ps earlier
in the tree than the gated leaf of the request registers that launch into
it. eb4 put two BUFx4 after that leaf for the four ``far_ahead`` registers,
as useful skew, and met setup by 19.8 ps in sign-off. The sign-off command's
``frozen`` check read 2,709 cells added, 1,153 removed and 7,123 nets
rerouted, with the two buffers excepted from the clock-tree keep. Release 1.0
(commit 2e9986e) ships eb4. The skew buffers changed the frozen clock tree,
and the copy was ten times the change, so eb5 onwards patch at the change
points and keep the tree.

6  ECO b on the mended top, layouts eb10 to eb21
================================================

The mend of commit 016dcb6 places each request's segment in a window tied to
NEWEST, and ECO b's wait compares the request's offset in that window with
``back + 2`` (or ``back + 1`` with a fraction), one higher after a knot write
(Narew-RIP Specification, section 12.3). On the top layout t7 the patch of
that first form could not meet setup (``rip_top_t7.rst``, eb9: -260.8 ps).
The table gives each form that was tried and the router's setup slack: at
the ECO stage's repair (the ``LPN-0116`` line) and after routing and the
repair stage. Every run patched the netlist of the patched RTL into the
frozen top with ``scripts/eco_patch.py`` and passed the patch's final check
on 8,192 fresh patterns.

=====  ======  ===================================================  ======  ==========  ==========
Run    Top     Form of the wait                                     Copied  ECO stage   Routed
                                                                    cells   (ps)        (ps)
=====  ======  ===================================================  ======  ==========  ==========
eb10   t7      first form, base nets read by proof                  1,053   -245.4      not read
eb11   t7      equal compares on the offset, one register           1,129   -208.8      -198.6
eb12   t7      past_newest read, three equal registers, one wrap    1,091   -31.2       -35.1
eb13   t7      one register, past's input and the equal compares    1,141   -121.0      -131.7
eb14   t7      a copy of past_newest and one clear register         1,205   -163.3      -160.4
eb15   t7      a copy of past_newest and three equal registers      1,117   -71.7       -71.5
eb16   t7      eb15, the copy reads past_newest's input (share)     1,069   -64.7       -56.8
eb17   t7      eb16, equal compares against base plus limit         1,914   -505.2      -457.8
eb18   t7      eb16, limits registered from the knot store          1,867   -937.6      -785.7
eb19   t8      eb16                                                 1,072   -59.8       -47.9
eb20   t8      eb16, equal compares against NEWEST - 1 to + 2       1,272   -81.2       -69.8
eb21   t8      eb20 with one clear register beside the copy         1,371   -13.3       +6.2
=====  ======  ===================================================  ======  ==========  ==========

The first form compared the offset with the wait limit by a compare of its
own. Without the base's offsets (eb9) the copy held four 32-bit
subtractors. ``scripts/eco_patch.py`` now reads a base net of more than
eight sources where the equivalence checker proves the pair equal
(``tools/prove_cones.sh``), which let eb10 read the base's offsets, but the
new compare after them was still 200 ps short (-200.5 ps after routing,
before the repair stage, whose result was not read): the offset's top bits
leave a ripple subtractor about 700 ps after the clock.

The wait is therefore formed from the span check's own compare. An offset of
at least ``back + 2`` is an offset of at least ``back - 1`` (``past_now``,
the base's compare) that is none of ``back - 1``, ``back`` and ``back + 1``,
and the same holds one higher after a write, so that only equal compares are
new (eb11 to eb16). Registered beside ``past_newest`` they moved the miss
from the compare to the issue path (eb12) or to the equal compares, which
still waited for the offset's top bits (eb15, eb16). A ``share`` line in
``eco/b/patch.txt`` lets the copy of ``past_newest`` read that register's D
net, which the patch's value table cannot offer, since NEWEST's next value
depends on the issue and so lies behind the rewired loads. eb17 and eb18
tried to avoid the subtraction and built long paths of their own.

On t8, where the arbiter's cells carry two sites of padding a side, the
equal compares take the segment's low ``32 - K`` bits against the segments
NEWEST - 1 to NEWEST + 2 from the knot store, with no subtraction (eb20), and
one register ``wait_clear`` holds that the offset is none of the three
limits, so that the issue path reads ``far_ahead = wait_past & wait_clear``
through one gate more than the base (eb21). Offset ``back - 1 + i`` is the
segment NEWEST - 1 + i because ``window_base`` is NEWEST - back, except in the
cycle after a write of ``CTRL`` changes K, while the integration notes,
section 8, allow no pending request. ``make prove-eco-b-wait`` proves the
form equal to the first one for every segment, window base, knot shift,
fraction and write, with NEWEST taken as window base plus back (EQUIVALENT,
2.6 s); on a copy whose wait ignores ``wait_clear`` it reports
NOT-EQUIVALENT. The ECO-b, ECO-b-with-c, ECO-a-and-b and ECO-a-b-and-c
benches pass on the new form.

The patch of eb21 on top layout t8:

::

   rewired nets      4
   rewired loads     13
   new registers     18
   endpoints compared 7818
   endpoints changed 1
   copied cells      1371
   base nets read    612
   shared D inputs   4
   proven reuse      8 (59 pairs proven, 5 refuted, 2 checker runs)
   check             8192 new patterns, 0 endpoints differ

and its ECO stage:

::

   eco: eco_b, 1389 cells and 1389 nets added, 32 pins reconnected
   eco: 10 cells swept
   eco: repair added 838 cells
   eco: eco_b, cells added 2227, removed 10, resized 0, moved 0 of 40104 (0.00%)
   eco_repair: repair added 89 cells
   worst slack max 6.23
   worst slack min 9.23

``make synth-eco-b-logic`` puts the new logic alone at 1,437 cells; the
patch copies 1,371 and reads 612 base nets.

The picture of eb21 was replaced by that of eb25 (section 7).

The first sign-off run of eb21 (run m7) failed only its ``frozen`` check: the
repair stage's own legalization had moved the base cell ``u_arbiter/_4438_``
by one site (416.934 to 416.880 um), while the frozen cells were locked only
around the stage's detailed placement, and the ECO stage's count of moved
cells, taken before the repair stage, read 0. Commit c536cac locks them
before the repair. The repair stage alone ran again, added 89 cells where it
had added 87, left the cell in place, and ended at +6.23 ps setup and +9.23 ps
hold in the router's timing; the figures above are that run's.

7  The wait at K = 31, layouts eb22 to eb25
===========================================

At K = 31 the window of the Narew-RIP Interface Specification, section 7.1,
holds only NEWEST + 1 and NEWEST + 2. The ECO-b top of eb21 placed a pending
request in that window again in every cycle, so a request in segment
NEWEST + 1 or NEWEST + 2 with any of the K low bits of t set was placed one
or two segments past the new NEWEST after each knot write, and waited until a
reset, with its partition's FIFO full. At K of 30 and less the window reaches
NEWEST - 1, where the equal compares release the request.

The mend (commit 8adb663) adds one register a sensor, ``below_window``. A
knot written while the request is at offset 0, the window's lowest segment,
sets it, and it is cleared when the next request is taken. ``wait_clear`` is
low in the cycle of that write and while the register is set. At K = 31 that
knot is the request's own segment, and at smaller K the request is then below
NEWEST - 1 and would otherwise have waited from the window's top. The
Narew-RIP Specification, section 12.3, states the rule. The wait identity
takes ``below_window`` as a free input on both sides; ``make prove-eco-b-wait``
reads EQUIVALENT (3.0 s), and NOT-EQUIVALENT against the first form as it
stood before the mend.

Two checks were added, each seen to fail before the mend. The ``wait_k31``
case of the ECO-b, -bc, -ab and -abc lists sends 300 knots at K = 31, a
request in segment NEWEST + 1 and then one in NEWEST + 2, each one tick past
its segment, and the covering knots one at a time; before the mend the
chained ECO-b run of each list failed with 16 errors (``node 0 STATUS of K
31, NEWEST + 1 and one tick after knot NEWEST + 1 (address 08) reads 0020,
expected 0000``), and after it all twelve runs of each list pass.
``make test-eco-b-wait`` drives the patched arbiter alone at K = 1 to 31 with
990 requests at both ends of the window, writes five knots one at a time, and
checks ``req_valid`` and ``knot_wait_set`` after each against the rule with
n' placed once; it read 3,197 errors before the mend (71 at K = 31) and passes
after it, in about a second.

The table gives each layout of the mended patch on top layout t8, in the
router's timing: after routing, and after the repair stage.

=====  =============================================================  ======  ==========  ==========
Run    Change                                                         Copied  Routed      Repaired
                                                                      cells   (ps)        (ps)
=====  =============================================================  ======  ==========  ==========
eb22   ``below_window`` on the leaves of ``past_newest``              1,373   -19.9       -16.6
eb23   eb22 with ``below_window`` on the leaf of ``input_valid[0]``   1,373   -34.4       -32.3
eb24   eb22, repair stage at a lower price of area (trial)            1,373   -19.9       -14.9
eb25   eb22 with ``eligible`` formed by one OAI21                     1,373   -10.8       +11.1
=====  =============================================================  ======  ==========  ==========

On eb22 the worst path ran from ``wait_clear[1]`` through the round robin and
the issue to ``window_base[30]``. The new part took 210 ps from the clock:
the register's inverted output, a buffer, an OR2 of the two wait registers, a
buffer, an inverter and the rewired OR2 with ``pend_ready``, each hop over
9 to 13 fF of wire. The logic behind the wait registers is that of eb21, and
the extra registers and gates changed only the placement. eb23 tested whether
the extra loads on the ``past_newest`` leaves had made the launch later: the
leaves read the same latency (780 to 789 ps at SS against 755 ps on the base
top, with 32 to 35 loads), the placement came out worse, and the form was
dropped. On eb24 the router's repair stage had stopped with area not short
(``RSZ-9933``); at a lower price of area it added 206 buffers and gained
1.6 ps, and the trial was dropped.

eb25 (commit 2a69a23) forms the inverted ``eligible`` term, ``~pend_ready |
far_ahead``, in one OAI21 from the two wait registers' inverted outputs and
``pend_ready``. The inverter that ``pend_ready`` then needs lies on that
register's side, whose leaf is about 35 ps earlier than the wait registers'.
The patch of eb25:

::

   rewired nets      4
   rewired loads     13
   new registers     22
   endpoints compared 7818
   endpoints changed 1
   copied cells      1373
   base nets read    615
   shared D inputs   4
   proven reuse      8 (58 pairs proven, 6 refuted, 2 checker runs)
   check             8192 new patterns, 0 endpoints differ

``make synth-eco-b-logic`` puts the mended logic alone at 1,448 cells
(1,437 for eb21); the patch copies 1,373 and reads 615 base nets. Its ECO
stage:

::

   eco: eco_b, 1395 cells and 1395 nets added, 36 pins reconnected
   eco: 10 cells swept
   eco: repair added 828 cells
   eco: eco_b, cells added 2223, removed 10, resized 0, moved 0 of 40104 (0.00%)
   eco_repair: routed ECO, before the repair
   worst slack max -10.84
   worst slack min 9.28
   eco_repair: after the repair, routed
   worst slack max 11.12
   worst slack min 9.28

Run m8 signed off eb25 and the tops built on it with ``--record``
(``make_signoff_m8.rst``): +22.3 ps of setup and +4.31 ps of hold with the
partitions' views, +22.14 ps flat at SS and +2.55 ps flat at FF, 2,223 cells
added, 10 removed and none moved or resized by the command's ``frozen``
check.

The picture of eb25 was replaced by that of eb31 (section 8).

8  ECO b on layout t9, eb26 to eb31
===================================

The top was laid out again as t9 (``rip_top_t9.rst``), whose arbiter places a
request's segment n' once, from the NEWEST of the cycle after its header, and
holds the whole 32-bit n' in the pending register. ECO b's RTL patch was
written again on that base (commit d8fc16f). Its equal compares take n'
against NEWEST - 1 to NEWEST + 2 with no mask, and the ``below_window``
registers of section 7 are gone, since a fixed n' can no longer leave the
window. The wait identity (``make prove-eco-b-wait``) now takes n', NEWEST,
the fraction and the write free and shows the two-register form equal to the
rule d >= 2, or d = 1 with a fraction (EQUIVALENT in 1.4 s; NOT-EQUIVALENT
with the fraction term dropped from ``wait_clear``). ``make
synth-eco-b-logic`` puts the logic alone at 1,023 cells.

The layouts below are runs of ``make route-eco-b`` on t9, each read after the
repair stage in the router's timing.

=====  =============================================  ===========  ==========  ============
Run    Change                                         Setup (ps)   Hold (ps)   Outcome
=====  =============================================  ===========  ==========  ============
eb26   first patch on t9                              -95.1        +10.0       mended
eb27   eb26 with six sites of padding                 -73.7        n/a         dropped
eb28   patch reads the register before hold buffers   +0.4         +9.3        mended
eb29   eb28's patch on trial t10                      -36.1        +9.8        dropped
eb30   equal compares on the span check's difference  -73.1        +9.9        dropped
eb31   rewire gates unpadded                          +6.9         +9.6        kept
=====  =============================================  ===========  ==========  ============

On eb26 the worst path ran from ``pend_ready[1]`` through the two hold
buffers of its scan path (``hold6836``, ``hold14784``, 107 ps) to the new
inverter ahead of the OAI21 and on through the issue to ``before_oldest[3]``.
The patch had read ``pend_ready``'s value from the buffered net, because it
took the base net of a value with the fewest loads, and a hold buffer of a
scan path has one. From commit e1a62d3 it reads a net that no buffer drives
first, and a new unit case of ``make test-eco-patch`` fails on the old order.
eb28 read +0.4 ps, with +21.6 ps of setup and +2.90 ps of hold with the
sign-off command's timing (``--only parasitics,slack,clocks``).

Most new cells were still placed far from their start (1,029 of them more
than 12 rows, up to 69 um), in the channel west of the centre, because the
larger arbiter of t9 had taken the room that t8 kept beside it. Six and eight
sites of padding instead of twelve read -16.5 and -9.6 ps, and sixteen
-165.4 ps, all dropped. A wider arbiter (t10, ``rip_top_t9.rst``, section 2)
pushed the new cells further away. eb30 formed the three equal compares on
the base's own difference d = n' - NEWEST instead of n' against NEWEST - 1 to
NEWEST + 2 (540 cells before repair), and missed by 73.1 ps, because the
difference arrives late and the wait registers read it from up to 59 um away.

On eb28 the four OAI21 gates of the rewire lay about 50 um from the round
robin that they feed, with twelve sites of padding each. From commit 9b3c3ec
the ECO stage leaves unpadded every new cell that drives a base cell (16 on
ECO b), and ECO a, which sets no padding, is unchanged. The patch of eb31:

::

   rewired nets      4
   rewired loads     11
   new registers     18
   endpoints compared 7937
   endpoints changed 1
   copied cells      1015
   base nets read    401
   shared D inputs   4
   proven reuse      9 (62 pairs proven, 44 refuted, 4 checker runs)
   check             8192 new patterns, 0 endpoints differ

and its ECO stage:

::

   eco: eco_b, 1033 cells and 1033 nets added, 30 pins reconnected
   eco: 11 cells swept
   eco: 1017 new cells padded by 12 sites a side
   eco: repair added 649 cells
   eco: eco_b, cells added 1682, removed 11, resized 0, moved 0 of 40247 (0.00%)
   eco_repair: routed ECO, before the repair
   worst slack max 0.09
   worst slack min 9.68
   eco_repair: after the repair, routed
   worst slack max 6.87
   worst slack min 9.61

With the sign-off command's timing eb31 read +23.5 ps of setup and +4.45 ps
of hold (``--only parasitics,slack``). Its worst path still runs from a wait
register through the OAI21 and the issue to ``before_oldest[3]``, whose
compare synthesis builds after the knot write's select. Runs m9 and m10
signed it off (``make_signoff_m9.rst``).

The picture of eb31 was replaced by that of eb32 (section 9).

9  ECO b on layout t11, eb32
============================

The top was laid out again as t11 (``rip_top_t11.rst``), whose arbiter places
a header taken while no knot is stored from the first cycle with a knot.
ECO b's RTL patch was rebased on that arbiter in commit fe02c3c. Its hunks
are unchanged, and only their context moved around the pending segment
register, which now has a clock gate of its own. The change points of
``eco/b/patch.txt`` are those of eb31. eb32 is the first run of ``make
route-eco-b`` on t11, and was kept. The patch:

::

   rewired nets      4
   rewired loads     13
   new registers     18
   endpoints compared 7953
   endpoints changed 1
   copied cells      973
   base nets read    487
   shared D inputs   4
   proven reuse      5 (60 pairs proven, 37 refuted, 4 checker runs)
   check             8192 new patterns, 0 endpoints differ

and its ECO stage:

::

   eco: eco_b, 991 cells and 991 nets added, 32 pins reconnected
   eco: 10 cells swept
   eco: 975 new cells padded by 12 sites a side
   eco: repair added 939 cells
   eco: eco_b, cells added 1930, removed 10, resized 0, moved 0 of 41276 (0.00%)
   eco_repair: routed ECO, before the repair
   worst slack max -8.68
   worst slack min 9.77
   eco_repair: after the repair, routed
   worst slack max -6.37
   worst slack min 9.77

The repair stage added no cell. With the sign-off command's timing eb32
reads +4.85 ps of setup and +9.69 ps of hold (run m11). Its worst path runs
from ``pend_ready[0]`` through the base's buffer on its output, the new
inverter and OAI21 of the rewire, a buffer that the ECO's repair added and
the base's next buffer into the round robin, and on through the issue to
``u_spline/request_slot[7]``. The new inverter, OAI21 and buffer take
59 ps of it at SS. The
sign-off command's ``frozen`` check counts 1,930 cells added, 10 removed,
none resized or moved and 2,901 nets rerouted.

The picture below (``make image-eco-b``, written by ``flow/eco_image.py``
from the DEFs of t11 and eb32) shows the centre of the top between the knot
SRAMs, from x = 400 to 540 um and y = 100 to 150 um, with the 1,415 of the
1,930 added cells that lie there in red, the removed ones in blue and the
frozen cells in grey.

.. image:: rip_top_eco_b.png
   :width: 700
   :alt: added ECO-b cells in red, over the arbiter between the knot SRAMs
