=====================================================================
Runs m9 and m10: every level on layout t9
=====================================================================

The top's RTL changed at commit d8fc16f, which places each request's segment
when its header is taken, so the top was laid out again as t9
(``rip_top_t9.rst``) and ECO b was patched again on it as eb31
(``eco_b.rst``, section 8). The partition's RTL did not change, but the
testbench of every partition run drives the whole top, so every level,
revision and combination was signed off again, with ``--record``, at commit
c6d7052, which holds the design of t9 and eb31 (the later commits up to the
records change only the run records and the documents).

Run m9 ran in the build folder of runs m6 to m8, whose partition layouts it
kept, with the checkout's files dated before the build's. It signed off the
partition and its ECO-a and ECO-c revisions and the base, ECO-a, ECO-b, ECO-c
and ECO-b-with-c tops, with their own checks and proofs, and was cut off by a
restart of the machine while ``signoff-eco-ab-top`` was running. That build
folder was lost with the machine. Run m10 built every level again from an
empty build folder on the new machine, at the same commit and thread count,
and signed off every configuration in it: first what run m9 had not
reached, the ECO-b top with the ECO-a partitions, the base top with the
ECO-a-and-c partitions and the ECO-b top with the ECO-a-and-c partitions,
with the ECO-a and ECO-a-and-c partitions, since a top's ``levels`` check
reads its partition's run in the same build; then every other configuration
again.

1  Run m9
=========

Run m9 began with a list in which ``signoff-top`` failed only ``levels``
(``rip_part: changed since: rtl/rip_arbiter.sv, rtl/rip_top.sv``): the
partition's run that the build held predates the top's RTL change, and the
partition's testbench reads the top's RTL. Every partition run was therefore
made again ahead of the tops. In one list two make calls were started side by
side. They raced on the stamp files of the build: one failed
``signoff-eco-b`` and removed the stamp of the partition's synthesis, so that
the partition was synthesized again, to the same netlist, and the ECO-b
top's run was made again alone. The lists were run one at a time after that.

=========================  ==================  =========  ============
Target                     Configuration       Verdict    Time
=========================  ==================  =========  ============
signoff-top                rip_top             FAIL       levels only
signoff-part               rip_part            PASS       11 min 9 s
signoff-top                rip_top             PASS       30 min 30 s
signoff-eco-b              rip_top-eco_b       PASS       26 min 55 s
signoff-eco-c              rip_part-eco_c      PASS       11 min 20 s
signoff-eco-c-top          rip_top-eco_c       PASS       24 min 45 s
signoff-eco-bc-top         rip_top-eco_bc      PASS       not kept
signoff-eco-a              rip_part-eco_a      PASS       9 min 29 s
signoff-eco-a-top          rip_top-eco_a       PASS       not kept
=========================  ==================  =========  ============

The logs and reports of run m9 were lost with the build folder. The figures
below were read from the reports while the run went on, and the values that
``--record`` wrote are in ``signoff.csv``. The times that were not written
down before the loss are given as not kept.

Figures of the sign-off command, with the partitions' views:

* ``rip_part``: +27.5 ps setup, +3.95 ps hold, IR drop 0.72 %, mutants
  100 / 100 %, 28,305 synthesized cells. The ECO-a and ECO-c partitions read
  the same slack; ECO a added 326 cells, removed 228, resized and moved none
  and rerouted 740 nets, and ECO c added none and rerouted 23 nets.
* ``rip_top`` (t9): +35.2 ps setup, +4.29 ps hold, 225.34 mW, IR drop
  1.10 %, mutants 96.7 / 100 %, 99.64 % of lines and 98.96 % of branches
  covered, port registers within 20.7 ps, clock arrival 705.9 ps at SS and
  431.0 ps at FF (``clk``), 521.9 and 335.2 ps (``ring_clk``). The ECO-a and
  ECO-c tops read the same slack.
* ``rip_top-eco_b`` (eb31): +23.5 ps setup, +4.45 ps hold, 225.41 mW; the
  ``frozen`` check counted 1,802 cells added, 11 removed, none resized or
  moved of 40,247, and 2,667 nets rerouted; port registers within 22.2 ps;
  clock arrival 714.5 and 436.0 ps (``clk``), 524.2 and 336.7 ps
  (``ring_clk``). The ECO-b top with the ECO-c partitions reads the same.

Own checks of run m9, read in the same way as those of run m10 below:

* Base top: flat setup +27.48 ps at SS and hold +5.82 ps at FF; top IR
  0.864 % VDD and 0.837 % VSS; 26,771 clock registers with 64.4 ps of skew
  at SS; SLVT share 10.91 %; eight scan chains of 3,385 to 3,472 flops;
  ``check-reset-x`` and ``prove-top-final`` passed.
* ECO-b top: flat +23.52 ps and +5.82 ps; top IR 0.864 % and 0.837 %; 26,789
  clock registers with 64.4 ps of skew; ``check-scan-eco-b`` and
  ``prove-eco-b`` passed.
* The flat, clock and IR checks of the ECO-c, ECO-b-with-c and ECO-a tops
  passed; their figures were not written down before the loss.

2  Run m10
==========

Run m10 ran in a new checkout of c6d7052 whose build folder was a new, empty
folder. A first list wrote the routed partition's views alone (226 s, the
whole partition flow), as the release run's parts do, then asked make for the
top's, ECO b's and the ECO-a partitions' layouts in one call, and then signed
off. The one make call for the layouts stopped at once, and so did
``signoff-eco-ab-top``, the first target in the list that needs the base
top: the final netlist of the top named the top's final database, which the
stage that writes the stream also writes but which no rule names, so make had
no rule for it in an empty build folder. In the release run's parts and in
run m9 another target had always built the top first. Commit 3b31a79 makes
that netlist and the IR checks of the top ask for the stream; from an empty
build folder, ``make -n signoff-eco-ab-top`` stops with "No rule" before it and
not after. Run m10 itself kept c6d7052 and ran ``signoff-eco-ab-top`` again
in a second list after the base top had been built. Its flat check had failed
in the first list for want of the ECO-a-with-b top's extraction, and passed
in the second.

The second list then signed off again every configuration that run m9 had
signed off, with its own checks and proofs, so that every level, revision and
combination has its record from this one build. ``--record`` wrote the rows of
``signoff.csv``. Each time counts the layouts that the target built.

=========================  ==================  =========  ============  =====
Target                     Configuration       Verdict    Time          List
=========================  ==================  =========  ============  =====
views-part                 (partition flow)    PASS       3 min 46 s    1
signoff-eco-a              rip_part-eco_a      PASS       10 min 30 s   1
signoff-eco-ac             rip_part-eco_ac     PASS       10 min 26 s   1
signoff-eco-ab-top         rip_top-eco_ab      FAIL       18 s          1
signoff-eco-ac-top         rip_top-eco_ac      PASS       21 min 59 s   1
signoff-eco-abc-top        rip_top-eco_abc     PASS       22 min 44 s   1
check-flat-timing-eco-ab   rip_top-eco_ab      FAIL       4 s           1
signoff-eco-ab-top         rip_top-eco_ab      PASS       19 min 17 s   2
signoff-eco-a-top          rip_top-eco_a       PASS       20 min 15 s   2
signoff-eco-c              rip_part-eco_c      PASS       9 min 17 s    2
signoff-eco-c-top          rip_top-eco_c       PASS       21 min 16 s   2
signoff-eco-bc-top         rip_top-eco_bc      PASS       22 min 3 s    2
signoff-part               rip_part            PASS       8 min 39 s    2
signoff-top                rip_top             PASS       21 min 47 s   2
signoff-eco-b              rip_top-eco_b       PASS       21 min 26 s   2
=========================  ==================  =========  ============  =====

Own checks of run m10. The flat check reads the sign-off extractions of the
run; the clock report and the top's IR check read the flow's extraction of
the same layout.

=================  ======================  =================  ========================
Configuration      Flat setup SS, hold FF  Top IR, VDD / VSS  Clock registers, skew SS
=================  ======================  =================  ========================
Base top           +27.48, +5.82 ps        0.864 / 0.837 %    26,771, 64.4 ps
ECO a              +27.48, +5.82 ps        0.864 / 0.837 %    26,771, 64.4 ps
ECO c              +27.48, +5.82 ps        0.864 / 0.837 %    26,771, 64.6 ps
ECO a with c       +27.48, +5.82 ps        0.864 / 0.837 %    26,771, 64.5 ps
ECO b              +23.52, +5.82 ps        0.864 / 0.837 %    26,789, 64.4 ps
ECO b with c       +23.52, +5.82 ps        0.864 / 0.837 %    26,789, 64.7 ps
ECO b with a       +23.52, +5.82 ps        0.864 / 0.837 %    26,789, 64.4 ps
ECO b with a, c    +23.52, +5.82 ps        0.864 / 0.837 %    26,789, 64.6 ps
=================  ======================  =================  ========================

The worst flat paths through each revision's new cells, at SS for setup and
at FF for hold, are +31.17 and +48.93 ps through ECO b's patch, +46.46 and
+37.23 ps through ECO a's cone copy (+44.78 and +37.04 ps with ECO c), and
+45.66 and +133.44 ps through ECO c's drop term (+48.73 and +132.63 ps on the
ECO-a partition). The SLVT share of the whole die is 10.91 %. The equivalence
checker read EQUIVALENT for the routed base top (``prove-top-final``, 16 s),
the ECO-b top (``prove-eco-b``, 16 s) and the ECO-a, ECO-c and ECO-a-and-c
partitions (13 to 15 s).
``check-scan-top`` and ``check-scan-eco-b`` shifted every chain of the base
and ECO-b tops (8 chains of 3,385 to 3,472 flops, 0 mismatches; 410 s each)
and ``check-reset-x`` passed. The first list ended with 13 targets passed and
2 failed, the second with 34 passed and none failed.

Figures of the sign-off command, with the partitions' views (run m10):

=====================  ========  ========  ==========  ========  ============  =============================
Configuration          Setup     Hold      Power       IR drop   Mutants       Frozen: added, removed, nets
=====================  ========  ========  ==========  ========  ============  =============================
``rip_part``           +27.5 ps  +3.95 ps  50.76 mW    0.72 %    100 / 100 %   base
``rip_part-eco_a``     +27.5 ps  +3.95 ps  50.77 mW    0.72 %    100 / 100 %   326, 228, 740
``rip_part-eco_c``     +27.5 ps  +3.95 ps  50.77 mW    0.72 %    100 / 100 %   0, 0, 23
``rip_part-eco_ac``    +27.5 ps  +3.95 ps  50.77 mW    0.72 %    100 / 100 %   0, 0, 59
``rip_top``            +35.2 ps  +4.29 ps  225.34 mW   1.10 %    96.7 / 100 %  base (layout t9)
``rip_top-eco_a``      +35.2 ps  +4.29 ps  225.37 mW   1.10 %    96.7 / 100 %  0, 0 (the base top)
``rip_top-eco_c``      +35.2 ps  +4.29 ps  225.35 mW   1.10 %    96.7 / 100 %  0, 0 (the base top)
``rip_top-eco_ac``     +35.2 ps  +4.29 ps  225.38 mW   1.10 %    96.7 / 100 %  0, 0 (the base top)
``rip_top-eco_b``      +23.5 ps  +4.45 ps  225.41 mW   1.10 %    96.7 / 100 %  1,802, 11, 2,667
``rip_top-eco_bc``     +23.5 ps  +4.45 ps  225.42 mW   1.10 %    96.7 / 100 %  0, 0 (the ECO-b top)
``rip_top-eco_ab``     +23.5 ps  +4.45 ps  225.44 mW   1.10 %    96.7 / 100 %  0, 0 (the ECO-b top)
``rip_top-eco_abc``    +23.5 ps  +4.45 ps  225.45 mW   1.10 %    96.7 / 100 %  0, 0 (the ECO-b top)
=====================  ========  ========  ==========  ========  ============  =============================

No configuration resized or moved a cell. Every partition run read 100 % of
lines and 99.61 % of branches covered and a port skew of 8.0 ps; every top
run read a point rate of 1.000 in the workload, 96.7 % of the mutants killed
(the clock gate's ``scan_en`` survives, as in every earlier top run) and
0 router and 0 DRC violations. The base, ECO-a and ECO-c tops read 99.64 % of
lines, 98.96 % of branches, port registers within 20.7 ps and a clock arrival
of 705.9 ps at SS and 431.0 ps at FF; the ECO-b tops read 98.97 % of
branches, 22.2 ps and 714.5 and 436.0 ps. Each of these equals what run m9
read for the configurations that it signed off.

3  Layouts
==========

Run m10 built every layout from an empty build folder at 8 threads. Each
DEF has the SHA-256 below. The partition's four DEFs equal those of runs m6
to m8 (``make_signoff_m8.rst``, section 4), the layouts of release 1.1. The DEF
of t9 begins with the 16 digits that ``rip_top_t9.rst`` gives
(4163b8ba5a9a6e00), and that of eb31 with the 16 digits noted for it in run
m9 (35492671aaea9b60).

::

   8ea69ba759f83bc411137c0aca26d7411818fe3de91b1f62f9ee38f1667d8353  rip_part/rip_part_final.def
   4163b8ba5a9a6e002eabc25afb8ca73ff26e22210f220751099f2e87e1c2cdd2  rip_top/rip_top_final.def
   35492671aaea9b60ee9f40700476959c51f46eb4faf6cb0bf2660390607ae914  eco_b/top/rip_top_final.def
   a33e9b5d66677c05a8755afb5c71c8cd83680db3e18f2726c763d83caf9d5e3c  eco_a/rip_part_final.def
   dc200b07d7f7de804dbdaf46de32567272e27b34a3f81843f3e353a63cc0ad33  eco_c/rip_part_final.def
   2bca42c8356546f81606153d292c544b6bc78d34cfac72212eadbb543fd634ef  eco_ac/rip_part_final.def

The picture of the routed top in the README (``rip_top_routed.png``) was
drawn from t9's DEF of run m10 with the flow's picture script, outside make,
while the list ran.
