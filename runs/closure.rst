==============================
Sign-off from a clean checkout
==============================

The locked limits were corrected after run 11. The goal on the set interval now writes the
accumulation time as a quadratic in the lane count in place of ceil(), and the outline
fixed at RTL freeze (189.54 x 126.36 um) became the goal die_area_um2. Both are judged by the
whole run only.

Run 12
======

``make signoff`` on a fresh clone of commit 572c2dc with an empty build folder. The flow
rebuilt the layout of run 11 exactly (the final DEF has the same checksum), and the own
steps passed. The sign-off command ended with one failure:

::

   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): set_overhead_cycles
   SIGNOFF FAIL quarto_ace (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every goal passed, among them set_overhead_cycles at 2,795 cycles against 9,000 and
die_area_um2 at 23,950.27 um2. The record check failed only because the new figure was
missing from runs/signoff.csv, which was last written before the goal could be evaluated.
The fix is to record the run, which the release run below does.

.. table::

   =====================  =================  =================
   figure                 run 11 (367ba35)   run 12 (572c2dc)
   =====================  =================  =================
   verdict                OPEN               FAIL (record)
   goals                  4 of 5, 1 error    5 of 5
   setup WNS              +27.4 ps           +27.4 ps
   hold WNS               +7.2 ps            +7.2 ps
   placed cells           53,160             53,160
   IR drop, VSS           2.73%              2.73%
   =====================  =================  =================
