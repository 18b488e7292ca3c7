======================================================================
Runs t5, ts3, t6 and ts4: chains in the RTL, a shorter clock, the grid
======================================================================

Layout t5 (commits 5f974f1 and 4e1c3f6) changed the top in four ways, each at
the cause that the sign-off reports of run ts2 and the own checks named.

* Scan. The top's RTL now wires chain i from ``scan_in[i]`` through
  ``u_part0`` to ``u_part3``, and the flow stitches only the centre's segment,
  from ``u_part3``'s ``scan_out[i]`` back to the ``scan_out[i]`` pin. The
  partitions' scan inputs then agree between RTL and layout, so the two
  equivalence rows on them went away. The partitions end their chains on a
  flop, not a latch (Narew-RIP Specification, section 11.1, corrected), and
  every link between partitions and into the centre is on ``clk``, so the top
  has no lockup latch left on those links. The functional-mode exceptions on
  the partitions' scan inputs and through the lockup latches were removed: no
  half-cycle link within one clock remains, and the full-cycle links meet
  setup as data.
* Clock. The trunk and spine buffers stand up to 80 um apart instead of 60 and
  40 um, near the optimum of a BUFx12 stage on M5 (about 23 ps before its
  wire at SS).
* Placement. Setup repair runs on the global placement before legalization.
  The worst placed path of t3 was the ``kn_tready`` output, whose four
  repeaters over about 400 um of channel had been sized for slew only.
* Hold. The flow repairs hold to 12 ps instead of 5 ps. Sign-off's extraction
  read the long clock branches 4 to 14 % slower at FF than the flow's SPEF,
  and the worst hold path of ts2 compared such a branch (``kn_tdata[1]`` into
  ``u_knot_ingress``) with the port budget's reference register on another.

Sign-off run ts3 on t5 passed every check but the IR drop, which the
corrected limits now let the command measure at the top::

   FAIL  ir           0 of 2 items passed, 1064 s
           fail drop/VDD: 1.6236 % (at most 1.5), 11.4 mV at u_part2 (610.476, 74.457)
           fail drop/VSS: 1.8787 % (at most 1.5), 13.2 mV at u_part1 (300.348, 74.073)
   SIGNOFF FAIL rip_top (not signed off): 28 passed; failed: ir

The command draws each partition's 72 mA at the partition's centre line. From
there the current runs along the partition's M6 pin straps to the nearest
M7 strap of the top, and with M7 straps every 10.8 um that path held up to
8 um of M6. The drop therefore differed by partition (3.8 to 11.4 mV on VDD)
with the straps' offset from each centre line. Layout t6 (commit 4c20f46)
halves the M7 pitch to 5.4 um and changes nothing else.

An earlier partial run on layout t3 read 0.70 % and 1.22 %, but in that run
the partitions drew no power (their sign-off report did not match the GDS
then), so it does not count.

The table below compares the layouts. Figures without a run name are from
the flow's final report or the own checks on that layout.

==================================  ==================  ==================  ==================
Figure                              t3, ts2             t5, ts3             t6, ts4
==================================  ==================  ==================  ==================
Placed WNS, ideal clocks            -100.7 ps           +33.9 ps            +28.7 ps
Setup at SS, sign-off               +20.5 ps            +27.9 ps            +31.5 ps
Hold at FF, sign-off                +0.7 ps             +8.1 ps             +6.6 ps
Flat setup SS / hold FF             +12.1 / +6.2 ps     +18.1 / +6.3 ps     +18.1 / +6.3 ps
Clock latency (sign-off, SS)        828.1 ps            718.0 ps            721.6 ps
Register clock skew (sign-off)      230.6 ps            85.1 ps             84.9 ps
Port-register skew (sign-off)       23.5 ps             14.7 ps             14.1 ps
Largest latency, flat, SS           908.2 ps            777.1 ps            785.8 ps
Global skew of all flops, flat, SS  69.7 ps             53.7 ps             57.2 ps
OCV cost, partition to centre, SS   52.8 ps             44.2 ps             44.5 ps
IR drop VDD / VSS (sign-off)        not run             1.62 / 1.88 %       1.10 % worst
Lockup latches at the top           32                  2                   2
==================================  ==================  ==================  ==================

Clock tree
==========

``make report-clock-top`` (scripts/clock_tree.tcl) times both levels flat and
breaks the latency of ``clk`` down by segment. The late arrivals at SS on
layout t6 are listed below, in ps from the ``clk`` pin.

===============================  ===============  ===============
Segment                          From             To
===============================  ===============  ===============
Pin to the first trunk buffer    0.0              4.9
Trunk to the spine root          4.9              316.7
Spine and tap to ``u_part0``     316.7            553.6
Spine and tap to ``u_part2``     316.7            530.5
Partition tree, mean register    530.5            748.6 to 770.9
Centre head buffer               316.7            348.4
Centre tree, mean register       348.4            752.4
Knot SRAM clock pins             634.6 to 636.4
===============================  ===============  ===============

The trunk is common to every register. Below the spine root about 430 ps of
every path is uncommon between a partition and the centre, and 5 % of OCV on
both sides costs 44.5 ps of each such path. The centre tree is long because
it is delayed to meet the partitions' port registers, which lie about 215 ps
behind each partition's clock pin.

The 230.6 ps of register skew in ts2 came from the lockup latches behind the
partitions, which sat on the partition taps some 220 ps ahead of the centre's
flops. They are gone. The 85.1 ps that remain are the knot SRAMs, which the
flow clocks about two buffer stages (about 115 ps at SS) ahead of the flops
around them on purpose, because their inputs need 50 ps of hold at every
corner while their read paths have time to spare. The centre's own flops
spread over 52 ps.

Not done: the partition's internal tree (about 215 ps) was left as it is,
because it would need the partition rebuilt and signed off again, and the
trunk was not moved to another layer, because the router chooses the layer
of each net and the flow has no per-net layer rule.

Own checks
==========

On t5 and t6 the flat timing passed with port-register skew of at most
21.3 ps, and the scan shift passed on eight chains of 3,378 flops (chain 7
3,464, with 10 lockup latches, two in each partition and two in the centre).
scripts/clock_tree.tcl was seen to fail once, on a netlist in which the
centre's head buffer was renamed ("spine root not found", exit 1).

Whole run ts4
=============

Sign-off run ts4 on layout t6 (commit 75ad2e4 for the layout's inputs) ended
in SIGNOFF PASS in 42 minutes, with ``--record``. Its IR check read a worst
drop of 1.10 % (7.7 mV), and the block's power at the workload is 225.2 mW,
an estimate because the SRAM and partition figures rest on typical-only views
and the partitions' own runs.

::

   PASS  ir           2 of 2 items passed, 1051 s
   SIGNOFF PASS rip_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
