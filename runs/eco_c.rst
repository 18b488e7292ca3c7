===========================================================================
ECO c: metal-only change with the partition's spare cells
===========================================================================

ECO c drops a point whose range code is below 8 (Narew-RIP Specification,
section 12.4). In the frozen partition the cell map's drop term
``u_backend/u_cellmap/_344_`` is the offset register's inverted
``offset_range_ok`` ORed with the image-window terms, and its only load is
``_614_/B``. The change ORs the near term into it:

::

   near = offset_range[13:3] == 0     AND of the eleven registers' QN outputs
   drop = _344_ | near                 loads of _344_ move to the new net

The registers give QN only, so the first level takes pairs of QN into NAND2
gates and bits 5 and 4 come from the true outputs of the base's inverters.
The mapping is ``eco/c/patch.txt`` and uses 10 of the 22 cells of the group
``spare_image_*``, as listed below. The AO22 serves as an OR, with ``_344_`` on
both pins of its second pair, because the group has no tie-high cell.

==================  ========  ================================================
Cell                Type      Function
==================  ========  ================================================
``spare_image_0-3`` NAND2x1   one pair of QN each, bits 13 to 6
``spare_image_4-5`` NOR2x1    zero over bits 13 to 10 and 9 to 6
``spare_image_7``   NOR2x1    zero over bits 5 and 4, from the true outputs
``spare_image_14``  AND2x2    zero over bits 13 to 6
``spare_image_15``  AND2x2    zero over bits 5 to 3
``spare_image_8``   AO22x1    ``eco_c_drop`` = near OR ``_344_``, to ``_614_/B``
==================  ========  ================================================

1  Layout ec1
=============

``make route-eco-c`` runs the stage on the routed base partition. The spare
cells are rewired in the database (``flow/eco_spares.tcl``): the dont_touch
mark is lifted from the 10 spares and the tie net only, and set again after
the edits. Without the lift the database refuses the first edit
(``ODB-0370 Attempt to disconnect term A of dont_touch instance
spare_image_0``). The rewired design is written as DEF, and
``flow/eco_metal.py`` writes a scratch DEF in which the 35,704 unchanged nets
are special nets with their shapes as fixed wires, and the 23 nets whose pins
changed (11 that gained a pin, 2 that lost one, and 10 new) are left to route.
The router routes them in M2 to M4 (``flow/eco_metal_route.tcl``), their wires
are spliced into the rewired DEF, and the spliced layout is checked and made
the database of the final report (``flow/eco_metal_db.tcl``).

::

   eco_spares: 33 pins moved on 11 cells, 10 of 22 spare cells used, 10 new nets
   eco_metal: 11 nets gain pins, 2 are routed again, 10 are new; 35704 nets held as special wires
   [INFO GRT-0014] Routed nets: 23
   Total wire length = 852 um  (M2 7, M3 364, M4 480)   Total number of vias = 492
   eco_metal_db: check_wiring 0 faults
   eco_metal_db: 0 routing violations
   eco_metal: rip_part_final.def differs from the base in 23 changed nets only

The last line is the check of the final DEF, written by the flow's final
report, against the base: components, pins, special nets and blockages are
the same, and every net outside the 23 is the same text. The check failed
once, as meant, when ``_344_`` was left out of its list of changed nets, and
the database check failed on the rewired DEF before the splice (64 wiring
faults, 110 routing violations).

The masks of the base and ECO-c partition streams were compared shape by
shape (``make masks-eco-c``). The masks that changed are listed below; every
other layer, V4 and everything above it included, and every base layer, has
the same shapes as the base.

========  ===========  ===========  ========  ========
Mask      Base         ECO c        Removed   Added
========  ===========  ===========  ========  ========
M1        658,097      658,107      27        37
V1        1,565,390    1,565,400    27        37
M2        431,612      431,734      122       244
V2        159,430      159,506      34        110
M3        307,162      307,693      70        601
V3        61,204       61,477       3         276
M4        119,726      120,142      5         421
========  ===========  ===========  ========  ========

2  Timing and sign-off
======================

The flow's final report of ec1 gives the same worst slacks as the base's,
+20.55 ps setup at SS and +4.05 ps hold at FF on its own extraction, and the
merge loop's worst slack is 152.8 ps (base 153.6 ps). The sign-off runs are
listed below.

=======  ====================  =========================================  ==========================
Run      Configuration         Result                                     Figures
=======  ====================  =========================================  ==========================
tsc1     ``rip_part-eco_c``,   SIGNOFF FAIL: bench, coverage, mutants,    +27.5 ps, +3.95 ps;
         ``--release``         gatesim, record                            frozen 0/0/0/0, 23 nets
tsc2     ``rip_part-eco_c``,   SIGNOFF PASS, 29 checks, 981 s             +27.5 ps, +3.95 ps;
         ``--record``                                                     frozen 0/0/0/0, 23 nets
tstc1    ``rip_top-eco_c``,    SIGNOFF PASS, 30 checks, 2,479 s           +31.5 ps, +6.4 ps;
         ``--record``                                                     frozen 0/0/0
tstbc1   ``rip_top-eco_bc``,   SIGNOFF PASS, 30 checks, 2,620 s           +33.1 ps, +6.8 ps;
         ``--record``                                                     frozen 0/0/0
=======  ====================  =========================================  ==========================

Run tsc1 read a copy without the testbench patch. The base ``edges`` run sends
three points at (0, 0, 0) into a full-sphere window, which the ECO-c partition
drops, so the bench failed, as it must, and its record row did not yet exist.
The testbench patch (``eco/c/bench.patch``) was then added, and tsc2 ran with
it and wrote the row. The base partition's figures in run m4 were +27.5 ps and
+4.0 ps. The ``frozen`` figures (cells added, removed, resized, moved; nets
rerouted) start from the base partition's DEF and keep ``base_layers``,
``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline``
and the layers V4 to Pad.

The paths through the changed cells were timed flat on the partition alone,
with the sign-off extraction of tsc2 (``scripts/flat_timing.tcl`` with
``FLAT_THROUGH``; the same check of the base read the base's sign-off
extraction). They are listed below beside the partition's worst.

==========================================  ============  ============
Path                                        ECO c         Base
==========================================  ============  ============
Partition's worst, setup at SS              +27.48 ps     +27.48 ps
Partition's worst, hold at FF               +4.01 ps      n/a
Worst through the new near term (AO22 A),   +394.79 ps    n/a
from ``offset_range[5]`` to ``cell_valid``
Worst through the drop term, from           +45.66 ps     +199.18 ps
``offset_az_shift[1]`` to ``cell_valid``
Worst hold through the new cells, at SS     +280.53 ps    n/a
and at FF                                   +133.45 ps
==========================================  ============  ============

The drop term lost 153.5 ps, because it now leaves ``_344_`` at the cell map
for the spare group, about 50 um away, and comes back through the AO22. It
still has 18 ps more than the partition's worst path, and no new net misses a
slew, capacitance or fanout limit in tsc2, so no spare buffer was needed.

The base top with four ECO-c partitions (run tstc1) has the base top's
figures of run m4: +31.5 ps setup, 225.16 mW, 1.10 % IR drop, and +6.4 ps hold
against +6.6 ps. Its ``frozen`` check starts from the base top's netlist, as
the ECO-a top's does, and found no cell added, removed or resized. The flat
check over both levels, on the sign-off extraction of tsc2 and tstc1, gave
the figures below, with the base's of run m4 beside them. The own clock
report (26,708 registers, 57.4 ps skew at SS against 57.2 ps) and the top's
IR check (1.306 % and 1.369 %, 2,772 nets annotated from the SAIF) were run
on the same layout.

==========================================  ============  ============
Flat figure, base top                       ECO c         Base (m4)
==========================================  ============  ============
Setup at SS, func                           +24.64 ps     +24.92 ps
Hold at FF, func                            +5.82 ps      +5.82 ps
Setup at SS through the new cells           +45.66 ps     n/a
Hold at FF through the new cells            +133.44 ps    n/a
==========================================  ============  ============

The ECO-b top with four ECO-c partitions (run tstbc1) keeps the ECO-b top's
figures of run m4 within 0.2 ps: +33.1 ps setup, +6.8 ps hold (+7.0 ps),
225.21 mW and 1.10 % IR drop. Its ``frozen`` check starts from the ECO-b top's
netlist and found no cell added, removed or resized. The flat check of this
combination in func mode gave +23.76 ps at SS and +5.82 ps at FF (ECO b in
run m4: +23.28 ps and +5.82 ps), with the same +45.66 ps and +133.44 ps
through the new cells. Its shift mode, clock report and IR check were not run
before the stop.

``make prove-eco-c`` proved the routed ECO-c netlist equal to the patched RTL
(EQUIVALENT, exit 0, 31.6 s). Given the base RTL in its place
(``ECO_C_PROVE_RTL``), the same target ended INCONCLUSIVE with exit 2 after
534 s, so it does not pass; it found no counterexample either.

3  ECO c on the ECO-a partition
===============================

``make route-eco-ac`` runs the same stage on the ECO-a partition's routed
database. The rewiring applies unchanged, but the route does not close. In layout
ec2 the output pin of ``spare_image_6`` had no access point at all
(DRT-0073), so the mapping moved to ``spare_image_7``, which serves both
revisions (layout ec1 of the base partition was made with it). With every
other wire held, the router then left the violations below, all within the
spare group.

======  ===================  =====================  ===========
Layout  Layers               Router calls           Violations
======  ===================  =====================  ===========
ec2     M2 to M4             1                      no access to ``spare_image_6/Y``
ec3     M2 to M4             1                      153
ec4     M2 to M5             1                      112
ec5     M1 to M5             1                      41
ec6     M2 to M4             4, 600 s limit each    153
ec7     M1 to M5             4, 600 s limit each    37
======  ===================  =====================  ===========

The router names the cause: "more nets than tracks" and "pins are walled in"
over the group. ECO a's wires run over it, with 82 nets on M2 and 85 on M3
across the group's 2 x 2 um, against 41 and 44 in the base. The combination
therefore cannot yet be made as a metal-only change while every other wire is
held, and ``rip_part-eco_ac`` and ``rip_top-eco_ac`` were not built. It also
meets a testbench conflict: the ECO-a ``margin`` run writes points at range
codes 1 to 4 and expects them in the image, which ECO c drops (12 failed
checks in ``make bench-eco-ac``). Both stand in the pending list.

4  Hand-off
===========

``make handoff-eco-c`` and ``make handoff-eco-bc`` were run on the build of
the runs above. Each writes the ECO-c partition (GDS, LEF, the three timing
views, netlist, SPEF, one SDC a mode and the pin order) and the top of its
combination (the base top, or the ECO-b top, with a stream that merges the
ECO-c partition and timing views that read its views), 20 files in all,
under ``build/handoff/eco_c`` and ``build/handoff/eco_bc``. The release
hand-off with checksums waits for the release run.
