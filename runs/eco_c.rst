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

===================  ========  ================================================
Cell                 Type      Function
===================  ========  ================================================
``spare_image_0-3``  NAND2x1   one pair of QN each, bits 13 to 6
``spare_image_4-5``  NOR2x1    zero over bits 13 to 10 and 9 to 6
``spare_image_7``    NOR2x1    zero over bits 5 and 4, from the true outputs
``spare_image_14``   AND2x2    zero over bits 13 to 6
``spare_image_15``   AND2x2    zero over bits 5 to 3
``spare_image_8``    AO22x1    ``eco_c_drop`` = near OR ``_344_``, to ``_614_/B``
===================  ========  ================================================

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
through the new cells. Its shift mode (hold +17.38 ps at SS and +5.82 ps at
FF), clock report (26,722 registers, 56.5 ps skew at SS against 56.2 ps for
ECO b) and IR check (1.306 % and 1.369 %, 2,772 of 42,411 nets annotated from
the SAIF) passed on the same layout, on the sign-off extraction of run rsc2.

After the stage script gained the release of held nets, layout ec1 was
rebuilt twice in the same build and gave the same DEF (SHA-256 dc200b07...).
``rip_part-eco_c`` was then signed off with the release bars, once before
the rebuilds (rsc1) and once after (rsc2): both SIGNOFF PASS with 30 checks,
+27.5 ps and +3.95 ps, the record check comparing 19 of 19 figures with the
row that tsc2 wrote, in 17 and 12 minutes. The flat, clock and IR figures of
both tops above were measured again on rsc2's extraction and equal those
given.

``make prove-eco-c`` proved the routed ECO-c netlist equal to the patched RTL
(EQUIVALENT, exit 0, 31.6 s). Given the base RTL in its place
(``ECO_C_PROVE_RTL``), the same target ended INCONCLUSIVE with exit 2 after
534 s, so it does not pass; it found no counterexample either.

3  ECO c on the ECO-a partition
===============================

``make route-eco-ac`` runs the same stage on the ECO-a partition's routed
database, with the same patch. In layout ec2 the output pin of
``spare_image_6`` had no access point at all (DRT-0073), so the mapping moved
to ``spare_image_7``, which serves both revisions (layout ec1 of the base
partition was made with it). With every other wire held, the router then left
the violations below, all within the spare group.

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

The router named the cause: "more nets than tracks" and "pins are walled in"
over the group. ECO a's wires run over it, with 82 nets on M2 and 85 on M3
across the group's 2 x 2 um, against 41 and 44 in the base. In ec7 most
violations lay between the changed nets themselves, and five held nets of
ECO a took part.

The ECO-a revision therefore releases, besides the changed nets, the held
nets whose wires cross the outline of the group's 22 cells and lie wholly in
M1 to M4 (``--release-group`` of ``flow/eco_metal.py scratch``, set by
``ECO_ac_RELEASE`` in ``eco/metal.mk``). They lose their wires and are routed
with the changed nets in M2 to M4; every other net stays held, and no cell
changes. A net with wires above M4 or a clock net is never released, so the
layers above M4 and the clock tree stay. This is a departure from routing
only the nets whose pins changed: 37 nets whose pins did not change have new
wires in this revision. The base partition's revision releases none, and its
layout is still ec1 (the same DEF, rebuilt twice with the new script, SHA-256
dc200b07...).

======  ==============================  ========  ==========  ===============  =================
Layout  Released                        Nets      Violations  Flow setup, SS   Merge loop, SS
======  ==============================  ========  ==========  ===============  =================
ec8     outline and 0.5 um round it     23 + 70   0, 1 call   +10.77 ps        +10.8 ps
ec9     outline                         23 + 37   0, 1 call   +20.55 ps        +21.2 ps
ECO a   (the start)                     n/a       n/a         +20.55 ps        +24.4 ps
======  ==============================  ========  ==========  ===============  =================

Layout ec8 released 70 nets, among them 13 nets of ECO a's merge path from
``merge_item[6]`` to ``result_word[34]`` through ``eco_a_102`` to
``eco_a_261``, whose new wires cost that path 14 ps. Layout ec9 released only
the nets over the group itself and kept the partition's worst slack at ECO
a's; its merge loop lost 3.2 ps. A record run of ec8 (tsac0) was stopped
after its routing check once ec9 was seen, and the revision's layout is ec9.
Layout ec9 was routed at 4 and at 8 threads with the same spliced DEF. The
router's 60 nets took 1,157 um of wire (M2 65, M3 490, M4 602) and 1,224
vias; the 37 released nets had about 236 um and 421 vias in ECO a and have
about 283 um and 664 vias now, by their DEF segments. The sign-off command
counts 59 nets rerouted: one released net came back with its old wires.

::

   eco_metal: group spare_image_[0-9]* with a margin of 0.0 um: (93204 57240) (95256 59130); 37 held nets over it released
   eco_metal: 11 nets gain pins, 2 are routed again, 10 are new, 37 are released; 35765 nets held as special wires
   [INFO DRT-0199]   Number of violations = 0.
   eco_metal: spliced 60 nets (37 of them released) into .../eco_ac/metal/final.def
   eco_metal_db: check_wiring 0 faults
   eco_metal_db: 0 routing violations
   eco_metal: .../eco_ac/rip_part_final.def differs from .../eco_a/rip_part_final.def in 60 changed nets only

The splice now reads the list of changes and stops when it does not match the
rewired DEF; it failed once, as meant, with the two rerouted nets left out of
the list. The final check failed, as meant, with the released nets left out
(36 differences: the 37th net came back unchanged).

The masks of the ECO-a and ECO-a-and-c partition streams compare as below
(``make masks-eco-ac``, layout ec9); V4 and every layer above it, and every
base layer, have the ECO-a partition's shapes.

========  ===========  ===========  ========  ========
Mask      ECO a        ECO a and c  Removed   Added
========  ===========  ===========  ========  ========
M1        659,141      659,149      89        97
V1        1,565,973    1,565,981    89        97
M2        434,594      434,996      485       887
V2        160,650      160,897      180       427
M3        310,389      311,411      419       1,441
V3        62,059       62,474       61        476
M4        122,041      122,679      105       743
========  ===========  ===========  ========  ========

The pictures ``rip_part_eco_c.png`` and ``rip_part_eco_ac.png`` show the
window from (46, 52) to (106, 97) um that holds every changed net, with the
shapes that each revision added in orange (metal) and red (vias) and those it
removed in blue, over the kept layout in grey (``make image-eco-c``,
``make image-eco-ac``, ``flow/eco_masks_image.py``). The spare group is the
cluster at the lower right, the offset registers are at the left, and the
register file is at the top right. In ec9 the released nets' new wires are
the extra loops round the group.

.. image:: rip_part_eco_c.png
   :width: 600
   :alt: ECO c on the base partition, changed shapes over the kept layout

.. image:: rip_part_eco_ac.png
   :width: 600
   :alt: ECO c on the ECO-a partition, changed shapes over the kept layout

The ECO-a testbench's ``margin`` run wrote points at range codes 1 to 4 and
expected them kept, which ECO c drops (12 failed checks in ``make
bench-eco-ac`` before this change). The combination's testbench patch
(``eco/ac/bench.patch``, applied after those of ECO a and ECO c) moves that
run's lowest-code cases to the lowest codes that the combination keeps, 8 to
11, with the same margins of 0, +1 and +2 ("live over older"), searching
vectors of 15 to 24 LSBs. ``make bench-eco-ac`` then passes all twelve runs
(the margin run's cases: 76 at +2, 76 at +3, 148 at 0 or +1, 88 live over
live, 364 older). With ECO a's rule broken below code 12 in a copy of the
RTL (``reach_floor`` held at the point's code there), the margin run failed
8 checks, two in each partition, all in the frame of these cases. With the
ECO-c RTL alone in its place, the run failed 61 checks in its first frame.

``make prove-eco-ac`` proved the routed ECO-a-and-c netlist equal to its
patched RTL (EQUIVALENT, exit 0, 29.3 s).

The sign-off runs of the combination are below. The ``frozen`` check of the
partition starts from the ECO-a partition's DEF and found no cell added,
removed, resized or moved, 59 nets rerouted, and every layer from V4 up
unchanged. That of the top starts from the base top's netlist.

=======  ========================  =========================================  ==========================
Run      Configuration             Result                                     Figures
=======  ========================  =========================================  ==========================
tsac0    ``rip_part-eco_ac``,      stopped after its routing check, on ec8    n/a
         ``--record``
tsac1    ``rip_part-eco_ac``,      SIGNOFF PASS, 29 checks, 15 min [2]        +27.5 ps, +3.95 ps;
         ``--record``                                                         frozen 0/0/0/0, 59 nets
tstac1   ``rip_top-eco_ac``,       SIGNOFF PASS, 30 checks, 31 min [2]        +31.6 ps, +6.4 ps;
         ``--record``                                                         frozen 0/0/0
rsac1    ``rip_part-eco_ac``,      SIGNOFF PASS, 30 checks, record 19 of 19   +27.5 ps, +3.95 ps
         ``--release``             compared, 15 min [2]
=======  ========================  =========================================  ==========================

The ECO-a partition's figures in run m4 were +27.5 ps and +4.0 ps, and the
ECO-a top's +31.9 ps and +6.3 ps. The flat checks, on the sign-off extraction
of tsac1 and tstac1, gave the figures below.

==========================================  ==============  ==============
Flat figure                                 ECO a and c     ECO a (m4)
==========================================  ==============  ==============
Partition alone, setup at SS                +27.48 ps       +27.5 ps [1]
Partition alone, hold at FF                 +4.01 ps        +4.0 ps [1]
Through the drop term, setup at SS          +48.72 ps       n/a
Through the new cells, hold at SS and FF    +278.81 ps,     n/a
                                            +132.64 ps
Base top with four partitions, setup, SS    +24.33 ps       +24.9 ps
Base top with four partitions, hold, FF     +5.82 ps        +5.8 ps
Shift mode, hold at SS and FF               +17.38 ps,      n/a
                                            +5.82 ps
==========================================  ==============  ==============

[1] The sign-off figures of run m4; the partition alone was not timed flat
there. [2] Wall time of the make target, beside other work on the machine. The drop term's path is ``offset_az_shift[1]`` to ``cell_valid``, as
in ECO c on the base. The clock report of this top (26,708 registers, 57.3 ps
skew at SS, 45.3 ps at FF) and its IR check (1.306 % and 1.369 %, 2,772 of
40,988 nets annotated from the SAIF) passed on the same layout.

4  Runs with the release bars
=============================

Each new level and combination was then signed off with the release bars
(``--release``), one run at a time, on the build of the runs above: the record
check compared every figure with the row that the record runs wrote. Run rsc1
used the sources of 9e7b634; the others those of dce4b89 (rsc2 before that
commit, with the same sign-off inputs but for the pending list). The top runs
took 29 to 33 minutes each, the partition runs 12 to 17.

=======  ========================  ============================================  ======================
Run      Configuration             Result                                        Setup, hold
=======  ========================  ============================================  ======================
rsc1     ``rip_part-eco_c``        SIGNOFF PASS, 30 checks, record 19 of 19      +27.5 ps, +3.95 ps
rsc2     ``rip_part-eco_c``        SIGNOFF PASS, 30 checks, record 19 of 19      +27.5 ps, +3.95 ps
rsac1    ``rip_part-eco_ac``       SIGNOFF PASS, 30 checks, record 19 of 19      +27.5 ps, +3.95 ps
rstc1    ``rip_top-eco_c``         SIGNOFF PASS, 31 checks, record 19 of 19      +31.5 ps, +6.4 ps
rstac1   ``rip_top-eco_ac``        SIGNOFF PASS, 31 checks, record 19 of 19      +31.6 ps, +6.4 ps
rstbc1   ``rip_top-eco_bc``        SIGNOFF PASS, 31 checks, record 19 of 19      +33.1 ps, +6.8 ps
=======  ========================  ============================================  ======================

These are not the release run: ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout with an empty build folder, every level, revision and
combination in one run, has not been made. On this machine release 1.1 alone
took 3 h 14 min (m3) and 3 h 26 min (m4); the five runs above and their
builds, own checks and proofs add about three hours. Run m5c later ran these
five configurations again, with every build they need, from a clean checkout
of e137be9 with an empty build folder and the release bars, in 3 h 38 min:
all SIGNOFF PASS with the same figures, every own check and proof passing,
and every layout with the SHA-256 of its run here (Run m5c: the ECO-c
combinations from a clean checkout, with the release bars).

5  Hand-off
===========

``make handoff-eco-c``, ``make handoff-eco-ac`` and ``make handoff-eco-bc``
were run on the build of the runs above. Each writes the partition of its
combination (GDS, LEF, the three timing views, netlist, SPEF, one SDC a mode
and the pin order) and its top (the base top, or the ECO-b top, with a stream
that merges that partition and timing views that read its views), 20 files
in all, under ``build/handoff/eco_c``, ``eco_ac`` and ``eco_bc``; ``make
handoff`` now includes the ECO-a-and-c one. The release hand-off with
checksums waits for the release run.
