=====================================================================================
Release 1.2: the release run in four parts
=====================================================================================

The release run of release 1.2 is ``make signoff SIGNOFF_FLAGS=--release``
over every level, revision and combination, 49 targets in all. On the build
machine of runs m4 to r2-1 (15 cores, 47 GB) it took about nine hours alone,
and on that of run m6, of the same size, each sign-off run took about half as
long (``make_signoff_m6.rst``). It is made as four parts, ``make release-run-1`` to ``make release-run-4``. Each part runs
from a clean checkout of the release commit with an empty build folder and
nothing else on the machine, applies the release bars and builds everything
it needs. Each part first writes the routed partition's views
(``views-part``) in a make call of its own, because the top is built on early
views from the partition's database when those views do not exist as make
starts; in the whole list ``signoff-part`` comes first for the same reason.
``make check-release-runs`` fails unless every target of the whole
list is in exactly one part and the parts hold nothing else. Continuous
integration runs it on the committed parts and on a first part with
``check-reset-x`` left out, where it must fail (``make ci-release-runs``).

1  Where a sign-off run's time goes
===================================

The sign-off command runs its checks side by side. The two tables below give
the start and end of each check's work in runs ``rip_part-eco_c`` and
``rip_top-eco_c`` of run m5c, read from the times of the files in each check's
folder under ``build/signoff``; ``report.json`` gives the end of each check
(its ``seconds`` field counts from the run's start). Checks that share a tool
session are listed together.

The partition's run took 16 min 48 s (22:11:59 to 22:28:47 UTC).

==========================================  ==========  ==========  ========
Check                                       Start       End         Minutes
==========================================  ==========  ==========  ========
netlist, layout, frozen, placement          22:11:59    22:15:26    3.5
gatesim (gate-level bench runs)             22:11:59    22:25:54    13.9
routing                                     22:12:10    22:19:06    6.9
timing (sdc, clocks, slack, corners, ...)   22:12:43    22:22:55    10.2
mutants (30 + 20, each the whole bench)     22:13:18    22:25:47    12.5
coverage                                    22:13:18    22:16:33    3.3
bench                                       22:13:35    22:15:51    2.3
rtl (RTL against netlist)                   22:13:48    22:28:47    15.0
activity (workload run)                     22:15:56    22:24:02    8.1
drc                                         22:17:10    22:26:55    9.8
power, then ir                              22:12:44    22:28:40    15.9
==========================================  ==========  ==========  ========

The top's run took 51 min 6 s (23:01:51 to 23:52:57 UTC).

==========================================  ==========  ==========  ========
Check                                       Start       End         Minutes
==========================================  ==========  ==========  ========
netlist, layout, placement, parasitics      23:01:51    23:03:13    1.4
gatesim                                     23:01:51    23:15:18    13.5
routing                                     23:02:10    23:17:15    15.1
mutants                                     23:03:01    23:19:39    16.6
bench                                       23:03:15    23:05:10    1.9
timing                                      23:03:14    23:30:09    26.9
rtl                                         23:03:56    23:21:27    17.5
activity (workload run)                     23:05:37    23:11:10    5.6
power, then ir                              23:03:14    23:23:17    20.1
drc                                         23:17:24    23:52:54    35.5
==========================================  ==========  ==========  ========

The top's run ends with the design-rule check, which starts when the routing
check ends and then takes 35.5 minutes alone, on 270 windows of the die. The
partition's run ends with the RTL-to-netlist comparison and, seven seconds
earlier, with the IR check that follows the workload run. The testbench under
the mutants, the project input that runs longest, ends 3 minutes before the
partition's run and 33 minutes before the top's. No input that the project owns
therefore sets the length of either run, and shortening the testbench would
not shorten them. The checks, their settings and the bars were left as they
are.

A target's time is its run plus the builds that it starts. In run m5c
``signoff-eco-c-top`` took 3,490 s, of which 51 min were the run and about
7 min the top's layout and the stream. The sign-off runs make about five
sixths of the whole list's time.

2  The parts
============

A top's sign-off reads the sign-off run of the partition that it places (its
``levels`` check), and each flat check reads the extraction of both levels. A
part therefore holds one partition revision's run with every top that places
that partition and their own checks. The times below are the target times of
runs m4 (base, ECO a, ECO b) and m5c (ECO c), with the builds that a part
starts from an empty folder added, and the new tops ``rip_top-eco_ab`` and
``rip_top-eco_abc`` taken as the ECO-b top's run.

=======================  ==============================================  =========  ========
Part                     Sign-off runs                                   Targets    Estimate
=======================  ==============================================  =========  ========
``release-run-1``        ``rip_part``, ``rip_top``, ``rip_top-eco_b``    18         2.4 h
``release-run-2``        ``rip_part-eco_a``, ``rip_top-eco_a``,          10         2.2 h
                         ``rip_top-eco_ab``
``release-run-3``        ``rip_part-eco_c``, ``rip_top-eco_c``,          11         2.3 h
                         ``rip_top-eco_bc``
``release-run-4``        ``rip_part-eco_ac``, ``rip_top-eco_ac``,        10         2.4 h
                         ``rip_top-eco_abc``
=======================  ==============================================  =========  ========

Any two of these together would take about four hours or more, since they
share only the builds of the base partition, the top and the ECO-b top (about
20 minutes). Every part rebuilds the base partition, the top and the ECO-b
top, and parts 2 and 4 both rebuild the ECO-a partition, so a layout built in
more than one part must come out with the same SHA-256 in each.

3  Results
==========

The table below gives the state of each part on commit 97a09f7, the release
candidate until commit 016dcb6 changed the top's RTL (Narew-RIP Design Review,
section 6). Every part must therefore run again on a new candidate, and none
has run on one yet. Part 2's run on 97a09f7 is kept below as the record of
how a part runs.

=======================  ===========  ===============  ==========================
Part                     Commit       Verdict          Time
=======================  ===========  ===============  ==========================
``release-run-1``        97a09f7      not yet run
``release-run-2``        97a09f7      11 of 11 PASS    2 h 04 min (run r2-1)
``release-run-3``        97a09f7      not yet run
``release-run-4``        97a09f7      not yet run
=======================  ===========  ===============  ==========================

Once all four have passed, ``make handoff`` is run from a clean checkout of
the same commit, its layouts are compared with the parts' by SHA-256, and its
``SHA256SUMS`` becomes the release hand-off's record.

3.1  Part 2, run r2-1
~~~~~~~~~~~~~~~~~~~~~

``make release-run-2`` was run in a fresh clone of 97a09f7 whose build folder
was a link to an empty folder, beside the locked limits, with the default
thread counts and nothing else on the machine. It started at 04:51 UTC and
took 2 h 03 min 43 s; the load average, sampled every 30 s, was 10.5 on the
mean and 16.1 at its peak, and the memory in use peaked at 17.9 GB.

::

   views-part                   PASS   433 s
   signoff-eco-a                PASS  1172 s
   signoff-eco-a-top            PASS  2980 s
   signoff-eco-ab-top           PASS  2557 s
   check-flat-timing-eco-a      PASS    73 s
   report-clock-top-eco-a       PASS    39 s
   check-ir-top-eco-a           PASS    13 s
   check-flat-timing-eco-ab     PASS    76 s
   report-clock-top-eco-ab      PASS    42 s
   check-ir-top-eco-ab          PASS    15 s
   prove-eco-a                  PASS    22 s
   11 passed, 0 failed

   SIGNOFF PASS rip_part-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rip_top-eco_a: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rip_top-eco_ab: 31 passed; not applicable: antenna, rebuilt, faults

Each run applied the release bars, and its record check found no figure
outside its band of the sign-off record. The figures of each run's report
are below.

=====================  ========  ========  ==========  ========  ============  ====================
Configuration          Setup     Hold      Power       IR drop   Mutants       Frozen: added,
                                                                               removed, resized
=====================  ========  ========  ==========  ========  ============  ====================
``rip_part-eco_a``     +27.5 ps  +3.95 ps  50.75 mW    0.72 %    100 / 100 %   326, 228, 0; 0 moved
``rip_top-eco_a``      +31.9 ps  +6.3 ps   225.18 mW   1.10 %    96.7 / 100 %  0, 0, 0
``rip_top-eco_ab``     +33.1 ps  +6.7 ps   225.23 mW   1.10 %    96.7 / 100 %  0, 0, 0
=====================  ========  ========  ==========  ========  ============  ====================

The partition's ``frozen`` check starts from the base partition's DEF and
found ports, clock tree, placement, pins, pin order and outline unchanged;
each top's starts from its top's netlist and found ports, netlist, clock
tree and logic unchanged. The project's own checks gave the figures below,
on the sign-off extraction of each level.

=====================================  ================  ==================
Check                                  ECO a             ECO a with ECO b
=====================================  ================  ==================
Flat setup at SS, hold at FF           +24.93, +5.82 ps  +23.89, +5.82 ps
Shift mode, SS and FF                  pass              pass
Through ECO a's cells, setup at SS     not reported      +46.46 ps
Through ECO b's cells, setup at SS     n/a               +33.15 ps
Clock registers, global skew at SS     26,708, 57.2 ps   26,722, 56.2 ps
Top IR drop, VDD / VSS                 1.306 / 1.369 %   1.306 / 1.369 %
``prove-eco-a``                        EQUIVALENT        n/a
=====================================  ================  ==================

The layouts that the part built have these SHA-256, each equal to that of
run m5c and of the earlier records:

::

   8ea69ba759f83bc411137c0aca26d7411818fe3de91b1f62f9ee38f1667d8353  rip_part/rip_part_final.def
   0ffce9744e252f880a0e15bd23a4aea2a00bb2b9acbf4bd1bb04f8d3bc265cec  rip_top/rip_top_final.def
   a33e9b5d66677c05a8755afb5c71c8cd83680db3e18f2726c763d83caf9d5e3c  eco_a/rip_part_final.def
   3f9a17c61a1d66844a2cacce8e3d5991b5aa6a911d1e2e35b325fbe7587f666d  eco_b/top/rip_top_final.def

The streams are compared by their DEFs, since each GDS holds the time at
which it was written: the ECO-a partition's stream of this part and that of
the m5c build differ in 1,920 bytes, the first of them in the library's
date.
