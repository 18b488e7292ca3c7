=====================================================================
Run m6: the list on the mended top, recording the new figures
=====================================================================

Run m6 signed off the levels and combinations on the new top t7 and wrote
their figures into the sign-off record (``runs/signoff.csv``). It is not a
release run: it ran with ``--record`` and not with the release bars, and the
ECO-b family is not in it.

``make signoff SIGNOFF_FLAGS=--record`` was started at 14:08 UTC in a fresh
clone of commit ba6262b whose build folder was a link to an empty folder,
beside the locked limits, with the default thread counts (15 cores, 47 GB).
Beside it ran only short jobs: a diagnosis of the own IR check, two builds of
the ECO-b layout of about two minutes at four threads, and two sign-off runs
of ECO b's comparisons alone (``--only rtl,equiv``, 5 min each). Every layout
was built from nothing on the way. Two commits were taken into the clone while it ran: b48b21e (the ECO-b
top's frozen exceptions) and 562c693 (the flat check's reading of the DEF
path). Neither changes a layout or the input of a run made before it.

The run took 3 h 24 min in all, the first list 2 h 32 min and the second
52 min. The load average, sampled every 30 s, was 10.3 on the mean, and the
memory in use peaked at 22 GB. The list was stopped once the ECO-c top's run
had ended, because the ECO-b layout that the list had built was wrong (``runs/rip_top_t7.rst``) and the
three tops that place it would only have repeated that. The ECO-a-and-c runs,
the checks of the ECO-c family and the base top's flat check then ran as a
second list in the same clone and folder, also with ``--record``. The targets
and their times are below.

::

   signoff-part                 PASS   762 s
   signoff-top                  PASS  1661 s
   signoff-eco-a                PASS   723 s
   signoff-eco-a-top            PASS  1484 s
   signoff-eco-b                FAIL    80 s
   check-scan-part              PASS    18 s
   check-scan-top               PASS   497 s
   check-reset-x                PASS     3 s
   check-slvt-part              PASS     2 s
   check-slvt-top               PASS     2 s
   check-util-part              PASS     2 s
   check-flat-timing            FAIL     2 s
   check-ir-top                 FAIL    12 s
   report-clock-top             PASS    34 s
   check-scan-eco-b             PASS   539 s
   check-flat-timing-eco-a      PASS    72 s
   check-flat-timing-eco-b      FAIL     5 s
   report-clock-top-eco-a       PASS    45 s
   report-clock-top-eco-b       PASS    44 s
   check-ir-top-eco-a           FAIL    11 s
   check-ir-top-eco-b           FAIL    16 s
   prove-top-final              PASS    20 s
   prove-eco-a                  PASS    21 s
   prove-eco-b                  FAIL   499 s
   signoff-eco-c                PASS   741 s
   signoff-eco-c-top            PASS  1780 s
   signoff-eco-ac               PASS   905 s
   signoff-eco-ac-top           PASS  1826 s
   bench-eco-c-base             PASS     4 s
   check-flat-timing            PASS    78 s
   check-flat-timing-eco-c      PASS    79 s
   check-flat-timing-eco-ac     PASS    86 s
   report-clock-top-eco-c       PASS    48 s
   report-clock-top-eco-ac      PASS    47 s
   check-ir-top-eco-c           FAIL    13 s
   check-ir-top-eco-ac          FAIL    13 s
   prove-eco-c                  PASS    25 s
   prove-eco-ac                 PASS    24 s
   first list stopped after signoff-eco-c-top; second list 10 passed, 2 failed

The sign-off runs ended in:

::

   SIGNOFF PASS rip_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rip_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rip_part-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rip_top-eco_a: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rip_part-eco_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rip_top-eco_c: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rip_part-eco_ac: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rip_top-eco_ac: 30 passed; not applicable: antenna, rebuilt, faults, record

1  Failures
===========

``signoff-eco-b`` stopped before its run, because the ECO-b top's frozen
exceptions (``signoff/rip_top_eco_b.frozen.toml``), which the flow writes and
the repository keeps, named the cells that the patch freed on the former top.
Commit b48b21e wrote them again. The ECO-b layout of this run was then found
wrong by the sign-off command's comparisons and by ``prove-eco-b``
(INCONCLUSIVE after 499 s), so the ECO-b family was not run again here. The
ECO-b checks of the first list (scan shift, clock report, IR) ran on that
layout and stand for nothing.

``check-flat-timing`` stopped in its first step: the base top's configuration
names its DEF through the variable ``$top_build``, and the extraction check
looked for that text in the sign-off report. Commit 562c693 fills the
configuration's variables in first, with unit cases that failed on the old
script, and the check then ran in the second list.

``check-ir-top`` and ``check-ir-top-eco-a`` read 1.529 % of drop on VDD and VSS,
over the top's share of 1.5 %. Layout t6 had read 1.306 and 1.369 %. A
workload run with the testbench of before the change gave the same 1.529 % on
t7, so the layout, not the new workload, moved the figure. The drop peaks over
the spline unit's multipliers in the centre (10.7 mV at 496.6, 50.5 um; the
area from 430 to 510 um by 0 to 90 um is above 6 mV). The miss is listed in
``signoff/pending``.

2  Figures
==========

The figures of each sign-off run's report are below.

=====================  ========  ========  ==========  ========  ============  =================
Configuration          Setup     Hold      Power       IR drop   Mutants       Frozen: added,
                                                                               removed, resized
=====================  ========  ========  ==========  ========  ============  =================
``rip_part``           +27.5 ps  +3.95 ps  50.76 mW    0.72 %    100 / 100 %   n/a
``rip_top``            +15.6 ps  +1.87 ps  225.22 mW   1.10 %    96.7 / 100 %  n/a
``rip_part-eco_a``     +27.5 ps  +3.95 ps  50.77 mW    0.72 %    100 / 100 %   326, 228, 0
``rip_top-eco_a``      +15.6 ps  +1.87 ps  225.25 mW   1.10 %    96.7 / 100 %  0, 0, 0
``rip_part-eco_c``     +27.5 ps  +3.95 ps  50.77 mW    0.72 %    100 / 100 %   0, 0, 0
``rip_top-eco_c``      +15.6 ps  +1.87 ps  225.23 mW   1.10 %    96.7 / 100 %  0, 0, 0
``rip_part-eco_ac``    +27.5 ps  +3.95 ps  50.77 mW    0.72 %    100 / 100 %   0, 0, 0
``rip_top-eco_ac``     +15.6 ps  +1.87 ps  225.26 mW   1.10 %    96.7 / 100 %  0, 0, 0
=====================  ========  ========  ==========  ========  ============  =================

The top's runs read 25,477 synthesized cells, a clock arrival of 716.2 ps at
SS and 434.9 ps at FF (``clk``) and 510.8 and 328.3 ps (``ring_clk``), a port
skew of 16.7 ps, 99.6 % of lines and 99.0 % of branches covered, and a point
rate of 1.000 in the workload, which now receives a knot in each round of
groups (8,157 cycles). The one mutant that survives in each top run is the
clock gate's ``scan_en``, as in every earlier top run.

The project's own checks gave the figures below, on the sign-off extraction
of each level.

=====================================  ================  =================
Check                                  Figure            Configurations
=====================================  ================  =================
Flat setup at SS, hold at FF           +5.09, +1.83 ps   base
                                       +4.89, +1.83 ps   ECO a
                                       +4.91, +1.83 ps   ECO c
                                       +4.61, +1.83 ps   ECO a with ECO c
Shift mode, SS and FF                  pass              every one
Clock registers, global skew at SS     26,660, 60.1 ps   base, ECO a
                                       26,660, 60.4 ps   ECO c
                                       26,660, 60.3 ps   ECO a with ECO c
Top IR drop, VDD and VSS               1.529 %, FAIL     every one
Scan shift, every chain                pass              partition, top
SLVT share of the whole die            10.48 %           base
Equivalence of the routed netlists     EQUIVALENT        top, ECO a, c, ac
=====================================  ================  =================

3  Layouts
==========

The DEFs of the partition and its revisions have the SHA-256 of release 1.1
and of run r2-1, and the top's DEF that of the development build of t7.

::

   8ea69ba759f83bc411137c0aca26d7411818fe3de91b1f62f9ee38f1667d8353  rip_part/rip_part_final.def
   0ae7de87a68078fecce222a7aba68f82d3a30b2ea2d3867d65ffbce35b73e314  rip_top/rip_top_final.def
   a33e9b5d66677c05a8755afb5c71c8cd83680db3e18f2726c763d83caf9d5e3c  eco_a/rip_part_final.def
   dc200b07d7f7de804dbdaf46de32567272e27b34a3f81843f3e353a63cc0ad33  eco_c/rip_part_final.def
   2bca42c8356546f81606153d292c544b6bc78d34cfac72212eadbb543fd634ef  eco_ac/rip_part_final.def
