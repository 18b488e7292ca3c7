=====================================================================================
ECO a with ECO b, and all three ECOs: runs tsab1 and tsabc1
=====================================================================================

ECO a (partition) and ECO b (top) are approved apart, so the chip can need
the ECO-b top with ECO-a partitions (combination ab), and with ECO c also
confirmed the ECO-b top with ECO-a-and-c partitions (combination abc). Both
are made as the ECO-b top with the ECO-c partition (bc): the top's netlist and
layout are ECO b's, the stream merges the other partition (``make
route-eco-ab-top``, ``make route-eco-abc-top``) and the top is timed with that
partition's views. No layout is new. The partitions are layouts ea1 and ec9
and the top is layout eb8.

1  Testbench
============

ECO b's testbench patch does not apply over ECO a's, because both change the
run list and the test names in the bench's main block. Each combination's copy
therefore takes ECO a's patches (for abc those of the ECO-a-and-c copy), ECO
b's RTL patch unchanged, and a testbench patch of its own
(``eco/ab/bench.patch``, ``eco/abc/bench.patch``) that carries ECO b's
testbench changes over the earlier patches and adds the ``wait_margin`` case.
Every patch applies without fuzz.

In ``wait_margin`` an older-sweep group sets 32 cells in each partition. The
live group behind it lies 2.5 knot intervals past the newest knot, so ECO b
holds it while the partition's FIFO fills. Each of its cells gets a point at
+0, +1, +2 or +3 range codes from the older point. The case checks that the
group waits across one knot and resumes on the next, that ``FLAGS.KNOT_WAIT``
is set, and that once resumed every cell follows ECO a's rule (replaced at +0
to +2, kept at +3), against the model's image. Under abc the held group also
leads with points at codes 5 and 7, which must be dropped, and 8, which must
be kept. ``DROPPED_POINTS`` must not move while the group is held and must
then rise by exactly the drops that the model predicts.

ECO a's ``margin`` run, ECO b's ``knot_wait,commit_wait`` run and the new case
share one run, so each list keeps twelve runs. Both lists passed all twelve
runs in about 20 s (``make bench-eco-ab``, ``make bench-eco-abc``), and the
merged run printed:

::

   margin cases: live over older at +2 76, at +3 76, at 0 or +1 148; live over live 88; older 364
   held margin cases: live over older at +0 32, at +1 32, at +2 32, at +3 32
   held near cases: 8 points under code 8 dropped, 4 at code 8 kept, under the eco_c rule   (abc only)

The testbenches of the other revisions passed as before (59 of 59 runs). The
broken copies were made and run apart from the build; one of them (abc, with
ECO c's drop removed) was made again from the abc copy and gave the same 16
failed checks in ``wait_margin`` alone.

Each case was run on copies of the combination's RTL with one ECO's rule
broken. The table below gives the failed checks in the combination's list,
and in each test of the merged run when run alone, because the bench stops a
run at 60 failed checks and a broken rule that ``margin`` catches first hides
the later tests of that run.

=====  =======================================  ========================  ===========================
Copy   Rule broken                              Runs of the list failed   ``wait_margin`` alone
=====  =======================================  ========================  ===========================
ab     ECO a margin +1 (merge, ``- 14'd1``)     merged (60)               32 failed (the +2 cells)
ab     ECO a margin +3 (merge, ``- 14'd3``)     edges (1), merged (60)    32 failed (the +3 cells)
ab     ECO b wait removed (arbiter line 153)    knots (36), merged (60)   60 failed
abc    ECO a margin +1                          merged (60)               32 failed
abc    ECO a margin +3                          edges (1), merged (60)    32 failed
abc    ECO b wait removed                       knots (36), merged (60)   60 failed, 7 of them on
                                                                          ``DROPPED_POINTS``
abc    ECO c drop removed (cell map line 92)    edges (36), merged (16)   16 failed (8 image, 8
                                                                          ``DROPPED_POINTS``)
abc    ECO c drops below 16 (line 91)           edges (24), merged (28)   12 failed
=====  =======================================  ========================  ===========================

With ECO b's wait removed, ``FLAGS.KNOT_WAIT`` is still set, since the flag
reads the far-ahead term directly; the case catches that copy on the
waiting status, the image and the drop counter instead. The codes of the
drop cases are few (5, 7 and 8, one cell of each in each partition).

2  Sign-off
===========

Each configuration (``signoff/rip_top_eco_ab.toml``,
``signoff/rip_top_eco_abc.toml``) has bc's settings and locked limits, and a
``[frozen]`` table that starts from the netlist written from the ECO-b top's
final database and keeps its ports, netlist, clock tree and logic. Both runs
were record runs (``--record``), so their figures are now in the sign-off
record. The ECO-a partition's own run, which the ab top's ``levels`` check
reads, was run before them on the same build (run sa2, SIGNOFF PASS, 30
checks, +27.5 ps and +3.95 ps). That build was run m5c's, so the runs did
not start from an empty build folder; the release run's parts do.

=======  =====================  ==================================  ====================
Run      Configuration          Result                              Setup, hold
=======  =====================  ==================================  ====================
tsab1    ``rip_top-eco_ab``     SIGNOFF PASS, 30 checks, 37 min     +33.1 ps, +6.7 ps
tsabc1   ``rip_top-eco_abc``    SIGNOFF PASS, 30 checks, 40 min                          +33.1 ps, +6.8 ps
=======  =====================  ==================================  ====================

The last lines of each run's log (``make signoff-eco-ab-top
SIGNOFF_FLAGS=--record``, then the same for abc) were:

::

   PASS  frozen       4 of 4 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 780 s
   PASS  drc          3 of 3 items passed, 2203 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rip_top-eco_ab: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS  frozen       4 of 4 items passed, 153 s
   PASS  mutants      2 of 2 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 2401 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rip_top-eco_abc: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a record run, so these runs are 30
checks against 31 in a release run. The further figures of each run are
below.

===========================  ================  ================
Figure                       ab                abc
===========================  ================  ================
Frozen: added, removed,      0, 0, 0           0, 0, 0
resized
Mutants, all / control       96.7 % / 100 %    96.7 % / 100 %
Lines, branches covered      99.6 %, 98.9 %    99.6 %, 98.9 %
Power at the workload        225.23 mW         225.24 mW
IR drop (command)            1.10 %            1.10 %
===========================  ================  ================

The one surviving mutant of each run is the scan enable of a clock gate,
which the proofs and the bench hold at 0, as in the other top runs.

3  Own checks
=============

The flat check read the sign-off extraction of each level, after
``scripts/extraction_source.py`` had found that each was made from the DEF
timed. The worst paths through each revision's new cells are reported apart:
ECO a's cone copy (``eco_a_*``) in the four partitions, ECO b's patch
(``eco_b_*``) at the top and, under abc, ECO c's drop term.

=====================================  ================  ================
Flat figure                            ab                abc
=====================================  ================  ================
Setup at SS, functional                +23.89 ps         +24.16 ps
Hold at FF, functional                 +5.82 ps          +5.82 ps
Shift mode, setup SS / hold FF         pass              pass
Through ECO a's cells, setup at SS     +46.46 ps         +44.78 ps
Through ECO b's cells, setup at SS     +33.15 ps         +33.15 ps
Through ECO c's drop term, setup SS    n/a               +48.73 ps
Through new cells, hold at FF          +37.23 ps (a),    +37.04 ps (a),
                                       +65.26 ps (b)     +65.26 ps (b),
                                                         +132.63 ps (c)
Clock registers                        26,722            26,722
Global clock skew at SS                56.2 ps           56.4 ps
Top IR drop, VDD / VSS                 1.306 / 1.369 %   1.306 / 1.369 %
=====================================  ================  ================

The worst path through ECO a's cells runs from ``merge_item[6]`` to
``result_word[34]`` in the image merge, and the worst through ECO b's from
``u_regs/knot_shift[2]`` to a fraction register of the arbiter, as in the
ECO-a and ECO-b tops. The top's IR check uses ECO b's workload activity,
since ECO a and ECO c change only which points the partitions keep.

``make handoff-eco-ab`` and ``make handoff-eco-abc`` wrote each
combination's folder: the partition of its revision and the ECO-b top with
its stream merging that partition and timing views reading that partition's
views. The release hand-off's checksums are taken on the release build
(``runs/release_runs.rst``).
