=======================================================
Run m1: make signoff from a clean checkout, both levels
=======================================================

``make signoff`` was run in a fresh clone at commit a861262 with
``THREADS=8``. The clone had earlier built both levels to GDS and views there
from an empty build folder at the previous constraint file, so this run
synthesized and laid out the top again (its DEF came out identical to layout
t3 of the main build) and then ran both sign-off runs and every own check. It
took 84 minutes.

::

   signoff-part                 PASS   958 s
   signoff-top                  FAIL  2942 s
   check-scan-part              PASS    38 s
   check-scan-top               PASS   959 s
   check-reset-x                PASS     5 s
   check-slvt-part              PASS     2 s
   check-slvt-top               PASS     4 s
   check-util-part              PASS     3 s
   check-flat-timing            PASS   105 s
   check-ir-top                 PASS    17 s
   9 passed, 1 failed

The partition ended in SIGNOFF PASS. The top ended in

::

   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   SIGNOFF FAIL rip_top (not signed off): 23 passed; failed: record; open: equiv, rtl, power, ir, exceptions

The record lacked the figure of the constrained check, which the partial
recording run had not included; a further partial run with ``--record`` on
that check wrote it. Every other item of the top passed or is open on its
``tool:`` row. The lock check was not applicable in the clone, which has no
locked copy beside it. The DRC check ended 2,648 s into the top's run.
