===========================================================================
Run m3: make signoff from a clean checkout, every revision, release bars
===========================================================================

``make signoff THREADS=8 TOP_THREADS=8 SIGNOFF_FLAGS=--release`` was run in a
fresh clone of commit 2e9986e, whose build folder was a link to an empty
folder on a newly installed build machine. Every level and revision was
synthesized, laid out, streamed and given its views from nothing: the base
partition and top, the ECO-a partition and the ECO-a top, and the ECO-b top,
each ECO on the frozen database that the same run had just rebuilt. The clone
sat beside the locked limits, so the lock check ran. The run started at 20:56
UTC and took 11,659 s (3 h 14 min).

::

   signoff-part                 PASS  1330 s
   signoff-top                  PASS  2527 s
   signoff-eco-a                PASS   981 s
   signoff-eco-a-top            PASS  2296 s
   signoff-eco-b                PASS  2993 s
   check-scan-part              PASS    28 s
   check-scan-top               PASS   621 s
   check-reset-x                PASS     3 s
   check-slvt-part              PASS     2 s
   check-slvt-top               PASS     2 s
   check-util-part              PASS     2 s
   check-flat-timing            PASS    65 s
   check-ir-top                 PASS    12 s
   check-scan-eco-b             PASS   716 s
   prove-top-final              PASS    22 s
   prove-eco-a                  PASS    31 s
   prove-eco-b                  PASS    26 s
   17 passed, 0 failed

Each sign-off run applied the release bars (``--release``: nothing may be
open) and ended in:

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
rip_top-eco_b     +19.8 ps  +3.6 ps   225.31 mW  1.10 %   96.7 %      25,200
================  ========  ========  =========  =======  ==========  ===========

The ``frozen`` check of each ECO revision:

================  =====  =======  =======  =====  ======  ==================================
Level, revision   Added  Removed  Resized  Moved  Nets    Start
================  =====  =======  =======  =====  ======  ==================================
rip_part-eco_a    326    228      0        0      740     the frozen partition's DEF
rip_top-eco_a     0      0        0        n/a    n/a     the netlist of the frozen top [1]
rip_top-eco_b     2,709  1,153    0        0      7,123   the frozen top's DEF
================  =====  =======  =======  =====  ======  ==================================

[1] The ECO-a top's layout is the frozen top itself, and the sign-off command
refuses a start that is the final layout. Its table starts from the netlist
written from the frozen top's database and keeps ports, netlist, clock tree
and logic; the command gives no moved-cell or rerouted-net figure for a
netlist start. The DEF checksum below stands for its placement.

The moved-cell shares are 0 of 32,821 standard cells (0 %) for the ECO-a
partition and 0 of 38,868 (0 %) for the ECO-b top, against a bound of 2 %.
Setup, hold, power and the ``frozen`` figures equal those of the earlier runs
m2, sa1, tsa1 and tsb1.

2  Reproducibility
==================

The base layouts have the same SHA-256 as in runs m2, s5 and ts4; the ECO
layouts are given for later runs to compare against:

::

   8ea69ba759f83bc411137c0aca26d7411818fe3de91b1f62f9ee38f1667d8353  rip_part_final.def
   0ffce9744e252f880a0e15bd23a4aea2a00bb2b9acbf4bd1bb04f8d3bc265cec  rip_top_final.def
   a33e9b5d66677c05a8755afb5c71c8cd83680db3e18f2726c763d83caf9d5e3c  ECO-a rip_part 6_final.def
   37bb05d4db2040698864143dc92b25850d445967ac685ea4c97aa8d9fe1a6530  ECO-b rip_top 6_final.def

3  Own checks
=============

* Scan: the base top shifts 27,110 scan flops through its 8 chains, the ECO-b
  top 27,124 (chains 1, 3 and 5 of 3,387, 3,380 and 3,381 flops); SCAN PASS
  on both.
* Flat timing of the base across both levels: setup +18.1 ps at SS, hold
  +6.3 ps at FF in functional mode; port-register spread within 30 ps.
* IR drop of the top, own check: 1.31 % on VDD and 1.37 % on VSS, limit 1.5 %.
* Proofs: the routed base top, the ECO-a partition and the ECO-b top are each
  EQUIVALENT to their RTL (the ECOs' patched RTL), with ``scan_en`` held at 0.

4  Added after the run, on the same build
=========================================

Commits cc07a16 and b70076c add the flat timing of each ECO revision to
``make signoff`` and make the flat check fail when an unannotated driver has
loads. With the clone moved to b70076c, these ran on run m3's build (run fm3):

=============================  =====  ==========  ==========  ==========  ==========
Target                         Time   Setup SS    Hold FF     Setup SS    Hold FF
                                      func        func        shift       shift
=============================  =====  ==========  ==========  ==========  ==========
``check-flat-timing``          89 s   +18.14 ps   +6.29 ps    +3,241 ps   +6.29 ps
``check-flat-timing-eco-a``    92 s   +18.14 ps   +6.29 ps    +3,241 ps   +6.29 ps
``check-flat-timing-eco-b``    122 s  +1.15 ps    +4.34 ps    +3,216 ps   +4.34 ps
=============================  =====  ==========  ==========  ==========  ==========

All three passed. ECO b's flat setup margin is thin: its worst path ends on
the new ``u_arbiter/past_newest[2]`` register, from
``u_arbiter/g_pending[2].seg_value[20]``. Flat timing reads it 18.7 ps worse
than the sign-off command's run on the top with the partitions' views.

The tightened check was seen to fail on a bad input: the ECO-b netlist with
the base top's SPEF gave "3416 unannotated drivers, 2778 of them with loads"
and FAIL. Before the change, the same input passed the annotation guard and
failed only on hold (-15.9 ps).

``make handoff`` then wrote the hand-off folders from this build in 204 s
(``runs/handoff.rst``).
