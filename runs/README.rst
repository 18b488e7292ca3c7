====================
Narew-RIP Run Record
====================

1  Runs
=======

Each row below is one run of the flow or of sign-off that decided something.
Slack is at SS with extracted or estimated parasitics as the stage allows, hold
at FF. Overflow is global-route overflow in tracks, DRC the router's violation
count, area the standard-cell area.

======  ==========  ================================  =========  =========  =========  ========  ======  ===========  ============
Run     Level       Stage reached                     WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC     Area (um2)   Commit
======  ==========  ================================  =========  =========  =========  ========  ======  ===========  ============
p1      rip_part    global placement                  -0.2       -0.2       -11.8 [1]  n/a       n/a     4,369 [2]    e423884
p2      rip_part    detailed route, first             n/a        n/a        n/a        1         334     4,830        29b9fc8 [3]
p3      rip_part    detailed route, GDS, views        +21.6      0          +3.8       1         0       4,830        29b9fc8
s1      rip_part    whole sign-off                    +18.1      0          +5.8       n/a       0       4,816        29b9fc8
p4      rip_part    GDS at 184.2 x 126 um             +17.7      0          +4.5       1         0       4,878        acb9d43
s2      rip_part    whole sign-off, PASS              +28.7      0          +4.3       n/a       0       4,826        acb9d43
p5      rip_part    rebuilt to GDS and views          +17.7      0          +4.5       1         0       4,878        c788b4e
s3      rip_part    whole sign-off, record fails      +28.7      0          +4.3       n/a       0       4,826        c788b4e
s4      rip_part    whole sign-off, PASS              +28.7      0          +4.3       n/a       0       4,826        2696084
t1      rip_top     detailed placement                -32.0      -32.0      n/a        n/a       n/a     4,515 [4]    8dafbe9
t2      rip_top     routed, ECO, GDS                  +3.3       0          +2.65      2         0       5,978 [4]    8dafbe9
ts1     rip_top     whole sign-off, stopped [5]       n/a        n/a        n/a        n/a       n/a     n/a          6f0a52f
t3      rip_top     routed, ECO, GDS                  +18.2      0          +6.2       1         0       5,964 [4]    6433e2d
ts2     rip_top     whole sign-off, FAIL [6]          +20.5      0          +0.7       n/a       0       5,765        69e67c8
t4      rip_top     whole sign-off, stopped [7]       -73.3      -172.6     n/a        n/a       n/a     5,765        15ab5f3
m1      both        make signoff, clean clone [8]     +20.5      0          +0.7       1         0       5,765        a861262
p6      rip_part    spare cells, GDS, views           +20.6      0          +4.1       1         0       4,840        9b05449
s5      rip_part    whole sign-off, PASS              +27.5      0          +4.0       n/a       0       4,840        9b05449
t5      rip_top     chains in RTL, clock, GDS         +22.8      0          +9.6       1         0       5,685 [4]    4e1c3f6
ts3     rip_top     whole sign-off, FAIL on IR        +27.9      0          +8.1       n/a       0       n/a          5bd15db
t6      rip_top     M7 pitch 5.4 um, GDS              +26.0      0          +10.2      n/a       0       n/a          4c20f46
ts4     rip_top     whole sign-off, PASS              +31.5      0          +6.6       n/a       0       n/a          75ad2e4
m2      both        make signoff, release, PASS       +27.5 [9]  0          +4.0 [9]   n/a       0       4,840 [9]    78cd586
ea1     rip_part    ECO a on the frozen partition     +20.6      0          +4.1       n/a       0       4,850        2e78675
sa1     rip_part    ECO a, sign-off, release PASS     +27.5      0          +4.0       n/a       0       4,850        2e78675
tsa1    rip_top     ECO a top, sign-off, release      +31.9      0          +6.3       n/a       0       n/a          30e4d8a
eb1     rip_top     ECO b, no padding                 n/a        n/a        n/a        n/a       2,327   n/a          2e78675
eb2     rip_top     ECO b, padding 2 sites            n/a        n/a        n/a        n/a       988     n/a          2e78675 [10]
eb3     rip_top     ECO b, padding 4 sites            -15.1      -15.1      +10.2      n/a       0       n/a          52b6dc1
eb4     rip_top     ECO b, repair and skew            +1.2       0          +4.3       n/a       0       n/a          30e4d8a
tsb1    rip_top     ECO b top, sign-off, release      +19.8      0          +3.6       n/a       0       n/a          30e4d8a
m3      all         five make signoff, release, PASS  +19.8[11]  0          +3.6[11]   n/a       0       n/a          2e9986e
fm3     rip_top     flat timing, ECO b, on m3         +1.2       0          +4.3       n/a       n/a     n/a          b70076c
eb5     rip_top     ECO b patch, padding 4            -90.6      n/a        +10.2      n/a       0       n/a          5da2ca9 [12]
eb6     rip_top     ECO b, 120 ps at placement        -82.0      n/a        +10.2      3,841     0       n/a          5da2ca9 [12]
eb6r    rip_top     eb6, repair without fill          +0.8       0          +10.2      3,841     0       n/a          5da2ca9 [12]
eb7     rip_top     eb6, repair with 40 ps            -19.9      n/a        +10.2      3,841     0       n/a          5da2ca9 [12]
eb8     rip_top     ECO b, padding 12, 100 ps         +17.0      0          +10.2      410       0       n/a          5da2ca9
tsb2    rip_top     ECO b top, sign-off, release      +33.1      0          +7.0       n/a       0       n/a          5da2ca9
m4      all         five make signoff, release, PASS  +27.5[13]  0          +4.0[13]   n/a       0       n/a          5da2ca9
ec1     rip_part    ECO c, metal-only, M2 to M4       +20.6[14]  0          +4.1[14]   0         0       4,840        78c9923
tsc1    rip_part    ECO c sign-off, release, FAIL     +27.5      0          +4.0       n/a       0       4,840        78c9923
tsc2    rip_part    ECO c sign-off, record, PASS      +27.5      0          +4.0       n/a       0       4,840        78c9923
tstc1   rip_top     base top, ECO c, record, PASS     +31.5      0          +6.4       n/a       0       n/a          78c9923
tstbc1  rip_top     ECO-b top, ECO c, rec., PASS      +33.1      0          +6.8       n/a       0       n/a          78c9923
ec2-7   rip_part    ECO a with c, metal-only          n/a        n/a        n/a        n/a       37-153  n/a          78c9923
ec8     rip_part    ECO a with c, 70 released         +10.8[14]  0          +4.1[14]   0         0       4,850        3a51f1f[15]
tsac0   rip_part    ECO a with c, stopped             n/a        n/a        n/a        n/a       n/a     n/a          3a51f1f[15]
ec9     rip_part    ECO a with c, 37 released         +20.6[14]  0          +4.1[14]   0         0       4,850        3a51f1f
tsac1   rip_part    ECO a with c, record, PASS        +27.5      0          +4.0       n/a       0       4,850        dce4b89
tstac1  rip_top     base top, ECO a+c, rec., PASS     +31.6      0          +6.4       n/a       0       n/a          dce4b89
rsc1    rip_part    ECO c sign-off, release, PASS     +27.5      0          +4.0       n/a       0       4,840        9e7b634
rsc2    rip_part    ECO c sign-off, release, PASS     +27.5      0          +4.0       n/a       0       4,840        dce4b89[16]
rsac1   rip_part    ECO a with c, release, PASS       +27.5      0          +4.0       n/a       0       4,850        dce4b89
rstc1   rip_top     base top, ECO c, rel., PASS       +31.5      0          +6.4       n/a       0       n/a          dce4b89
rstac1  rip_top     base top, ECO a+c, rel., PASS     +31.6      0          +6.4       n/a       0       n/a          dce4b89
rstbc1  rip_top     ECO-b top, ECO c, rel., PASS      +33.1      0          +6.8       n/a       0       n/a          dce4b89
m5c     all         ECO-c half, clean, rel., PASS     +27.5[17]  0          +3.95[17]  n/a       0       n/a          e137be9
sa2     rip_part    ECO a, sign-off, PASS             +27.5      0          +3.95      n/a       0       4,850        d9fd33a
tsab1   rip_top     ECO-b top, ECO a, rec., PASS      +33.1      0          +6.7       n/a       0       n/a          2388718
tsabc1  rip_top     ECO-b top, ECO a+c, rec., PASS    +33.1      0          +6.8       n/a       0       n/a          2388718
r2-1    all         release part 2, clean, PASS       +27.5[18]  0          +3.95[18]  n/a       0       n/a          97a09f7
t7      rip_top     mended RTL, routed, GDS           +22.3      0          n/a        1         0       5,536        016dcb6
ts5     rip_top     whole sign-off, FAIL [19]         +15.6      0          +1.9       n/a       0       5,536        016dcb6
eb9a    rip_top     ECO b on t7, wrong reuse [20]     n/a        n/a        n/a        n/a       0       n/a          783e32f
eb9     rip_top     ECO b on t7, proven reuse         -260.8     n/a        n/a        n/a       n/a     n/a          f8886f7
m6      most        make signoff, record [21]         +15.6      0          +1.87      n/a       0       n/a          ba6262b
eb10    rip_top     ECO b on t7, base offsets [22]    n/a [23]   n/a        n/a        n/a       n/a     n/a          7cf9b64 [22]
eb11    rip_top     ECO b on t7, equal compares       -198.6     n/a        n/a        n/a       n/a     n/a          7cf9b64 [22]
eb12    rip_top     ECO b on t7, four registers       -35.1      n/a        n/a        n/a       n/a     n/a          7cf9b64 [22]
eb13    rip_top     ECO b on t7, one register         -131.7     n/a        n/a        n/a       n/a     n/a          7cf9b64 [22]
eb14    rip_top     ECO b on t7, past copy, clear     -160.4     n/a        n/a        n/a       n/a     n/a          7cf9b64 [22]
eb15    rip_top     ECO b on t7, past copy, three     -71.5      n/a        n/a        n/a       n/a     n/a          7cf9b64 [22]
eb16    rip_top     ECO b on t7, eb15 with share      -56.8      n/a        n/a        n/a       n/a     n/a          7cf9b64 [22]
eb17    rip_top     ECO b on t7, base plus limit      -457.8     n/a        n/a        n/a       n/a     n/a          7cf9b64 [22]
eb18    rip_top     ECO b on t7, limit registers      -785.7     n/a        n/a        n/a       n/a     n/a          7cf9b64 [22]
t8-m5   rip_top     M5 at 2.7 um, routed, GDS         +13.1      0          +10.2      n/a       0       n/a          7cf9b64 [24]
t8-sk   rip_top     t8 with a skew bound, GDS         +17.6      0          +11.6      n/a       0       n/a          7cf9b64 [24]
t8      rip_top     M5 at 2.7 um, padding, GDS        +16.1      0          +2.8       n/a       0       n/a          2c912fa
eb19    rip_top     ECO b on t8, eb16's form          -47.9      n/a        n/a        n/a       n/a     n/a          7cf9b64 [22]
eb20    rip_top     ECO b on t8, NEWEST compares      -69.8      n/a        n/a        n/a       n/a     n/a          7cf9b64 [22]
eb21    rip_top     ECO b on t8, two registers        +6.2       n/a        +9.2       n/a       n/a     n/a          1765de6
ts6     rip_top     whole sign-off on t8, FAIL [25]   +40.4      0          +4.8       n/a       0       n/a          ee410fa
m7      tops        eight tops on t8, record [26]     +15.4      0          +2.30      n/a       0       n/a          c536cac
eb22    rip_top     ECO b mended, OR2 form            -16.6      n/a        +9.3       n/a       n/a     n/a          54ab2a8 [27]
eb23    rip_top     eb22, below_window moved          -32.3      n/a        +9.2       n/a       n/a     n/a          54ab2a8 [27]
eb24    rip_top     eb22, repair at lower area price  -14.9      n/a        +9.3       n/a       n/a     n/a          54ab2a8 [27]
eb25    rip_top     ECO b mended, one OAI21           +11.1      n/a        +9.3       n/a       n/a     n/a          2a69a23
m8      tops        four ECO-b tops, record [28]      +22.3      0          +4.05      n/a       0       n/a          ccd3554
t9      rip_top     header watch, routed, GDS         +22.7      0          +9.9       n/a       0       n/a          d8fc16f
eb26    rip_top     ECO b on t9, first patch          -95.1      -659.1     +10.0      n/a       n/a     n/a          8ebd8b2 [29]
eb27    rip_top     eb26, six sites of padding        -73.7      -430.8     +9.9       n/a       n/a     n/a          8ebd8b2 [29]
eb28    rip_top     ECO b, register read first        +0.4       0          +9.3       n/a       n/a     n/a          e1a62d3
t10     rip_top     t9, arbiter padding 3 sites       +18.6      0          +9.2       n/a       0       n/a          50325ff [29]
eb29    rip_top     eb28's patch on t10               -36.1      -63.6      +9.8       n/a       n/a     n/a          50325ff [29]
eb30    rip_top     ECO b on the span difference      -73.1      -167.4     +9.9       n/a       n/a     n/a          50325ff [29]
eb31    rip_top     ECO b, rewire gates unpadded      +6.9       0          +9.6       n/a       n/a     n/a          9b3c3ec
m9      most        eight levels on t9, record [30]   +23.5      0          +3.95      n/a       0       n/a          c6d7052
m10     all         empty build, record [31]          +23.5      0          +3.95      n/a       0       n/a          c6d7052
t11     rip_top     first-knot placement, GDS         +17.9      0          +9.9       n/a       0       n/a          fe02c3c
eb32    rip_top     ECO b on t11                      -6.4       -7.2       +9.8       n/a       0       n/a          fe02c3c [32]
m11     all         empty build, record [33]          +4.85      0          +3.95      n/a       0       n/a          7dd2bcd
======  ==========  ================================  =========  =========  =========  ========  ======  ===========  ============

[1] Ideal clocks, before the clock tree. [2] Synthesized cell area with flops
counted as scan flops. [3] The run used the stock register-file abstract; the
commit holds the fix. [4] The top's own standard cells: the flow's design
area less four partitions and three SRAMs. [5] Stopped in its DRC check,
after the other checks had reported. [6] Failed on one exception that matched
no path and on the missing record of the top; the rest is open on the tool
rows of ``signoff/pending``. [7] Without the lockup exception; stopped after
its slack check failed on the paths that the exception covers. [8] Figures
of the top; the partition passed, the top failed only its record, and every
own check passed. [9] Partition figures; the top's equal those of ts4.
[10] With the padding set in the working tree. [11] The lowest of the five
level and revision runs, that of the ECO-b top; each is in its record.
[12] Settings of the working tree before that commit, which holds those of
eb8; the flow's own timing on its extraction (``runs/eco_b.rst``).
[13] The lowest of the five level and revision runs, that of the partition;
the ECO-b top reads +33.1 ps and +7.0 ps.
[14] The flow's own timing on its extraction; ec1 and ec9 equal their
start's. [15] Settings of the working tree before that commit, which holds
those of ec9 (``runs/eco_c.rst``, section 3). [16] The working tree before
that commit, with the same sign-off inputs but for the pending list.
[17] The lowest of the five configurations, each ECO-c partition; the tops
read +31.5 to +33.1 ps and +6.4 to +6.8 ps. Not the release run: the ECO-c
half of ``make signoff`` only (``make_signoff_m5c.rst``, section 4).
[18] The ECO-a partition; the tops read +31.9 and +33.1 ps, +6.3 and +6.7 ps.
Part 2 of the release run of release 1.2 (``release_runs.rst``, section 3.1).
[19] Failed only ``levels`` (no partition run in that build) and ``record``
(figures moved by the change). [20] The sign-off command's RTL and netlist
comparisons failed on four registers (``rip_top_t7.rst``). [21] The list
stopped after the ECO-c top, and the ECO-a-and-c runs and the checks of the
ECO-c family ran after it; the ECO-b family was left out
(``make_signoff_m6.rst``).
[22] Trials of the ECO-b form in a working tree after that commit; each form
is described in ``eco_b.rst``, section 6, and only eb21's was committed
(1765de6). The WNS is the router's after routing and the repair stage.
[23] -200.5 ps after routing, before the repair stage, whose result was not
read. [24] Trial settings in a working tree after that commit
(``rip_top_t8.rst``). [25] Failed only ``levels``: the partition's run that
the build held had judged a stream of the same layout written at another
date; the record it wrote was discarded, and run m7 ran in the build of run
m6 (``make_signoff_m7.rst``).
[26] The lowest setup is that of ``rip_top-eco_ab`` and the lowest hold that of
``rip_top-eco_ab``; the base top reads +40.4 ps and +4.82 ps. The base and ECO-a
tops ran on ee410fa, the rest on c536cac (``make_signoff_m7.rst``).
[27] Trials in a working tree after that commit (``eco_b.rst``, section 7);
the WNS is the router's after routing and the repair stage. [28] The lowest
hold is that of ``rip_top-eco_ab``; every ECO-b top reads +22.3 ps of setup.
The partition's own run was made again in the same list, and a first
sign-off of the ECO-b top failed only ``levels`` (``make_signoff_m8.rst``).
[29] Trials in a working tree after that commit (``rip_top_t9.rst``,
section 2, and ``eco_b.rst``, section 8); the WNS is the router's after
routing and the repair stage.
[30] The lowest setup is that of the ECO-b tops and the lowest hold that of
the partitions; the base top reads +35.2 ps and +4.29 ps. A first sign-off of
the top failed only ``levels``, and one of the ECO-b top was stopped by two
make calls racing on the build's stamp files; the run was cut off with its
build before the last four configurations (``make_signoff_m9.rst``).
[31] Every layout built again from an empty build folder, to the DEF files of
run m9; the lowest setup is that of the ECO-b tops and the lowest hold that
of the partitions. A first sign-off of the ECO-b top with the ECO-a
partitions stopped at once on a missing make rule, mended in commit 3b31a79
(``make_signoff_m9.rst``).
[32] The router's timing after the repair stage; the sign-off command read
+4.85 ps and +9.69 ps on it (``eco_b.rst``, section 9).
[33] Every layout built from an empty build folder, the partition's four to
the DEF files of runs m6 to m10; the lowest setup is that of the ECO-b tops
and the lowest hold that of the partitions (``make_signoff_m11.rst``).

2  Records
==========

* ``rip_part_p1.rst``: first placement and the die size.
* ``rip_part_p2.rst``: routing violations at the register file's pin edge.
* ``rip_part_s1.rst``: first whole sign-off of the partition.
* ``rip_part_s2.rst``: whole sign-off of the partition with the testbench, SIGNOFF PASS.
* ``rip_part_s4.rst``: the partition rebuilt from an empty build folder, the record renewed, SIGNOFF PASS.
* ``rip_top_t3.rst``: the top routed, its first two whole sign-off runs, the grid, ECO and constraint fixes.
* ``rtl_freeze.rst``: the RTL freeze, with the die and the partitions' placement.
* ``rip_part_s5.rst``: the partition with its spare cells, SIGNOFF PASS.
* ``rip_top_t5.rst``: chains wired in the RTL, the shorter clock, the grid fix, and the top's first SIGNOFF PASS.
* ``make_signoff_m1.rst``: make signoff from a clean checkout, both levels and every own check.
* ``make_signoff_m2.rst``: make signoff from a clean checkout with the release bars, both levels PASS.
* ``netlist_freeze.rst``: the frozen databases, cell counts, spare cells and the merge-loop reserve.
* ``eco_a.rst``: ECO a on the frozen partition, and the ECO-a top.
* ``eco_b.rst``: ECO b on the frozen top, the patch at its change points (eb5 to eb8, tsb2), the superseded cone copy (eb1 to eb4), the forms of the wait on the mended top (eb10 to eb21), the wait mended at K = 31 (eb22 to eb25), ECO b on layout t9 (eb26 to eb31), and ECO b on layout t11 (eb32).
* ``make_signoff_m3.rst``: make signoff from a clean checkout with every revision and the release bars, all PASS.
* ``handoff.rst``: the hand-off files of release 1.1 with their checksums.
* ``make_signoff_m4.rst``: make signoff from a clean checkout of release 1.1, every revision with the release bars, all PASS.
* ``correlation.rst``: flat timing against sign-off on the m3 build, path by path, and the fix of the flat check.
* ``check_guards.rst``: guards of the clock report and the top IR check against inputs of another layout or workload.
* ``eco_c.rst``: ECO c, the metal-only change with the partition's spare cells (ec1, tsc1, tsc2, tstc1, tstbc1, rsc1, rsc2), the ECO-a partition on which it routes only with the nets over the spare group released (ec2 to ec9, tsac0, tsac1, tstac1, rsac1), and the release-bar runs of each new combination (rstc1, rstac1, rstbc1).
* ``make_signoff_m5c.rst``: every ECO-c combination and the builds it needs, from a clean checkout of e137be9 with the release bars, all PASS; why the whole release run was not made.
* ``eco_abc.rst``: the ECO-b top with the ECO-a partitions (tsab1) and with the ECO-a-and-c partitions (tsabc1), their testbench and its broken copies, flat, clock and IR checks.
* ``release_runs.rst``: where a sign-off run's time goes, and the release run of release 1.2 in four parts.
* ``rip_top_t7.rst``: the top laid out again with the mended pose-request path (t7, ts5), and ECO b on it (eb9a, eb9).
* ``make_signoff_m6.rst``: the record run of the list on the new top, and what it left out.
* ``rip_top_t8.rst``: the top laid out again for its own IR drop and for room beside the arbiter (t8-m5, t8-sk, t8), and ECO b on it.
* ``make_signoff_m7.rst``: the record run of every top on layout t8 and their own checks.
* ``make_signoff_m8.rst``: the record run of the four ECO-b tops on the mended wait (eb25) and their own checks.
* ``rip_top_t9.rst``: the top laid out again with the header watch (t9), and a trial with more room beside the arbiter (t10).
* ``make_signoff_m9.rst``: the record runs of every level on layout t9 (m9, cut off, and m10 from an empty build folder) and their own checks.
* ``rip_top_t11.rst``: the top laid out again with headers taken while no knot is stored placed from the first knot (t11).
* ``make_signoff_m11.rst``: the record run of every level on layout t11 from an empty build folder, and its own checks.

3  Release 1.0
==============

Release 1.0 is tagged ``v1.0`` on commit 2e9986e, the commit that run m3
used. Its sign-off runs, each with the release bars (``--release``), were all
made by ``make signoff`` in that one run, from a clean checkout:

=========================  =====  ===============  ==========================================
Level and revision         Run    Files of commit  Verdict
=========================  =====  ===============  ==========================================
``rip_part``, base         m3     2e9986e          SIGNOFF PASS, 29 checks, 1,330 s
``rip_top``, base          m3     2e9986e          SIGNOFF PASS, 30 checks, 2,527 s
``rip_part``, ECO a        m3     2e9986e          SIGNOFF PASS, 30 checks, 981 s
``rip_top``, ECO a         m3     2e9986e          SIGNOFF PASS, 31 checks, 2,296 s
``rip_top``, ECO b         m3     2e9986e          SIGNOFF PASS, 31 checks, 2,993 s
=========================  =====  ===============  ==========================================

The whole run, with every own check and the three proofs, took 3 h 14 min;
the times above include each revision's build. Runs m2, sa1, tsa1 and tsb1
gave the same verdicts and figures earlier, one level or revision at a time.
The commits after 2e9986e add the flat timing of the ECO revisions, tighten
the flat check and record the runs; they change no input of a layout.

4  Release 1.1
==============

Release 1.1 is tagged ``v1.1`` on commit 5da2ca9, the commit that run m4
used. Its sign-off runs, each with the release bars, were all made by ``make
signoff`` in that one run, from a clean checkout with an empty build folder:

=========================  =====  ===============  ==========================================
Level and revision         Run    Files of commit  Verdict
=========================  =====  ===============  ==========================================
``rip_part``, base         m4     5da2ca9          SIGNOFF PASS, 29 checks, 1,990 s
``rip_top``, base          m4     5da2ca9          SIGNOFF PASS, 30 checks, 2,682 s
``rip_part``, ECO a        m4     5da2ca9          SIGNOFF PASS, 30 checks, 1,152 s
``rip_top``, ECO a         m4     5da2ca9          SIGNOFF PASS, 31 checks, 2,426 s
``rip_top``, ECO b         m4     5da2ca9          SIGNOFF PASS, 31 checks, 2,311 s
=========================  =====  ===============  ==========================================

The whole run, with the 19 own checks and proofs, took 3 h 26 min. It changes
only the ECO-b top against release 1.0; the base and ECO-a layouts are the
same files. Run tsb2 gave the ECO-b verdict and figures earlier on the m3
build. Release 1.0 (section 3) stays buildable from its commit.
