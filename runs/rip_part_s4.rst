===========================================================
Runs p5, s3 and s4: partition rebuilt, record renewed, PASS
===========================================================

The partition was rebuilt from an empty build folder at commit c788b4e (run
p5), with the RTL of acb9d43 and the testbench of c788b4e. Synthesis,
placement, the tree, routing and the GDS gave the same figures as run p4: the
flow's final report reads +17.73 ps of setup slack at SS and no router
violation, with 28,305 synthesized cells and 32,928 placed.

The first whole sign-off run of that layout (s3) passed every check but the
record. The testbench had changed in between (groups of 114 points, the
directed write-buffer patterns and the pose taken back through each group's
pose), which moved the workload's figures:

::

   FAIL  record       18 of 19 items passed, 0 s
           fail bench_stall_rate: 0.054, recorded as 0.052 (within 0.00104)

The next whole run (s4) wrote the record again and ended in SIGNOFF PASS with
27 checks passed and the rest not applicable (frozen, antenna, rebuilt,
levels, goals, faults, record). The figures that changed against run s2 are
given below.

==========================  ==============  ==============
Figure                      s2              s4
==========================  ==============  ==============
Workload cycles             8,360           8,285
Pose latency (cycles)       50              51
Stall rate                  0.052           0.054
Power (workload, TT)        50.93 mW        50.81 mW
Setup slack (func, SS)      +28.7 ps        +28.7 ps
Hold slack (FF)             +4.3 ps         +4.3 ps
Static IR drop              0.78 %          0.78 %
Mutants caught              96.7 %          96.7 %
==========================  ==============  ==============

Coverage stayed at 100 % of lines and 99.6 % of branches, the SLVT share of
the final layout is 20.7 % (own check), and the shift simulation passed on
all eight chains of 659 flops (own check). The SRAM figures rest on
typical-only views and are estimates.
