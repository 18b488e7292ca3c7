=====================================================================
Run m11: every level on layout t11
=====================================================================

The top's RTL changed at commit fe02c3c, which places a header taken while no
knot is stored from the first later cycle with a knot, so the top was laid
out again as t11 (``rip_top_t11.rst``) and ECO b was patched again on it as
eb32 (``eco_b.rst``, section 9). The partition's RTL did not change, but the
testbench of every partition run drives the whole top and gained three cases,
so every level, revision and combination was signed off again, with
``--record``.

Run m11 ran in one checkout on a new machine, with a new, empty build folder,
at 8 threads. The partition flow wrote the routed partition's views alone
first (4 min), and the ECO-a, ECO-c and ECO-a-and-c partitions were built in
the next two make calls (6 min). The top (t11, 3 min) and ECO b (eb32, 7 min)
followed, each in a make call of its own. The base partition was signed off
by the sign-off command alone, outside make, while ECO b was built, and every
other target of ``make signoff`` then ran in one list of
``scripts/run_checks.sh``, one target at a time. The base partition's run
started 18 s before commit 5e09e6e, from a working tree that already held
that commit's RTL, testbench and specifications, and the list started at the
content of commit 7dd2bcd, which adds only ECO b's frozen table. The later
commits up to the record add the arbiter's unit test, its make targets and
the run records, which no sign-off run reads.

1  Results
==========

Each time counts the sign-off run alone; the layouts were built before.

The sign-off runs, in the order they ran:

=========================  ==================  =========  ============
Target                     Configuration       Verdict    Time
=========================  ==================  =========  ============
signoff-part               rip_part            PASS       11 min 29 s
signoff-top                rip_top             PASS       26 min 38 s
signoff-eco-a              rip_part-eco_a      PASS       11 min 43 s
signoff-eco-a-top          rip_top-eco_a       PASS       28 min 35 s
signoff-eco-b              rip_top-eco_b       PASS       31 min 7 s
signoff-eco-c              rip_part-eco_c      PASS       11 min 54 s
signoff-eco-c-top          rip_top-eco_c       PASS       28 min 39 s
signoff-eco-bc-top         rip_top-eco_bc      PASS       27 min 57 s
signoff-eco-ac             rip_part-eco_ac     PASS       12 min 30 s
signoff-eco-ac-top         rip_top-eco_ac      PASS       30 min 10 s
signoff-eco-ab-top         rip_top-eco_ab      PASS       29 min 34 s
signoff-eco-abc-top        rip_top-eco_abc     PASS       29 min 21 s
=========================  ==================  =========  ============

The list ended with 48 targets passed and 0 failed, and the base partition's run passed as well.


Figures of the sign-off command, with the partitions' views (run m11):

=====================  =========  =========  ==========  ========  =============  =============================  =====
Configuration          Setup      Hold       Power       IR drop   Mutants        Frozen: added, removed, nets   Run
=====================  =========  =========  ==========  ========  =============  =============================  =====
``rip_part``           +27.55 ps  +3.95 ps   50.76 mW    0.72 %    100.0 / 100 %  base                           PASS
``rip_part-eco_a``     +27.55 ps  +3.95 ps   50.77 mW    0.72 %    100.0 / 100 %  326, 228, 740                  PASS
``rip_part-eco_c``     +27.55 ps  +3.95 ps   50.77 mW    0.72 %    100.0 / 100 %  0, 0, 23                       PASS
``rip_part-eco_ac``    +27.55 ps  +3.95 ps   50.77 mW    0.72 %    100.0 / 100 %  0, 0, 59                       PASS
``rip_top``            +12.86 ps  +9.99 ps   225.22 mW   1.10 %    96.7 / 95 %    base                           PASS
``rip_top-eco_a``      +12.86 ps  +9.99 ps   225.25 mW   1.10 %    96.7 / 95 %    0, 0 (from its top's netlist)  PASS
``rip_top-eco_c``      +12.86 ps  +9.99 ps   225.23 mW   1.10 %    96.7 / 95 %    0, 0 (from its top's netlist)  PASS
``rip_top-eco_ac``     +12.86 ps  +9.99 ps   225.26 mW   1.10 %    96.7 / 95 %    0, 0 (from its top's netlist)  PASS
``rip_top-eco_b``      +4.85 ps   +9.69 ps   225.29 mW   1.10 %    96.7 / 95 %    1,930, 10, 2,901               PASS
``rip_top-eco_bc``     +4.85 ps   +9.69 ps   225.29 mW   1.10 %    96.7 / 95 %    0, 0 (from its top's netlist)  PASS
``rip_top-eco_ab``     +4.85 ps   +9.69 ps   225.31 mW   1.10 %    96.7 / 95 %    0, 0 (from its top's netlist)  PASS
``rip_top-eco_abc``    +4.85 ps   +9.69 ps   225.32 mW   1.10 %    96.7 / 95 %    0, 0 (from its top's netlist)  PASS
=====================  =========  =========  ==========  ========  =============  =============================  =====

Own checks of run m11. The flat check reads the sign-off extractions of the
run; the clock report and the top's IR check read the flow's extraction of
the same layout.

=================  ======================  =================  ========================
Configuration      Flat setup SS, hold FF  Top IR, VDD / VSS  Clock registers, skew SS
=================  ======================  =================  ========================
Base top           +13.10, +5.82 ps        1.049 / 1.064 %    26,779, 63.0 ps
ECO a              +11.18, +5.82 ps        1.049 / 1.064 %    26,779, 63.0 ps
ECO c              +11.11, +5.82 ps        1.049 / 1.064 %    26,779, 63.0 ps
ECO a with c       +11.19, +5.82 ps        1.049 / 1.064 %    26,779, 63.0 ps
ECO b              +4.88, +5.82 ps         1.049 / 1.064 %    26,797, 64.0 ps
ECO b with c       +4.88, +5.82 ps         1.049 / 1.064 %    26,797, 64.0 ps
ECO b with a       +4.88, +5.82 ps         1.049 / 1.064 %    26,797, 64.0 ps
ECO b with a, c    +4.88, +5.82 ps         1.049 / 1.064 %    26,797, 64.0 ps
=================  ======================  =================  ========================

No configuration resized or moved a cell. Every partition run read 100 % of
lines and 99.61 % of branches covered, 100 % of the mutants killed and a port
skew of 8.0 ps. Every top run read a point rate of 1.000 in the workload,
96.7 % of the mutants killed and 0 router and 0 DRC violations. Two mutants
survive in every top run: the clock gate's ``scan_en`` inverted, as in every
earlier top run, and ``input_valid`` stuck at 1 in the condition of the
arbiter's ``pend_stale`` register, which shows only when the store is cleared
while a request is held (README, section 5). ``make test-header-stale``
catches the second on the arbiter alone. The base top read a clock arrival of
719.0 ps at SS and 443.9 ps at FF and port registers within 14.9 ps; the
ECO-b top read 725.8 and 447.8 ps and 14.2 ps.

The base top's worst setup path, with the views and flat, is the port budget
of ``kn_tdata[46]`` into ``u_knot_ingress/beat_data[46]``, whose input carries
two hold buffers (``rip_top_t11.rst``). The ECO-b top's runs from
``pend_ready[0]`` through the rewire to ``u_spline/request_slot[7]``
(``eco_b.rst``, section 9). The SLVT share of the whole die is 10.38 %.
``check-scan-top`` and ``check-scan-eco-b`` shifted every chain of the base
and ECO-b tops (8 chains of 3,386 to 3,473 and 3,386 to 3,477 flops,
0 mismatches), ``check-scan-part`` every chain of the partition (8 of 659),
and ``check-reset-x`` passed. The equivalence checker read EQUIVALENT for the
routed base top (``prove-top-final``), the ECO-b top (``prove-eco-b``) and the
ECO-a, ECO-c and ECO-a-and-c partitions.

2  Layouts
==========

Run m11 built every layout at 8 threads. Each DEF has the SHA-256 below. The
partition's four DEFs equal those of runs m6 to m10, the layouts of release
1.1.

::

   8ea69ba759f83bc411137c0aca26d7411818fe3de91b1f62f9ee38f1667d8353  rip_part/rip_part_final.def
   16b21563badd4056c619af6c23ff3391c39c3b748b7157b9f27c6e464010311e  rip_top/rip_top_final.def
   1f9044dc37957a98b4bf1a580f6d11faf7ed203721697cac08ea81b210074326  eco_b/top/rip_top_final.def
   a33e9b5d66677c05a8755afb5c71c8cd83680db3e18f2726c763d83caf9d5e3c  eco_a/rip_part_final.def
   dc200b07d7f7de804dbdaf46de32567272e27b34a3f81843f3e353a63cc0ad33  eco_c/rip_part_final.def
   2bca42c8356546f81606153d292c544b6bc78d34cfac72212eadbb543fd634ef  eco_ac/rip_part_final.def

The pictures of the routed top in the README (``rip_top_routed.png``) and of
ECO b's cells (``rip_top_eco_b.png``) were drawn from these DEFs with the
flow's picture scripts, outside make, while the list ran.

3  What this run did not do
===========================

Run m11 applied no release bars and did not run as the release run's four
parts from clean checkouts. Before the list, ``signoff run --only
design,bench,coverage,mutants`` on the top and ``--only parasitics,slack`` on
the ECO-b top were run into folders of their own outside the build, as early
looks; their figures equal those of the list's runs.
