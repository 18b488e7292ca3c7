==============================================
Run s1: first whole sign-off of the partition
==============================================

The routed partition (run p3) went through one whole sign-off run of eight
minutes. The verdict was SIGNOFF FAIL with 18 checks passed. Timing, routing,
DRC, LVS, equivalence with the synthesized netlist and with the RTL, crossings,
clocks and placement passed. The report's figures are given below.

==========================  =======================================
Figure                      Value
==========================  =======================================
Setup slack (func, SS)      +18.1 ps
Hold slack (func, FF)       +5.8 ps
Setup slack (shift, SS)     +4,356 ps
Register clock skew         41 ps
Port-register skew          20.7 ps (limit 46.9 ps)
Clock slew                  26.1 ps (limit 60 ps)
Router violations           0
DRC violations              0 (19,458 stock markers)
Placed cells                32,553
==========================  =======================================

The failing items and what followed are listed below.

* ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``,
  ``ir``: the testbench and the top's design file need the spline unit's RTL,
  which did not exist yet. They did not run, so no power or IR figure exists
  from this run.
* ``structure``: unread input ``pt_tdata[62]``. Bit 62 carries nothing in a
  header or a point beat, so the bit is listed as allowed with that reason.
* ``electrical``: ``scan_out[1]`` was driven straight from a flop, with no
  buffer at the port. Scan stitching now puts a buffer on every scan output.
* ``record``: the run record held no row for the partition yet.

A run of the 16 layout and timing checks after both fixes passed all 16, with
setup +25.9 ps and hold +4.3 ps. Power, IR drop, the bench checks and the
record remain open until the spline unit exists.
