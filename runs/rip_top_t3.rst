==========================================================================
Runs t2, ts1, t3, ts2 and t4: the top routed, its sign-off runs, and fixes
==========================================================================

The top was built from an empty build folder at commit 8dafbe9 (run t2): the
partition's routed views, synthesis with the partition box timed by its slow
view, the floorplan, scan stitching through the partitions, the placed clock
trunk and spine, the routed database and the scripted ECO stage. The flow's
final report read +3.3 ps of setup at SS and +2.65 ps of hold at FF, with no
router violation.

First whole sign-off (ts1)
==========================

The first whole sign-off run of that layout was stopped in its DRC check,
after every other check had reported. Its failures were these:

::

   FAIL  crossings    10 of 11 items passed
           fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   ERROR power        0 of 1 items passed
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed
   FAIL  equiv        5 of 6 items passed
           fail macros: 24 of 1385 macro inputs differ from the synthesised netlist: u_part3/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed
           error registers: 61 of 6054 registers' next states are undecided, with differences elsewhere: u_spline.g_lane[0].u_mul.operand_b[17], ...
   FAIL  constrained  18 of 19 items passed
           fail crossings/func: clk to ring_clk: no bound on the paths to u_ring_rst_sync/q$_DFF_P_/SI; ring_clk to clk: ...

The project's own checks on the same layout added two misses. Flat timing of
the top with both partitions' netlists and parasitics read -5.0 ps of setup
at SS on the knot inputs, 7.6 ps worse than the views, because the mean clock
arrival that their budget follows then counts the partitions' registers. The
own IR check read 3.2 % of drop on VDD, on the rails under the spline unit's
multipliers, where the top's M5 straps stood 10.8 um apart.

Fixes
=====

* The shift-mode reset crossing entry matched nothing and was removed.
* The functional-mode exception through the lockup latches was narrowed to
  links within one clock, so that links that change clock keep the crossing
  bound.
* The top's M5 straps now stand 5.4 um apart, as in the partition.
* The ECO stage trims hold buffers and repairs setup to a 15 ps margin.
* Power, IR drop, the rewired partition scan inputs and the undecided
  multiplier registers are listed in ``signoff/pending`` with ``tool:``
  reasons, each with the own check that stands in. Listing the multiplier
  lanes under ``[[retimed]]`` was tried in a partial run and made 156 registers
  behind them differ, so it was dropped. Naming the partitions' scan inputs
  under ``[[inserted]]`` was refused (it takes ports only).

Second layout (t3)
==================

The top was built again at commit 6433e2d. The table below compares the two
layouts.

==============================  ================  ================
Figure                          t2                t3
==============================  ================  ================
WNS at detailed placement       -32.0 ps          -100.7 ps [1]
Global-route overflow           2                 1
Setup at SS, flow final         +3.3 ps           +18.2 ps
Hold at FF, flow final          +2.65 ps          +6.2 ps
Router violations               0                 0
Setup at SS, flat               -5.0 ps           +12.1 ps
Hold at FF, flat                +2.65 ps          +6.2 ps
Port-register skew, streams     19.0 ps           27.8 ps
Port-register skew, pose        7.7 to 23.1 ps    11.7 to 23.5 ps
IR drop, own check (VDD, VSS)   3.16 %, 3.04 %    1.29 %, 1.37 %
Top standard-cell area          5,978 um2         5,964 um2
==============================  ================  ================

[1] Ideal clocks before the tree; the worst placed path runs from the knot
ingress to a knot SRAM, whose clock the tree aligns later. The t3 figure
misses the 47 ps bound on placed timing that t2 met.

The SLVT share of the whole die (the top's cells and four partitions) is
17.4 %.

Second whole sign-off (ts2)
===========================

The whole sign-off run of layout t3, with the pending rows in place, took
41 minutes, of which DRC took 20. It ended in SIGNOFF FAIL:

::

   FAIL  exceptions   2 of 3 items passed
           fail paths: 1 of 13 exceptions match no path in any mode: set_false_path at constraints/rip_top.sdc:64
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rip_top: run once with --record, and commit it
   SIGNOFF FAIL rip_top (not signed off): 24 passed; failed: exceptions, record; open: equiv, rtl, power, ir

The exception was the ring-clock copy of the lockup exception, which was
then removed, and the record was written by a partial run with ``--record``.
DRC, LVS, routing, slack, corners, crossings, constrained, gatesim, coverage,
mutants and levels (the partition's run s4 on the same GDS) passed. Its
figures are given below.

==========================  ====================================
Figure                      Value
==========================  ====================================
Setup slack (func, SS)      +20.5 ps
Hold slack (FF)             +0.7 ps
Register clock skew         230.6 ps (the top's own registers)
Port-register skew          23.5 ps
Clock latency               828.1 ps
Line and branch coverage    99.6 % and 98.9 %
Mutants caught              96.7 % of all, 100 % in control logic
Router and DRC violations   0 and 0
Synthesized cells           24,781, of which 24,771 logic
Cells over both levels      137,951
==========================  ====================================

The clocks check passed with that register skew; its cause was not looked
into in this run. The port registers lie within 23.5 ps of their mean
arrival by the command's measure, and within 27.8 ps by the own flat check.

Partial and third runs (rec, t4)
================================

A partial run with ``--record`` (bench, size, placement, routing, slack,
exceptions) wrote the top's record, and showed the narrowed lockup exception
still reported as matching no path while its slack check passed. The
exception was then removed (commit 15ab5f3), and the next whole run (t4)
failed its slack check on exactly the paths that it covers:

::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.073281 ns (at least 0), scan_lockup_29/Q to u_spline/g_value[34].stored[15]$_DFF_P_/SI; 4 of 13476 endpoints miss, by 0.1726 ns in all

Run t4 was stopped there. The exception was restored (commit a861262), and
the contradiction between the audit and the slack check is listed as a tool
row in ``signoff/pending``.

Own checks seen to fail
=======================

Each own check of the top was seen to fail once. The scan shift failed on a
partition netlist in which one scan input was moved to another chain (chain 7
then held 536 flops and 63 mismatches). Flat timing failed on layout t2
(-5.0 ps). The IR check failed on layout t2 (3.16 %). The port-register skew
inside flat timing failed on a copy of the t3 netlist with three buffers put
in front of ``u_part2``'s clock pin: the pose interface of ``u_part2`` then
spread 38.4 ps from its mean and the stream registers 57.9 ps. The SLVT count
failed on a small DEF with one SLVT cell in two.
