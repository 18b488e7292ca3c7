=====================================================================
Runs t7, ts5 and eb9: top laid out again with the mended arbiter
=====================================================================

Two faults were found in the top's pose-request path after release 1.1
(Narew-RIP Design Review, section 6). For K of 24 and more the arbiter read a
request's (32 - K)-bit segment against the span ends as signed differences,
which wrap once more than 2\ :sup:`31 - K` + 2 knots are usable, and it took
the knot slot from the low bits of that segment, which for K of 25 and more
has fewer than 8. A request inside the span was then clamped, waited under
ECO b, or read the wrong knots. Separately, every issue was held in the cycle
after a knot write, and while requests are in flight the spline unit offers an
issue slot only once an interval, so a knot written just before a slot cost 22
cycles and a partition refused up to 8 beats of a full-rate stream.

Commit 016dcb6 places the segment in a window tied to NEWEST (Narew-RIP
Interface Specification, section 7.1) and checks each pending request against
the span both before and after the knot in the holding register is written
(Narew-RIP Specification, section 5). ECO b's patch takes its wait from the
same placed segment. The testbench gained the ``window`` and ``knot_phases``
cases and a workload that receives a knot in each round of groups. On the RTL
before the mend the workload's point rate read 0.990 (partition 3: 691 beats
in 698 cycles), ``knot_phases`` failed 45 checks, and ``window`` failed 265
checks at K = 20, 24 and 28. All lists pass on the mended RTL.

Because the change is in the top's RTL, the top was laid out again from
synthesis with the unchanged scripts, floorplan, macros, power grid and clock
structure (run t7, build of commit 016dcb6 on an empty build folder). The
partition was rebuilt in the same folder and its DEF has the SHA-256 of
releases 1.1 and 1.2 (8ea69ba7...). Its layout and every partition revision
are unchanged.

=============================  ==============  ==============
Figure                         t6 (m4)         t7
=============================  ==============  ==============
Synthesized cells              24,762          25,477
Flow's final setup slack, SS   +26.0 ps        +22.3 ps
Router violations              0               0
=============================  ==============  ==============

The sign-off command on t7 in that build (run ts5, 23 min 45 s) passed 28
checks. It failed ``levels``, because the partition's own run was not in that
build folder, and ``record``, whose figures had moved: 25,477 synthesized cells
against 24,762, 1,492 excepted endpoints against 1,364, and power without the
partitions, whose share comes from their own run. Setup slack read +15.6 ps at
SS and hold +1.9 ps at FF, with views.

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail rip_part: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 19 items passed, 0 s
           fail excepted_endpoints: 1492, recorded as 1364 (within 0.02)
           fail power_mw: 22.16, recorded as 225.16 (within 4.5)
           fail synth_cells: 25477, recorded as 24762 (within 495)

ECO b on t7 (run eb9) first stopped in the netlist patch: a hold buffer that
the new layout placed between ``u_arbiter/pend_ready[0]`` and the next scan
input was read as a functional load that reaches a scan input. The patch
script now leaves such a buffer on the register's output as part of the chain
(commit 783e32f, with a unit test for it and for a buffer that also feeds
logic, which still stops it). ECO b then added 125 cells and reconnected 28
pins, and its repair added 79, against 1,388 added cells on t6. The flow's
own checks of the patch, random patterns only, found no difference, but the
sign-off command's comparisons of the ECO-b netlist with the patched RTL and
with its synthesized netlist failed, and the equivalence proof of ``make
prove-eco-b`` ended INCONCLUSIVE after 495 s:

::

   FAIL  equiv        5 of 6 items passed, 104 s
           fail registers: 4 of 5989 registers' next states differ from the synthesised netlist:
                u_arbiter.far_ahead[0], u_arbiter.far_ahead[1], u_arbiter.far_ahead[2], u_arbiter.far_ahead[3]
   FAIL  rtl          5 of 6 items passed, 176 s

The cone copy reads a base net wherever one has the same values on 4,096
random patterns and the same sources. The wait compares of the new window
(offset at least back + 2, or equal to back + 1 with a fraction) differ from
the base's span compares on the same offsets and limits only where the offset
lies within a few steps of the limit, which random patterns do not reach. Which
base nets were read in their place was not traced.
Commit f8886f7 lets it read a base net only where the values prove the
functions equal: the base net's sources are among the new net's, and the
patterns hold every combination of those, up to eight sources. Both
comparisons then passed on the new layout (``--only rtl,equiv``, 296 s).

Without the reused offsets the copy holds four 32-bit offset subtractors and
their compares, 1,635 cells, and with the repair's 1,337 ECO b added 2,986
cells and removed 51, moving no base cell. The new cells, padded by 12 sites
a side, found no room beside the arbiter, and legalization placed 1,595 of
them up to 78.1 um from their targets. The ECO stage's repair then left the
wait compare 260.8 ps short:

::

   [INFO LPN-0116] The worst path runs from u_arbiter/g_pending\[2\].seg_value\[3\]$_DFF_P_/CLK
   to u_arbiter/far_ahead\[2\]$_DFF_P_/D, with slack -260.804.

ECO b is therefore not closed on t7, and neither are the tops that place it
(``rip_top-eco_b``, ``-eco_bc``, ``-eco_ab``, ``-eco_abc``). The ways ahead
are a reuse of the base's offsets that a proof allows, or room and less
padding for a patch of this size.

The rest of the list then ran from a clean clone as record run m6
(``runs/make_signoff_m6.rst``).
