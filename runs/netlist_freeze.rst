==============
Netlist freeze
==============

The netlist of both levels is frozen at commit 78cd586, on the databases that
run m2 rebuilt from a clean checkout and signed off (SIGNOFF PASS at both
levels under the release bars). The layouts are p6 (partition) and t6 (top);
the commits after p6 and t6 that m2 includes change no input of either
layout. From here on the floorplan, the macros, the grid and the clock tree
stay as they are, and each ECO is a script on these databases.

Frozen databases
================

=========  ======================================  ==================================================================
Level      File                                    SHA-256
=========  ======================================  ==================================================================
rip_part   ``build/rip_part/rip_part_final.def``   8ea69ba759f83bc411137c0aca26d7411818fe3de91b1f62f9ee38f1667d8353
rip_top    ``build/rip_top/rip_top_final.def``     0ffce9744e252f880a0e15bd23a4aea2a00bb2b9acbf4bd1bb04f8d3bc265cec
=========  ======================================  ==================================================================

The files come from ``make route-part`` and ``make route-top``.
The same checksums came out of the working build and of the clean clones of
runs m2 and m3. The ECO stages start from the routed databases behind these
DEFs (``6_final.odb`` and ``6_final.spef`` of each level's flow). The
``[frozen]`` checks of the ECO-a partition and the ECO-b top compare their
final layouts with these DEFs; that of the ECO-a top, whose layout is the
frozen top itself, compares its netlist with the one written from the frozen
top's database.

Cell counts for the 2 % share
=============================

=========  ======================  =====================================  ==================
Level      Synthesized cells (m2)  Standard cells in the layout [1]       2 % of the layout
=========  ======================  =====================================  ==================
rip_part   28,305                  32,821                                 656
rip_top    24,762                  38,868                                 777
=========  ======================  =====================================  ==================

[1] The count that the ECO stage reads from the frozen database: every
standard cell but taps, fillers, decaps and end caps, so the clock tree and
the repair buffers are included. The moved-cell share of each ECO is given
against both counts.

Spare cells
===========

=========  =====================  ========================================  ======================
Level      Group                  Cells                                     Tie cell at (um)
=========  =====================  ========================================  ======================
rip_part   ``spare_image_*``      22 gates: NAND2 x4, NOR2 x4, AND2, AO22,  (93.9, 58.1), beside
                                  AOI22, BUF, INV, OR2 and XOR2 x2 each     the image merge
rip_top    ``spare_arbiter_*``    the same 22 gates                         (476.8, 138.0), beside
                                                                            the arbiter
=========  =====================  ========================================  ======================

Inputs of every spare gate are tied low through the group's tie cell. All
spare gates are LVT.

Reserve for ECO a
=================

The merge loop's setup slack on the frozen partition is 153.6 ps at SS (layout
p6, the final report's merge-loop section), against the specification's floor
of 100 ps (Narew-RIP Specification, section 12.1).
