=====================================================
Input guards of the clock report and the top IR check
=====================================================

The top's clock report (``make report-clock-top``) and the top's own IR
check (``make check-ir-top``) read inputs that make does not tie to the
layout: parasitics, the workload SAIF and its scope, and the partition's
sign-off report. On the m4 build both passed on inputs of another layout
or of no workload. The guards below were added and run on the same build,
base and both ECO revisions, with no layout rebuilt.

1  Cause
========

The clock report read the ECO-a partition's SPEF with the base partition's
netlist, and the base top's SPEF with the ECO-b top netlist, and passed both
times. The second run printed the base top's figures (latency 785.8 ps at
SS) for the ECO-b top, whose own is 794.2 ps. The router printed 1,001 of
its warnings for the 1,304 missing nets of the first case and then no more,
and the report counted none of them.

The IR check took the SAIF's activity without counting it. With the scope
``rip_tb`` or an empty SAIF, the router annotated no pin::

   Annotated 0 pin activities.
   FIGURE top_ir_drop_VSS_pct 1.600
   top_ir: VSS: FAIL, 1.600% is above 1.5%

On this build the default activity raises the drop above the top's share of
the limit, so the check failed, but it blamed the grid. A design with
quieter defaults would have passed.

When the partition's sign-off report was missing, the recipe skipped the
router, then printed the figures and ``top_ir: PASS`` of the previous run's
log, and exited with an error.

2  Fix
======

The clock report now reads every SPEF a second time, looks up each
``*D_NET`` in the linked netlists, and counts drivers left partly or wholly
unannotated as the flat timing check does. It fails when any SPEF net is
missing from the netlists, any loaded driver is unannotated, or any driver is
partly annotated. The bound is zero, because every SPEF is written from the
database of its netlist.

The IR check counts the signal nets that the SAIF annotated (``FIGURE
top_ir_saif_nets``) and fails below 3 % of the top's signal nets. The base
reaches 6.8 % and ECO b 6.5 %. The scope is now the make variable
``TOP_IR_SCOPE``.

The IR recipe removes the last log before it starts, names the missing
report and stops before the router.

3  Results
==========

The figures of the right inputs are unchanged. The table below gives them
before and after the change, with the new counts.

===========================  ==============================  ==============================
Target                       Before                          After
===========================  ==============================  ==============================
``report-clock-top``         SS 785.8 ps, skew 57.2 ps,      the same 30 figures, 0 of
                             OCV 44.5 ps                     183,993 SPEF nets unmatched,
                                                             0 of 624 bare drivers loaded
``report-clock-top-eco-a``   SS 785.8 ps, skew 57.2 ps,      the same 30 figures, 0 of
                             OCV 44.5 ps                     184,385 unmatched, 0 of 624
``report-clock-top-eco-b``   SS 794.2 ps, skew 56.2 ps,      the same 30 figures, 0 of
                             OCV 44.9 ps                     185,414 unmatched, 0 of 642
``check-ir-top``             VDD 1.306 %, VSS 1.369 %        the same, 2,772 of 40,988 nets
``check-ir-top-eco-a``       VDD 1.306 %, VSS 1.369 %        the same, 2,772 of 40,988 nets
``check-ir-top-eco-b``       VDD 1.306 %, VSS 1.369 %        the same, 2,772 of 42,411 nets
===========================  ==============================  ==============================

Every bad input failed after the change, as listed in the table below.

==========================================  ======================  =========================================
Input                                       Before                  After
==========================================  ======================  =========================================
ECO-a partition SPEF, base netlists         PASS, base figures      FAIL, 1,304 SPEF nets unmatched,
                                                                    1,064 loaded drivers bare, 152 partial
Base top SPEF, ECO-b top netlist            PASS, base figures      FAIL, 11 SPEF nets unmatched,
                                                                    1,432 loaded drivers bare
``TOP_IR_SCOPE=rip_tb``                     FAIL on the drop        FAIL, 0 nets annotated, 1,230 needed
``TOP_IR_SCOPE=rip_tb/dut/u_part0``         not run                 FAIL, 55 nets annotated
SAIF with the two scopes and no nets        FAIL on the drop        FAIL, 0 nets annotated
Partition report missing                    stale figures, error    report named, no figures, error
==========================================  ======================  =========================================

A scope that the SAIF does not hold (``rip_tb/dut/u_nothing``) stops in
``read_saif`` with an error, as before. The clock report takes about 3 s
longer (37 s for both corners).

4  Not checked
==============

No sign-off run was made. Both guards compare names only: a SPEF of the
same netlist routed again, or a SAIF of an older workload run of the same
top, still passes. The flat timing check counts unannotated drivers but not
SPEF nets that match no net, and was left as it is.
