==================================================
Run p2: routing violations at the register file
==================================================

The first detailed routes of the partition ended with 334 violations, all along
the west pin edge of the point FIFO (``fakeregfile_128x64``). The stock abstract
of the register file leaves its M4 supply rails exposed between the signal pins
and its obstruction, so the router dropped signal wires into that gap and
shorted or crowded them against the rails. The 256 x 64 SRAM's abstract covers
the whole macro with its obstruction and showed no such markers.

The flow now writes a run-time copy of the register file's abstract whose
obstruction covers the whole macro, and the sign-off configuration names that
copy. The rule fails if the edit finds nothing to change. The FIFO's keep-out
was also widened to 6.48 um, because the global route's densest edge (93%)
lay there. The next run routed with no violation.

==========================  ==============  ==============
Figure                      Before          After
==========================  ==============  ==============
Router violations           334             0
Global-route overflow       1 track         1 track
Densest global-route edge   93%             94% (M4, elsewhere)
==========================  ==============  ==============

One track of overflow remains on one M4 edge near (65, 40) um. The detailed
router resolved it; the congestion map is ``rip_part_congestion.png``.
