=====================================================
Run s2: whole sign-off of the partition, SIGNOFF PASS
=====================================================

The partition was routed again at 184.2 x 126 um (made 126 um tall so that the
die keeps its 6:1 outline) after the reset fix of the image stream flags, and
went through one whole sign-off run of 6 minutes 18 seconds with the testbench
in place. The verdict was SIGNOFF PASS with 27 checks passed and the rest not
applicable (frozen, antenna, rebuilt, levels, goals, faults; record was
written by this run). The report's main figures are given below.

==========================  =======================================
Figure                      Value
==========================  =======================================
Setup slack (func, SS)      +28.7 ps
Hold slack (FF)             +4.3 ps
Register clock skew         28.2 ps
Port-register skew          13.8 ps
Clock slew                  26.0 ps (limit 60 ps)
Power (workload, TT)        50.9 mW, of which macros 47.3 mW
Static IR drop              0.78% (5.5 mV), limit 1.5%
Line and branch coverage    100% and 99.6%
Mutants caught              96.7% of all, 100% in control logic
Router and DRC violations   0 and 0
Placed cells                32,928
Point rate (workload)       1.000
==========================  =======================================

The macro power is the specification's 2.0 mW for each 256 x 64 SRAM and
1.4 mW for the register file, as the sign-off configuration states, and the
SRAM timing rests on typical-only views, so the timing figures at the SRAM
pins are estimates. The run also wrote the record of the main figures that
later runs are compared with.
