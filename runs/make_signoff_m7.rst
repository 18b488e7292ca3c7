=====================================================================
Run m7: the record run of every top on layout t8
=====================================================================

Layout t8 (``rip_top_t8.rst``) and ECO b's new form (``eco_b.rst``, section
6) change the top and every top built on it, and not the partition or its
revisions. Run m7 ran the sign-off command with ``--record`` on the eight tops,
one run at a time, and each top's own checks and proofs. It ran in the build
folder of run m6 (``make_signoff_m6.rst``), brought to commit ee410fa, later
c536cac: its partition layouts and the partitions' own sign-off runs of m6
stayed, since their inputs had not changed, and the top, the ECO-b top and the
streams of every top were built again there.

The list was started in a development build first. Its base top run (ts6)
failed only ``levels``: that build held the partition runs of m6, but its own
stream of the partition, written again, differed from the judged one in the
stream's dates (1,446 bytes of dates, the same layout). Its record was
discarded. In the build of m6 the partition streams are the judged ones.

1  The runs
===========

======================  ==================  =============  ============  ========
Target                  Configuration       Verdict        Time          Commit
======================  ==================  =============  ============  ========
signoff-top             rip_top             PASS           19 min 51 s   ee410fa
signoff-eco-b           rip_top-eco_b       FAIL           21 min 07 s   c536cac
signoff-eco-b           rip_top-eco_b       PASS           24 min 43 s   c536cac
signoff-eco-a-top       rip_top-eco_a       PASS           22 min 17 s   ee410fa
signoff-eco-c-top       rip_top-eco_c       PASS           24 min 06 s   c536cac
signoff-eco-ac-top      rip_top-eco_ac      PASS           19 min 32 s   c536cac
signoff-eco-bc-top      rip_top-eco_bc      PASS           20 min 07 s   c536cac
signoff-eco-ab-top      rip_top-eco_ab      PASS           19 min 09 s   c536cac
signoff-eco-abc-top     rip_top-eco_abc     PASS           23 min 40 s   c536cac
======================  ==================  =============  ============  ========

The base top's run wrote its record into the working tree of the build,
which the checkout of commit c536cac later reset; ``signoff run
signoff/rip_top.toml --record --only lock,design,bench,size,placement,routing,power,slack,exceptions,constrained``
(13 min 40 s, its own output folder) wrote the 17 figures again, equal to
the full run's report, and those are the file's.

The ECO-b top's first run failed ``frozen`` on one base cell that the ECO's
repair stage had moved by one site (``eco_b.rst``, section 6). Commit
c536cac locks the frozen cells during that stage's repair, the stage ran
again, and the list went on with the ECO-b top from that commit; the tops
that run after it, those with ECO b among them, use the mended layout.

2  Figures
==========

=====================  ========  ========  ==========  ========  ============  ===============================
Configuration          Setup     Hold      Power       IR drop   Mutants       Frozen: added, removed, resized
=====================  ========  ========  ==========  ========  ============  ===============================
``rip_top``            +40.4 ps  +4.82 ps  225.11 mW   1.10 %    96.7 / 100 %  n/a
``rip_top-eco_b``      +15.4 ps  +2.56 ps  225.19 mW   1.10 %    96.7 / 100 %  2,316, 10, 0
``rip_top-eco_a``      +40.4 ps  +4.56 ps  225.14 mW   1.10 %    96.7 / 100 %  0, 0, 0
``rip_top-eco_c``      +40.4 ps  +4.67 ps  225.12 mW   1.10 %    96.7 / 100 %  0, 0, 0
``rip_top-eco_ac``     +40.4 ps  +4.67 ps  225.14 mW   1.10 %    96.7 / 100 %  0, 0, 0
``rip_top-eco_bc``     +15.4 ps  +2.40 ps  225.20 mW   1.10 %    96.7 / 100 %  0, 0, 0
``rip_top-eco_ab``     +15.4 ps  +2.30 ps  225.22 mW   1.10 %    96.7 / 100 %  0, 0, 0
``rip_top-eco_abc``    +15.4 ps  +2.40 ps  225.23 mW   1.10 %    96.7 / 100 %  0, 0, 0
=====================  ========  ========  ==========  ========  ============  ===============================

Each top's run read a point rate of 1.000 in the workload (8157 cycles), 99.63 % of
lines and 98.95 % of branches covered. The base top read 25,477 synthesized cells,
a clock arrival of 719.6 ps at SS and 442.2 ps at FF (``clk``) and 522.3 and 337.0
ps (``ring_clk``), and a port skew of 26.0 ps; the ECO-b top read those of
section 3 of the integration notes. The one mutant that survives in each top
run is the clock gate's ``scan_en``, as in every earlier top run.

3  Own checks
=============

===============  ======================  =================  ========================  ==========
Configuration    Flat setup SS, hold FF  Top IR, VDD / VSS  Clock registers, skew SS  Shift mode
===============  ======================  =================  ========================  ==========
base             +27.48, +5.18 ps        0.990 / 1.079 %    26,660, 58.6 ps           pass
ECO b            +15.29, +1.17 ps        0.990 / 1.079 %    26,678, 61.1 ps           pass
ECO a            +27.48, +4.73 ps        0.990 / 1.079 %    26,660, 58.6 ps           pass
ECO c            +27.48, +4.98 ps        0.990 / 1.079 %    26,660, 58.9 ps           pass
ECO a with c     +27.48, +4.76 ps        0.990 / 1.079 %    26,660, 58.8 ps           pass
ECO b with c     +15.29, +1.30 ps        0.990 / 1.079 %    26,678, 61.3 ps           pass
ECO b with a     +15.29, +2.65 ps        0.990 / 1.079 %    26,678, 61.1 ps           pass
ECO b with a, c  +15.29, +0.92 ps        0.990 / 1.079 %    26,678, 61.2 ps           pass
===============  ======================  =================  ========================  ==========

The other checks: ``check-scan-top`` PASS (452 s), ``check-slvt-top`` PASS (2 s), ``prove-top-final`` PASS (23 s), ``check-scan-eco-b`` PASS (444 s), ``prove-eco-b`` PASS (29 s). Every own check here read the sign-off extraction of its level from run m7 and of the partitions from run m6.

4  Layouts
==========

The DEFs of the partition and its revisions are those of release 1.1 and of
run m6, and the tops' DEFs those of the development builds of t8 and eb21
(the ECO-b top after its repair stage ran again).

::

   8ea69ba759f83bc411137c0aca26d7411818fe3de91b1f62f9ee38f1667d8353  rip_part/rip_part_final.def
   902721fb21e6a24a44ebc143cfdd482a35c81a4aa2a58e2b84038ed53150bbea  rip_top/rip_top_final.def
   8fbfa202d23802df5d3fcb09223e818a223810d530e5cf80c16d0b0aa606d2c4  eco_b/top/rip_top_final.def
   a33e9b5d66677c05a8755afb5c71c8cd83680db3e18f2726c763d83caf9d5e3c  eco_a/rip_part_final.def
   dc200b07d7f7de804dbdaf46de32567272e27b34a3f81843f3e353a63cc0ad33  eco_c/rip_part_final.def
   2bca42c8356546f81606153d292c544b6bc78d34cfac72212eadbb543fd634ef  eco_ac/rip_part_final.def
