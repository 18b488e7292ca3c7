=====================================================================
Run m8: the ECO-b tops with the knot wait mended at K = 31
=====================================================================

ECO b's patch changed (``eco_b.rst``, section 7), so the ECO-b top was
patched again on the frozen top t8 (layout eb25), and every top built on it
was signed off again: the ECO-b top, and the ECO-b top with the ECO-c, the
ECO-a and the ECO-a-and-c partitions. Run m8 ran the sign-off command with
``--record`` on these four, one at a time, with each top's own checks, in the
build folder of runs m6 and m7 at commit ccd3554. The base top, the ECO-a,
ECO-c and ECO-a-and-c tops and the partitions do not change, and their
records of runs m6 and m7 stand.

The checkout of ccd3554 was new, and its files were dated after the build's.
Make rules that compare dates then ran the base top's flow again, which ended
in the same DEF (``902721fb``), and wrote the partition's stream again, whose
dates differ from the stream that the partition's own run had judged. The
first sign-off of the ECO-b top therefore failed only ``levels`` (``rip_part:
no run of its own has judged this GDS``). The list was stopped, the
checkout's files were given a date before the build's, so that only changed
contents rebuild a stage, and the partition's own run was made again on its
new stream (PASS, the same 17 figures as run m6). The streams of the ECO-a,
ECO-c and ECO-a-and-c partitions were not written again. The scan shift of
the ECO-b top passed in the first attempt, on the netlist of eb25 that the
second one signed off.

1  The runs
===========

=========================  ==================  =========  ============  ========
Target                     Configuration       Verdict    Time          Commit
=========================  ==================  =========  ============  ========
signoff-eco-b              rip_top-eco_b       FAIL       26 min 36 s   ccd3554
check-scan-eco-b           rip_top-eco_b       PASS       7 min 54 s    ccd3554
signoff-part               rip_part            PASS       9 min 21 s    ccd3554
signoff-eco-b              rip_top-eco_b       PASS       23 min 24 s   ccd3554
signoff-eco-bc-top         rip_top-eco_bc      PASS       23 min 24 s   ccd3554
signoff-eco-ab-top         rip_top-eco_ab      PASS       23 min 58 s   ccd3554
signoff-eco-abc-top        rip_top-eco_abc     PASS       24 min 06 s   ccd3554
=========================  ==================  =========  ============  ========

The second list, from ``signoff-part`` to the last check, took 111 min 46 s
and ended with 18 targets passed and none failed.

2  Figures
==========

The table gives each configuration's figures from the sign-off command's
report, with the partitions' views.

=====================  ========  ========  ==========  ========  ============  ===============================
Configuration          Setup     Hold      Power       IR drop   Mutants       Frozen: added, removed, resized
=====================  ========  ========  ==========  ========  ============  ===============================
``rip_top-eco_b``      +22.3 ps  +4.31 ps  225.20 mW   1.10 %    96.7 / 100 %  2,223, 10, 0
``rip_top-eco_bc``     +22.3 ps  +4.16 ps  225.21 mW   1.10 %    96.7 / 100 %  0, 0, 0
``rip_top-eco_ab``     +22.3 ps  +4.05 ps  225.23 mW   1.10 %    96.7 / 100 %  0, 0, 0
``rip_top-eco_abc``    +22.3 ps  +4.16 ps  225.24 mW   1.10 %    96.7 / 100 %  0, 0, 0
=====================  ========  ========  ==========  ========  ============  ===============================

The worst setup path of each runs from ``u_arbiter/pend_ready[0]`` through
its inverter and the new OAI21 to ``u_arbiter/window_base[30]``. ECO b moved
no cell of 40,104 and rerouted 3,625 nets. Each top read a point rate of
1.000 in the workload (8157 cycles), 99.64 % of lines and 98.97 % of branches
covered, 26,826 synthesized cells, a clock arrival of 739.3 ps at SS and
454.7 ps at FF (``clk``) and 528.4 and 341.2 ps (``ring_clk``), and a port
skew of 25.0 ps. The one mutant that survives is the clock gate's
``scan_en``, as in every earlier top run.

3  Own checks
=============

The table gives the flat check on the sign-off extractions, the top's own IR
check and the clock report.

===============  ======================  =================  ========================  ==========
Configuration    Flat setup SS, hold FF  Top IR, VDD / VSS  Clock registers, skew SS  Shift mode
===============  ======================  =================  ========================  ==========
ECO b            +22.14, +2.55 ps        0.990 / 1.079 %    26,682, 60.1 ps           pass
ECO b with c     +22.14, +2.76 ps        0.990 / 1.079 %    26,682, 60.3 ps           pass
ECO b with a     +22.14, +2.41 ps        0.990 / 1.079 %    26,682, 60.1 ps           pass
ECO b with a, c  +22.14, +2.76 ps        0.990 / 1.079 %    26,682, 60.2 ps           pass
===============  ======================  =================  ========================  ==========

The worst flat paths through each revision's new cells, at SS for setup and
at FF for hold, are +22.14 and +64.44 ps through ECO b's patch, +46.46 and
+37.23 ps through ECO a's cone copy (+44.78 and +37.04 ps with ECO c), and
+48.73 and +132.63 ps through ECO c's drop term. ``check-scan-eco-b`` passed
(every chain of the ECO-b top shifted with the base partitions) and
``prove-eco-b`` read EQUIVALENT (20 s). Every own check read the sign-off
extraction of its top from run m8, of the base partition from the partition's
run in m8, and of the other partitions from run m6.

4  Layouts
==========

The ECO-b top is layout eb25, and the other layouts are those of run m7.

::

   8ea69ba759f83bc411137c0aca26d7411818fe3de91b1f62f9ee38f1667d8353  rip_part/rip_part_final.def
   902721fb21e6a24a44ebc143cfdd482a35c81a4aa2a58e2b84038ed53150bbea  rip_top/rip_top_final.def
   62e987c0d41bfb0642a034f216a1b84fbd448ede48288f53c9f3536dacd0a275  eco_b/top/rip_top_final.def
   a33e9b5d66677c05a8755afb5c71c8cd83680db3e18f2726c763d83caf9d5e3c  eco_a/rip_part_final.def
   dc200b07d7f7de804dbdaf46de32567272e27b34a3f81843f3e353a63cc0ad33  eco_c/rip_part_final.def
   2bca42c8356546f81606153d292c544b6bc78d34cfac72212eadbb543fd634ef  eco_ac/rip_part_final.def
