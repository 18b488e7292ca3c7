=====================================
ECO a: layout ea1, runs sa1 and tsa1
=====================================

ECO a (Narew-RIP Specification, section 12.2) changes the image merge of the
partition. Its RTL and testbench changes are the patches in ``eco/a/``; the
layout is a script on the frozen partition (netlist freeze record).

Layout ea1
==========

``make route-eco-a`` synthesizes the patched partition with the base's script,
copies the fan-in cones of the 128 changed registers (``eco/a/roots.txt``:
the merge's result and forward words) into the frozen routed database
(``scripts/eco_cones.py``, ``flow/eco.tcl``), sweeps the base gates left
without loads, places only the new cells with every base cell locked, repairs
only the new cells and nets, and routes the changed nets again. The stage
printed:

::

   eco: base, 32821 standard cells and 35717 signal nets
   eco: eco_a, cells added 326, removed 228, resized 0, moved 0 of 32821 (0.00%)
   eco: eco_a, nets new 326, changed 176 (clock 1), wires taken off 149

The router ended with no violation. The flow's final report reads setup
+20.55 ps at SS and hold +4.09 ps at FF. The merge loop's slack fell from the
153.6 ps reserve of the base to 24.4 ps ("merge loop: worst slack at SS
24.4 ps over 128 endpoints"): the wider compare used 129 ps of the reserve.
No spare cell was used; the change needs 324 gates, against the 22 of the
spare group.

The cone copy of ECO a is the method that ECO b first used, but its roots are
only the 128 registers whose next state the rule changes, since the change
adds no register and no other register reads a new one. The copy therefore
replaces just the merge's compare in front of those registers: 326 cells
added for 228 removed, a net gain of 98 cells for the wider compare. It is at
the size of its change, and the released layout stays as it is.

Run sa1: the partition of revision ECO a
========================================

``signoff run signoff/rip_part_eco_a.toml --release`` on the files of commit 2e78675, after
a ``--record`` run of the figure checks (``--only``) had written the
revision's rows of ``runs/signoff.csv``. It ended in

::

   SIGNOFF PASS rip_part-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

with these figures:

::

   setup_slack_ns=0.027546 hold_slack_ns=0.003954 power_mw=50.747 ir_drop_pct=0.72
   synth_cells=29433 cell_area_um2=4850 wire_length_um=2.28e+05 router_violations=0 drc_violations=0
   cells_added=326 cells_removed=228 cells_resized=0 cells_moved=0 nets_rerouted=740
   mutants_percent=100 control_mutants_percent=100 lines_percent=100 branches_percent=99.6

The worst setup and hold paths are the base's, outside the merge. The bench
ran the twelve runs of the patched run list, with ``+test=margin``. The
``equiv`` check (final netlist against the patched synthesis) and the ``rtl``
check (against the patched RTL) passed, both with ``scan_en`` held at 0.

Moved-cell share: ``cells_moved`` = 0, that is 0 % of the 32,821 standard
cells of the frozen layout and of the 28,305 synthesized cells; the bound is
2 %.

The team's equivalence proof (``make prove-eco-a``) of the routed netlist
against the patched RTL ended EQUIVALENT (exit 0); against the base RTL it
ended INCONCLUSIVE (exit 2), not EQUIVALENT.

Run tsa1: the top of revision ECO a
===================================

The top of ECO a is the frozen top with the ECO-a partition: the top's
netlist and DEF are the base's, the stream merges the ECO-a partition's GDS
(``make route-eco-a-top``), and the top is timed by the ECO-a partition's
views.

The configuration of run tsa1 had no ``[frozen]`` table: a first try with
one, whose start was the frozen DEF, stopped with "frozen.start is the final
layout itself", since the top's layout is the frozen one. From commit
2e9986e the table starts from the netlist written from the frozen top's
database and keeps ports, netlist, clock tree and logic. In run m3 it passed
with 0 cells added, removed or resized (``runs/make_signoff_m3.rst``). The
DEF's checksum in the netlist freeze record stands for the placement.

``signoff run signoff/rip_top_eco_a.toml --release`` on the files of commit
30e4d8a, after a ``--record`` run of the figure checks, ended in

::

   SIGNOFF PASS rip_top-eco_a: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +31.9 ps at SS, hold +6.3 ps at FF, power 225.2 mW (estimate),
IR drop 1.10 %, clock latency 721.6 ps, register skew 84.9 ps, port skew
14.1 ps, and no router or DRC violation. The levels check read run sa1 of the
ECO-a partition. Against the base top (run m2: +31.5 ps, +6.6 ps) the ECO-a
partition's views move the top's slack by less than 1 ps.
