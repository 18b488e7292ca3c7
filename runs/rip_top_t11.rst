=======================================================================
Run t11: the top laid out again with headers placed from the first knot
=======================================================================

A header taken while COUNT was 0 was placed from a NEWEST that names no
stored knot: 0 after reset, or the former newest knot after a write of
``KNOT_BASE_HI``. Once knots were stored, the base top clamped the request to
the wrong segment or position, and the ECO-b top could hold it for good
(Narew-RIP Design Review, section 6, P5). Commit fe02c3c adds a flag per
stream, set when a header is taken with COUNT 0, that keeps the header base
following NEWEST - back until the first cycle with COUNT not 0. A request
that reached the pending register meanwhile is placed again in the next
cycle from its segment's residue, through a clock gate of its own on the
32-bit segment register. The top's RTL changed after layout, so the top was
laid out again as t11.

1  Layout
=========

t11 is a run of the top flow with the settings of t8 and t9
(``rip_top_t8.rst``): the frozen floorplan, macros and clock structure, M5
straps every 2.7 um and two sites of padding a side on the arbiter's cells.
It was built at commit fe02c3c at 8 threads, in an empty build folder, with
the partition layouts of release 1.1 built again in it to the same DEF
files. The flow's figures are its final report; the sign-off figures come
from run m11 (``make_signoff_m11.rst``).

=================================  ==============  ==============
Figure                             t9              t11
=================================  ==============  ==============
Synthesized cells                  25,836          26,034
Cells in the layout                40,247          41,276
Flow's setup, hold (ps)            +22.7, +9.9     +17.9, +9.9
Router's violations                0               0
Sign-off setup, hold (ps)          +35.2, +4.3     +12.9, +10.0
Largest port register offset       20.7 ps         14.9 ps
Clock latency at SS                705.9 ps        719.0 ps
=================================  ==============  ==============

The worst setup path of t11 with the sign-off command's timing is a port
budget, from ``kn_tdata[46]`` to ``u_knot_ingress/beat_data[46]``, at
+12.9 ps. Two hold buffers of 97 ps in all lie on it, ahead of the register,
since that input's hold at FF is budgeted against the same register clock.
On t9 the knot inputs were not the worst paths. Among the fifteen paths of
the command's setup report, the one into the arbiter runs from
``knot_shift[0]`` through the window's shift to a pending segment register,
at +27.5 ps.

The DEF of t11 has SHA-256 16b21563badd4056...; its GDS merges the unchanged
partition.

2  Sign-off
===========

Run m11 signed off t11 and every top built on it (``make_signoff_m11.rst``).
