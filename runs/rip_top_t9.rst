=====================================================================
Run t9: the top laid out again with the header watch
=====================================================================

The top placed a request's segment n' from the NEWEST of each cycle from the
one in which the request entered the arbiter's pending register. A request
held in its partition's deferred-request register while knots were stored
could then fall out of the window and be placed at its top (Narew-RIP Design
Review, section 6, P4). Commit d8fc16f follows each point stream at the pins
as the partition's ingress takes it, keeps NEWEST - back of the cycle after
each header with points in one 32-bit register per stream, places the whole
32-bit n' from it as the request enters the pending register, and checks
n' - NEWEST at issue. The top's RTL changed after layout, so the top was laid
out again as t9.

1  Layout
=========

t9 is a run of the top flow with the settings of t8 (``rip_top_t8.rst``): the
frozen floorplan, macros and clock structure, M5 straps every 2.7 um and two
sites of padding a side on the arbiter's cells. It was built at d8fc16f in the
build folder of runs m6 to m8, whose partition layouts and views it kept. The
table compares it with t8. The flow's figures are its final report; the
sign-off figures come from ``signoff run signoff/rip_top.toml --only
parasitics,slack,clocks,electrical,structure,crossings`` on t9 and from run m7
on t8.

=================================  ==============  ==============
Figure                             t8              t9
=================================  ==============  ==============
Synthesized cells                  25,477          25,836
Flow's setup, hold (ps)            +16.1, +2.8     +22.7, +9.9
Router's violations                0               0
Sign-off setup, hold (ps)          +40.4, +4.8     +35.2, +4.3
Largest port register offset       26.0 ps         20.7 ps
Clock latency at SS                719.6 ps        705.9 ps
=================================  ==============  ==============

The twelve registers of the header watch take ``ptN_tvalid``, ``ptN_tready``,
``ptN_tlast`` and ``ptN_tdata[63]`` and are placed in the north channel next
to each stream's pins (x = 110 to 715 um). They are port registers of the
point streams, and the sign-off command's ``clocks`` check found every port
register within 20.7 ps of its group's mean arrival. The 128 header-base
registers lie beside ``window_base`` in the centre.

The DEF of t9 has SHA-256 4163b8ba5a9a6e00...; its GDS merges the unchanged
partition.

2  A trial with more room beside the arbiter
============================================

ECO b on t9 placed its new cells up to 69 um from their start
(``eco_b.rst``, section 8). Trial t10 gave the arbiter's cells three sites of
padding a side instead of two, in a working tree after commit 50325ff. The
flow read +18.6 ps and +9.2 ps, 4.1 ps less setup than t9. ECO b applied to
it, with the patch worked out on t9's netlist and not again, read -36.1 ps,
with new cells up to 93 um from their start, so the wider arbiter left no
more free room near its logic. t10 was dropped, and the padding stays at two
sites.

3  Sign-off
===========

Runs m9 and m10 signed off t9 and every top built on it, and run m10 built
t9 again from an empty build folder to the same DEF (``make_signoff_m9.rst``).
