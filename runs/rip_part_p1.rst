==========================================
Run p1: first placement of the partition
==========================================

The partition was synthesized at SS for 0.938 ns with LVT flops and RVT and
SLVT logic, then floorplanned, scan-swapped, globally placed and stitched into
eight chains. Synthesis gave 28,182 cells against the planned 29,000. The CORDIC
pipelines are the largest part (11,403 cells for both), then the transform
(5,284) and the eight write buffers of the image (4,891).

The die was sized from the netlist rather than the plan's estimate. Cell area of
3,985 um2 (4,369 um2 with flops counted as scan flops) and 5,899 um2 of macros
at 47% utilization give a core of 189.1 x 115.6 um and a die of 193.4 x 120 um,
12 um wider than the first estimate of 181 um.

The placed timing at SS with ideal clocks is shown below.

==========================  ===============================================
Figure                      Value
==========================  ===============================================
Standard cells              29,454
Utilization                 47.5%
SLVT share                  16.2%
Setup WNS / TNS             -0.23 ps / -0.23 ps, one endpoint
Hold WNS                    -11.8 ps (register-file write data, ideal clock)
Scan chains                 8, up to 659 flops, ring flops between lockup latches
==========================  ===============================================

The worst path runs from ``u_cordic_a/g_stage[7].x_q[3]`` to
``u_cordic_a/out_magnitude[13]``. It is the constant multiply that removes the
CORDIC gain, about ten full adders in one stage. The next paths are the
transform's adder tree (+9.7 ps) and CORDIC iteration adders (+13 to +19 ps).
The merge loop of the image update has +196 ps, above the 100 ps kept for the
first ECO. The miss was left to the clock tree and repair, which recovered it
(run p3). The early sign-off run on the placed DEF gave SIGNOFF PARTIAL with
the constraint checks clean (sdc 21 of 21, constrained 19 of 19, exceptions 3
of 3).

The placer left the west quarter of the core empty at a density target of
0.60, which is visible in the picture of run p3.
