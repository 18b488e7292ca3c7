=====================================================
Flat timing against sign-off: correlation on run m3
=====================================================

Narew-RIP is timed at the top in two ways. The sign-off command reads the
top's layout with each partition as its timing view and extracts the wires
itself. The flat check (``make check-flat-timing`` and
``check-flat-timing-eco-b``) reads the routed netlists of both levels. In run
fm3, on the m3 build, the flat check read setup +18.1 ps at SS on the base
and +1.15 ps on the ECO-b top, where the command read +31.5 ps and +19.8 ps.

1  Method
=========

Each path was timed again in the router on the flat netlists, with one input
of the flat check changed at a time, and in OpenROAD on the command's own
layout, views and extraction, read in the command's order. The OpenROAD
sessions gave the command's figures to 0.01 ps (+19.80 ps, +31.51 ps, and
+62.99 ps on the partition), so their reports stand for the command's. Both
sides read the same constraint file, so clock uncertainty (28 ps), clock
periods, port delays and case analysis are the same. Both propagate the
clocks with no source latency, remove clock reconvergence pessimism, and
apply 0.95 early and 1.05 late to every cell and net delay, on clock and data
paths alike. Both read the SS libraries of all three threshold voltages. The
command reads copies of the SEQ libraries without the condition of one
clock-gate fall arc, which changed no figure below.

In shift mode the ECO-b path reads 9,081.80 ps in the command and
9,063.15 ps in the flat check, each its functional figure plus 9,062 ps (the
10 ns shift period less 938 ps). The gap therefore lies in the delays, not in
the constraints.

2  ECO-b top, worst flat path
=============================

The table below gives the path ``u_arbiter/g_pending[2].seg_value[20]`` to
``u_arbiter/past_newest[2]`` at SS in functional mode, in ps. It lies wholly
in the top.

=====================================  ================  ================  ================
Item                                   Flat, as was      Flat, fixed       Sign-off command
=====================================  ================  ================  ================
Parasitics                             flow extraction   sign-off          sign-off
                                                         extraction        extraction
Unannotated drivers with loads         0 of 638          0 of 638          0 nets
Launch clock at ``CLK``                769.29            780.43            780.55
Of it, cells and nets                  689.34 + 79.95    690.74 + 89.69    691.25 + 89.30
Clock to ``QN``                        162.55            155.38            155.36
Load on ``QN``, slew at ``QN``         11.69 fF, 186.7   10.70 fF, 173.4   10.70 fF, 173.5
Data path, ``CLK`` to ``D``            831.46            813.56            813.54
Capture clock at ``CLK``, less period  665.45            676.23            676.39
Clock reconvergence pessimism          +63.72            +64.80            +64.80
Uncertainty, library setup             -28.00, -37.27    -28.00, -37.28    -28.00, -37.30
Slack                                  +1.15             +19.75            +19.80
=====================================  ================  ================  ================

The flat check read the flow's own extraction (``6_final.spef``), the
command its extraction made afresh. On the same ECO-b layout the flow's reads
8.7 % more capacitance in total (11 % by the median net) and 1.4 % less
resistance. The extra load slows the clock-to-output and the buffer behind it
by 10.7 ps, and the data path by 17.5 ps in all. The lower resistance makes
both clock branches about 11 ps early, which the reconvergence removal
mostly cancels (0.7 ps). Swapping the extraction alone moves the slack from
+1.15 to +19.36 ps. The router's timing of inputs that switch together
(section 4) adds 0.39 ps on this path, and 0.05 ps remains.

3  Base top, worst flat path and worst sign-off path
====================================================

The base's worst flat path lies inside ``u_part3``, from
``u_cordic_a/g_stage[5].z_q[2]`` to ``g_stage[6].z_q[19]``. The top's
sign-off times the partition only through its view and has no figure for it,
so the table below sets it against the partition's own sign-off, in ps.

=======================================  ============  ============  =================
Item                                     Flat, as was  Flat, fixed   Partition sign-off
=======================================  ============  ============  =================
Launch clock at ``CLK``                  746.29        766.84        221.02
Capture clock at ``CLK``, less period    658.95        677.64        191.57
Clock reconvergence pessimism            +75.33        +77.23        +17.48
Launch less capture and reconvergence    12.01         11.97         11.97
Five full-adder arcs                     258.87        217.52        217.51
Data path, ``CLK`` to ``D``              861.77        816.87        816.81
Library setup                            -18.09        -18.22        -18.23
Slack                                    +18.14        +62.93        +62.99
=======================================  ============  ============  =================

The clock is not at fault. Once reconvergence is removed, the top's tree adds
nothing to the partition's own skew. The router's timer charges a gate whose
inputs carry one signal as if they switched together, about 9 ps on each
full-adder arc of the CORDIC stage, which the sign-off timer does not. That
costs 41.6 ps here. The extraction costs a further 3.2 ps.

The command's worst at the base top, +31.5 ps, is ``im3_tready`` into
``u_part3``, which ends at the clock gate of an image output slot. The table
below gives it in ps.

=======================================  ============  ============  =============  ==============
Item                                     Flat, as was  Flat, fixed   Fixed, on the  Sign-off
                                                                     command's      command
                                                                     reference
=======================================  ============  ============  =============  ==============
Reference register of the input delay    ``u_regs``    ``u_part3``   ``u_spline``   ``u_spline``
Its clock arrival                        755.55        775.61        767.66         767.75
Capture clock at the gate or pin         582.69        602.40        602.40         498.69 (pin)
Setup                                    50.81         50.67         50.67          122.48 (view)
Slack                                    +23.78        +28.40        +36.35         +31.51
=======================================  ============  ============  =============  ==============

The extraction accounts for 4.62 ps. The port budgets count from the register
nearest the mean clock arrival. In the command the partitions are views,
whose registers the mean leaves out, so the mean is 721.6 ps and the
reference register 7.9 ps earlier than in the flat check, whose mean of
728.3 ps counts every register. That makes the command 7.9 ps kinder on the
top's input paths and as much harsher on its output paths. The partition's
view then takes back 4.8 ps, because it is written from the flow's extraction
with the router's default timer. A view written from the sign-off extraction
without that charge gives +36.09 ps. The knot path
``kn_tdata[3]`` to ``u_knot_ingress/beat_data[3]``, which is the fixed flat
check's worst at +24.92 ps, reads +32.80 ps in the command for the same
reason.

4  Fix
======

The flat check differed from sign-off in two inputs, and both made it
pessimistic on these paths. It now reads the sign-off command's extraction of
each level (``build/signoff/NAME/parasitics/CORNER.spef``), and make stops if
that file is missing or older than the level's final DEF, so each level's
sign-off run must come first, as in ``make signoff``. It also sources the
router's timer settings from the tool bindings (Narew-RIP tool bindings,
section 4), which turn off the charge for inputs that switch together.
Derates, libraries, clock latency, reconvergence removal and constraints were
found right and are unchanged. The partition's views and ``make
report-clock-top`` still use the flow's extraction and the router's default.

The fixed check was run as ``make check-flat-timing``, and as the same target
with the netlists, parasitics and constraints that ``check-flat-timing-eco-a``
and ``check-flat-timing-eco-b`` pass. The table below sets its figures
against the check as it was and the command, in ps.

==========  ================  ===============  ========  ===============  ==============  ========
Revision    Setup SS, as was  Setup SS, fixed  Command   Hold FF, as was  Hold FF, fixed  Command
==========  ================  ===============  ========  ===============  ==============  ========
Base        +18.14            +24.92           +31.51    +6.29            +5.82           +6.57
ECO a       +18.14            +24.93           +31.92    +6.29            +5.82           +6.31
ECO b       +1.15             +19.75           +19.80    +4.34            +3.61           +3.61
==========  ================  ===============  ========  ===============  ==============  ========

On the partition alone (``FLAT_LEVEL=rip_part``) the fixed check reads setup
+27.48 ps and hold +4.01 ps, against +27.55 ps and +3.95 ps in the
partition's sign-off. Every session passed, shift mode and SS hold included,
with 624 (ECO b 638) unannotated drivers at the top and none of them loaded. The fixed check failed on three
bad inputs:

::

   make check-flat-timing, top DEF newer than the top's extraction:
     .../build/signoff/rip_top/parasitics/FF.spef is missing or older than
     .../build/rip_top/rip_top_final.def, so the sign-off run of its level must come first
   ECO-b netlists with the base top's extraction:
     flat_timing: 3416 unannotated drivers, 2778 of them with loads
     flat_timing: func SS: FAIL, parasitics do not match the netlist
   timer settings file missing:
     Error: flat_timing.tcl, 32 couldn't read file "...": no such file or directory

5  Not checked
==============

The ECO targets were not run themselves, since their prerequisites would have
rebuilt the revisions, and no sign-off run was made. Hold paths were compared
by their worst figures only. Timing the flat netlists in OpenSTA left 24,207
drivers of the sign-off extraction unannotated, so the two timers were
compared on each level's own layout instead. The difference in the mean clock
arrival (section 3) is a difference of definition and is left as it is.
