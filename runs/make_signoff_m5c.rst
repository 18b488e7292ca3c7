=====================================================================================
Run m5c: the ECO-c combinations from a clean checkout, with the release bars
=====================================================================================

This is not the release run of release 1.2. That run, ``make signoff
SIGNOFF_FLAGS=--release`` with every level and combination, was not made: see
section 4. Run m5c is its second half: every ECO-c combination, with the
builds it needs, from an empty build folder.

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_TARGETS="..."`` was run in a
fresh clone of commit e137be9, whose build folder was a link to an empty
folder, with the eighteen targets below in that order and the default thread
counts (``THREADS=8``, ``TOP_THREADS=8``). ``views-part`` comes first, as
``signoff-part`` does in the whole list, so that the top is built on the
routed partition's views. The base partition and top, the ECO-a partition and
the ECO-b top were synthesized, laid out and streamed from nothing on the way,
and each ECO-c layout was made by the metal-only stage on the routed database
that the same run had just rebuilt. The clone sat beside the locked limits, so
the lock check ran. Nothing else ran on the machine (15 cores, 47 GB). The run
started at 21:59 UTC and took 13,102 s (3 h 38 min); the load average, sampled
every 30 s, was 10.6 on the mean, and the memory in use peaked at 21.6 GB.

::

   views-part                   PASS   460 s
   signoff-eco-c                PASS  1300 s
   signoff-eco-ac               PASS  1563 s
   signoff-eco-c-top            PASS  3490 s
   signoff-eco-ac-top           PASS  3024 s
   signoff-eco-bc-top           PASS  2706 s
   bench-eco-c-base             PASS     5 s
   check-flat-timing-eco-c      PASS    88 s
   check-flat-timing-eco-ac     PASS    97 s
   check-flat-timing-eco-bc     PASS    93 s
   report-clock-top-eco-c       PASS    57 s
   report-clock-top-eco-ac      PASS    56 s
   report-clock-top-eco-bc      PASS    49 s
   check-ir-top-eco-c           PASS    15 s
   check-ir-top-eco-ac          PASS    17 s
   check-ir-top-eco-bc          PASS    18 s
   prove-eco-c                  PASS    31 s
   prove-eco-ac                 PASS    31 s
   18 passed, 0 failed

Each sign-off run applied the release bars and ended in:

::

   SIGNOFF PASS rip_part-eco_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rip_part-eco_ac: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rip_top-eco_c: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rip_top-eco_ac: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rip_top-eco_bc: 31 passed; not applicable: antenna, rebuilt, faults

In each, the record check found every measured figure in the sign-off record
(``runs/signoff.csv``, written by the record runs tsc2, tsac1, tstc1, tstac1
and tstbc1) within its band, and no recorded figure left unmeasured.

1  Figures
==========

Taken from each run's report (``build/signoff/NAME/report.json``). Slack is
setup at SS and hold at FF; power is at the workload, an estimate because the
SRAM and register-file views are typical-only.

================  ========  ========  =========  =======  ==========  ===========
Configuration     Setup     Hold      Power      IR drop  Mutants     Synth cells
================  ========  ========  =========  =======  ==========  ===========
rip_part-eco_c    +27.5 ps  +3.95 ps  50.74 mW   0.72 %   100 %       28,150
rip_part-eco_ac   +27.5 ps  +3.95 ps  50.75 mW   0.72 %   100 %       28,372
rip_top-eco_c     +31.5 ps  +6.4 ps   225.16 mW  1.10 %   96.7 %      24,762
rip_top-eco_ac    +31.6 ps  +6.4 ps   225.19 mW  1.10 %   96.7 %      24,762
rip_top-eco_bc    +33.1 ps  +6.8 ps   225.21 mW  1.10 %   96.7 %      25,200
================  ========  ========  =========  =======  ==========  ===========

Every figure equals that of the release-bar runs rsc2, rsac1, rstc1, rstac1 and
rstbc1 (ECO c: metal-only change with the partition's spare cells, section
4), which ran on a build that had run earlier work.

The ``frozen`` check of each configuration:

================  =====  =======  =======  =====  ====  ===========================================
Configuration     Added  Removed  Resized  Moved  Nets  Start
================  =====  =======  =======  =====  ====  ===========================================
rip_part-eco_c    0      0        0        0      23    the frozen partition's DEF
rip_part-eco_ac   0      0        0        0      59    the ECO-a partition's DEF
rip_top-eco_c     0      0        0        n/a    n/a   the netlist of the frozen top
rip_top-eco_ac    0      0        0        n/a    n/a   the netlist of the frozen top
rip_top-eco_bc    0      0        0        n/a    n/a   the ECO-b top's netlist
================  =====  =======  =======  =====  ====  ===========================================

2  Reproducibility
==================

The four layouts of release 1.1 came out with their release 1.1 SHA-256 (run
m4), and both ECO-c partitions with those of layouts ec1 and ec9 (ECO c:
metal-only change with the partition's spare cells, sections 1 and 3). Each combination's top DEF is its top's, unchanged:

::

   8ea69ba759f83bc411137c0aca26d7411818fe3de91b1f62f9ee38f1667d8353  rip_part_final.def
   0ffce9744e252f880a0e15bd23a4aea2a00bb2b9acbf4bd1bb04f8d3bc265cec  rip_top_final.def
   a33e9b5d66677c05a8755afb5c71c8cd83680db3e18f2726c763d83caf9d5e3c  ECO-a rip_part 6_final.def
   3f9a17c61a1d66844a2cacce8e3d5991b5aa6a911d1e2e35b325fbe7587f666d  ECO-b rip_top_final.def
   dc200b07d7f7de804dbdaf46de32567272e27b34a3f81843f3e353a63cc0ad33  ECO-c rip_part_final.def
   2bca42c8356546f81606153d292c544b6bc78d34cfac72212eadbb543fd634ef  ECO-a-and-c rip_part_final.def
   0ffce9744e252f880a0e15bd23a4aea2a00bb2b9acbf4bd1bb04f8d3bc265cec  top of rip_top-eco_c, 6_final.def
   0ffce9744e252f880a0e15bd23a4aea2a00bb2b9acbf4bd1bb04f8d3bc265cec  top of rip_top-eco_ac, 6_final.def
   3f9a17c61a1d66844a2cacce8e3d5991b5aa6a911d1e2e35b325fbe7587f666d  top of rip_top-eco_bc, 6_final.def

3  Own checks
=============

In functional mode unless named. Flat timing reads each configuration's
sign-off extraction; the clock figures are the flat clock report at SS; the
top IR check reads the workload's SAIF.

=========================  ===============  ===============  ===============
Check                      Base top, ECO c  Base top, a + c  ECO-b top, c
=========================  ===============  ===============  ===============
Flat setup at SS           +24.64 ps        +24.33 ps        +23.76 ps
Flat hold at FF            +5.82 ps         +5.82 ps         +5.82 ps
Through the new cells, SS  +45.66 ps        +48.73 ps        +45.66 ps
Through the new cells, FF  +133.44 ps hold  +132.63 ps hold  +133.44 ps hold
Shift mode, setup / hold   PASS             PASS             PASS
Clock registers            26,708           26,708           26,722
Clock latency, SS (ps)     645.0 to 786.1   645.0 to 785.9   653.5 to 794.4
Global skew, SS            57.4 ps          57.3 ps          56.5 ps
Top IR drop, VDD / VSS     1.306 / 1.369 %  1.306 / 1.369 %  1.306 / 1.369 %
SAIF nets annotated        2,772 of 40,988  2,772 of 40,988  2,772 of 42,411
=========================  ===============  ===============  ===============

``make prove-eco-c`` and ``make prove-eco-ac`` each ended EQUIVALENT, exit 0,
in 25.3 s and 26.4 s of the equivalence checker, with ``scan_en`` held at 0.
``make bench-eco-c-base`` (the ``edges`` run with the base's drop rule, where
each of the ECO-c cases is kept) ended BENCH PASS. The ECO-c testbench runs
themselves ran inside each sign-off run's function check and mutants.

4  Why the whole release run was not made
=========================================

The whole list of ``make signoff`` is run m3's targets (release 1.1: 3 h 14
min alone, from a clean checkout) and this run's (3 h 38 min alone), less the
builds that both make: about 6 to 6.5 hours on this machine. The load
average of this run was 10.6 of 15 cores on the mean, and under 8 in a third
of the samples, mostly in the builds and the short checks; the sign-off runs
themselves kept the machine near 15. Running the builds beside the sign-off
runs would take back part of the idle third, not enough to bring the whole
run under the six hours in which a working session here must land its
results. Run m5c and run m4 together cover every level and combination with
the release bars from clean checkouts, and every layout of both runs has the
same SHA-256, but they are two runs on two commits, not the one run that the
release asks for.
