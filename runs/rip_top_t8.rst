=====================================================================
Run t8: the top laid out again for its own IR drop and for ECO b
=====================================================================

On the top layout t7 two items stayed open (``rip_top_t7.rst``). The top's own
IR check read 1.529 % on VDD and VSS against the top's share of 1.5 %, with
the peak over the spline unit's multiply-accumulate lanes at (496.6, 50.5)
um, and ECO b missed setup on t7 in every form that was tried (``eco_b.rst``,
section 6), because its new cells found no room beside the arbiter.

1  The drop on t7
=================

The drop along a row through the peak (y = 50.49 um) is not the saw tooth of
the rails between two M5 straps, 5.4 um apart, but one bowl about 25 um wide
and 10 mV deep over the lanes ``g_lane[2]`` and ``g_lane[4]``, whose
accumulator registers and adders switch on most cycles of the workload. The
top's own check (``scripts/top_ir.tcl``) was run on the t7 database with its
grid built again in the same session, the workload's activity of run m6 and
the partitions at 50.76 mW each:

====================================  ==========  ==========
Grid                                  VDD         VSS
====================================  ==========  ==========
t7 as built (M5 and M6 every 5.4 um)  1.529 %     1.529 %
M5 straps every 2.7 um                0.869 %     0.924 %
====================================  ==========  ==========

Halving the M5 pitch halves the length of rail that each strap feeds and
doubles the vias from the rails to M5, and it costs two more M5 tracks in
each 5.4 um of the centre and the channels.

2  Layouts
==========

Each trial is a run of the top flow from the floorplan on the same netlist
(25,477 synthesized cells) and the same partition (DEF 8ea69ba7...). The
flow's figures are its final report at SS and FF; the sign-off slack comes
from ``signoff run signoff/rip_top.toml --only parasitics,slack,electrical``
on each layout, and the flat figures from ``make check-flat-timing`` on that
extraction.

============================  ==============  ==============  ==============  ==============
Figure                        t7              t8-m5           t8-sk           t8
============================  ==============  ==============  ==============  ==============
M5 pitch                      5.4 um          2.7 um          2.7 um          2.7 um
Arbiter padding, a side       none            none            2 sites         2 sites
Tree's skew bound             none            none            25 ps           none
Flow's setup, hold            +22.3, +1.6     +13.1, +10.2    +17.6, +11.6    +16.1, +2.8
Sign-off setup, hold (ps)     +15.6, +1.9     +7.5, +10.0     +23.7, +11.0    +40.4, +4.8
Flat setup SS, hold FF (ps)   +5.1, +1.8      +4.1, +5.8      not run         +27.5, +5.2
Largest port register offset  23.4 ps         32.6 ps         not run         21.9 ps
Own IR check, VDD / VSS       1.529 / 1.529   0.999 / 0.940   not run         0.990 / 1.079
============================  ==============  ==============  ==============  ==============

t8-m5 changed the grid alone. Its placement moved, and the tree builder left
``u_arbiter/input_time`` registers 32.6 ps after the mean clock arrival of the
``u_part1`` pose registers at SS, and ``u_knot_ingress/kn_tready`` 30.4 ps
after that of the stream registers, over the flat check's 30 ps. t8 adds two
sites of padding a side on the arbiter's cells before detailed placement
(``flow/top_pre_detail_place.tcl``), for ECO b; the tree then came out with
every port group within 21.9 ps and the top's setup 40.4 ps in hand.
t8-sk bounded the tree's skew to 25 ps (``-max_skew``) on top of that, and
lost 16.7 ps of setup against t8; it was not taken further. The figures for
t7 are those of run m6, and the IR figures of the trials come from the top's
own script run by hand on each database with the workload's activity of run
m6.

Layout t8 was built from the files of commit 2c912fa in a development build,
and run m7 built it again in the build of run m6 to the same DEF, SHA-256
902721fb21e6a24a...; its GDS merges the unchanged partition. The picture in
the README shows it.

3  ECO b on t8
==============

With the room beside the arbiter, ECO b in its final form (layout eb21,
``eco_b.rst``, section 6) met setup by 6.2 ps and hold by 9.2 ps after the
ECO stage and its repair stage, in the router's timing. The sign-off command
counted 2,316 cells added, 10 removed and no base cell moved or resized, and
read +15.4 ps of setup and +2.6 ps of hold with the partitions' views (run
m7).

4  Sign-off
===========

Run m7 (``make_signoff_m7.rst``) signed off t8 and the tops built on it with
``--record``. On t8 the top's own IR check reads 0.990 % on VDD and 1.079 %
on VSS, and the sign-off command's 1.10 %.
