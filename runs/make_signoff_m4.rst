===========================================================================
Run m4: make signoff from a clean checkout, release 1.1
===========================================================================

``make signoff THREADS=8 TOP_THREADS=8 SIGNOFF_FLAGS=--release`` was run in a
fresh clone of commit 5da2ca9, whose build folder was a link to an empty
folder. Every level and revision was synthesized, laid out, streamed and given
its views from nothing, each ECO on the frozen database that the same run had
just rebuilt, and the clone sat beside the locked limits, so the lock check
ran. The run started at 04:36 UTC and took 12,352 s (3 h 26 min). The continuous
integration targets (``make ci THREADS=6``) ran beside it for the first 22
minutes, so the partition's sign-off took longer than in run m3.

::

   signoff-part                 PASS  1990 s
   signoff-top                  PASS  2682 s
   signoff-eco-a                PASS  1152 s
   signoff-eco-a-top            PASS  2426 s
   signoff-eco-b                PASS  2311 s
   check-scan-part              PASS    26 s
   check-scan-top               PASS   670 s
   check-reset-x                PASS     4 s
   check-slvt-part              PASS     3 s
   check-slvt-top               PASS     4 s
   check-util-part              PASS     3 s
   check-flat-timing            PASS    72 s
   check-ir-top                 PASS    16 s
   report-clock-top             PASS    42 s
   check-scan-eco-b             PASS   632 s
   check-flat-timing-eco-a      PASS    69 s
   check-flat-timing-eco-b      PASS    71 s
   report-clock-top-eco-a       PASS    44 s
   report-clock-top-eco-b       PASS    38 s
   check-ir-top-eco-a           PASS    12 s
   check-ir-top-eco-b           PASS    13 s
   prove-top-final              PASS    16 s
   prove-eco-a                  PASS    24 s
   prove-eco-b                  PASS    29 s
   24 passed, 0 failed

Each sign-off run applied the release bars and ended in:

::

   SIGNOFF PASS rip_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rip_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rip_part-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rip_top-eco_a: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rip_top-eco_b: 31 passed; not applicable: antenna, rebuilt, faults

1  Figures
==========

Taken from each run's report (``build/signoff/NAME/report.json``). Slack is
setup at SS and hold at FF; power is at the workload, an estimate because the
SRAM and register-file views are typical-only.

================  ========  ========  =========  =======  ==========  ===========
Level, revision   Setup     Hold      Power      IR drop  Mutants     Synth cells
================  ========  ========  =========  =======  ==========  ===========
rip_part          +27.5 ps  +4.0 ps   50.74 mW   0.72 %   100 %       28,305
rip_top           +31.5 ps  +6.6 ps   225.16 mW  1.10 %   96.7 %      24,762
rip_part-eco_a    +27.5 ps  +4.0 ps   50.75 mW   0.72 %   100 %       29,433
rip_top-eco_a     +31.9 ps  +6.3 ps   225.18 mW  1.10 %   96.7 %      24,762
rip_top-eco_b     +33.1 ps  +7.0 ps   225.20 mW  1.10 %   96.7 %      25,200
================  ========  ========  =========  =======  ==========  ===========

The base and ECO-a figures equal those of run m3. The ECO-b figures equal those
of run tsb2 on layout eb8; in run m3 (layout eb4) they were +19.8 ps, +3.6 ps
and 225.31 mW.

The ``frozen`` check of each ECO revision:

================  =====  =======  =======  =====  ======  ==================================
Level, revision   Added  Removed  Resized  Moved  Nets    Start
================  =====  =======  =======  =====  ======  ==================================
rip_part-eco_a    326    228      0        0      740     the frozen partition's DEF
rip_top-eco_a     0      0        0        n/a    n/a     the netlist of the frozen top
rip_top-eco_b     1,388  11       0        0      2,393   the frozen top's DEF
================  =====  =======  =======  =====  ======  ==================================

2  Reproducibility
==================

The base layouts have the same SHA-256 as in the netlist freeze record and
runs m2 and m3, and the ECO-a partition the same as in run m3. The ECO-b top
is layout eb8 of ``runs/eco_b.rst``:

::

   8ea69ba759f83bc411137c0aca26d7411818fe3de91b1f62f9ee38f1667d8353  rip_part_final.def
   0ffce9744e252f880a0e15bd23a4aea2a00bb2b9acbf4bd1bb04f8d3bc265cec  rip_top_final.def
   a33e9b5d66677c05a8755afb5c71c8cd83680db3e18f2726c763d83caf9d5e3c  ECO-a rip_part 6_final.def
   3f9a17c61a1d66844a2cacce8e3d5991b5aa6a911d1e2e35b325fbe7587f666d  ECO-b rip_top_final.def

3  Own checks
=============

The table below gives the project's own checks of each revision, in
functional mode. Flat timing reads each level's sign-off extraction; the clock
figures are the flat clock report at SS.

=======================  ============  ============  ============
Check                    Base          ECO a         ECO b
=======================  ============  ============  ============
Flat setup at SS         +24.92 ps     +24.93 ps     +23.28 ps
Flat hold at FF          +5.82 ps      +5.82 ps      +5.82 ps
Clock registers          26,708        26,708        26,722
Clock latency, SS (ps)   645 to 786    645 to 786    654 to 794
Global skew, SS          57.2 ps       57.2 ps       56.2 ps
Top IR drop, VDD / VSS   1.31 / 1.37   1.31 / 1.37   1.31 / 1.37
Scan flops on chains     27,110        base top      27,124
Proof against RTL        EQUIVALENT    EQUIVALENT    EQUIVALENT
=======================  ============  ============  ============

The worst flat path of all three is the top's input port path from
``kn_tdata[3]`` into ``u_knot_ingress``; on ECO b it reads 1.6 ps lower, and
the cause was not traced. No path that ECO b adds or rewires is among the five
worst of its clock. The SLVT share is 10.45 % of the cells
of the whole die and 10.89 % of the partition's (limit 32 %). The partition's
scan chains shift 8 x 659 flops, and the reset check and the partition's
utilization passed as before.
