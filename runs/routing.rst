======================================
Clock tree, routing and first sign-off
======================================

These runs took the six-lane block from detailed placement to a routed GDS and the whole
sign-off. They were made on copies of the working tree whose scripts were committed as
88f6602; the five-lane runs came before the lane count was set.

Bank pins (five lanes)
======================

The first detailed route stopped at 940 violations, all on M4 at the pin edges of banks 0, 2
and 4 (spacing, shorts and end-of-line keep-outs against the banks' own VDD and VSS pins):

::

   Lef58EolKeepOut  net:lanes\[0\].u_mac_lane._0371_ net:VDD  (83.8560, 43.6800) on M4
   location histogram: (110,50) 101, (140,50) 101, (80,50) 99, ... nothing at x 95 or 125

The banks stand at a 15.000 um pitch, which is 312.5 M5 tracks, so every second bank has an M5
track through its 24 nm pin squares. The router lands a via there, and the via's M4 cover
reaches the supply pin 48 nm inside the macro edge. The global route stage now blocks, for
every macro, each M5 track that runs through a signal pin. The next route ended with 0
violations.

First whole sign-off (run 7)
============================

The first whole run failed five checks. Three were the layout's:

::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: coef_ready, reg_rst_n
   fail setup/shift/SS: -2.51 ns, core_rst_n to u_reg_bridge.u_core_reset_sync.stage[0]$_DFF_P_/D
   fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (16.67, 59.05) ...

The M4 markers lay between the capture RAMs' pins and their own M4 supply pins, which the GDS
merge had copied from the LEF into the empty macro cells. The merge now leaves a macro without
a layout as an empty cell. Detailed placement now buffers every input that meets logic. The
shift-mode miss came from the constraints, which gave the reset pins the 3 ns shift budget
and then held them to the 909 ps crossing bound (fixed in e8de398). The other failures were
the crossing entry for shift mode, mutants (fixed in 68c5211), the locked goal on the set
interval, whose formula then used ceil() and so could not be evaluated (the limit has since
been corrected, see run 12), and the missing record.

Repair margins (runs 8 and 9)
=============================

The flow's own final report read setup 28 ps better than sign-off, so the clock tree and
global route stages now repair to 30 ps of setup and 12 ps of hold margin, and the routed
ECO round raises its margins by what the global-route estimate reads above the extraction.

.. table::

   ===============================  ========  ========  ========
   figure                           run 7     run 8     run 9
   ===============================  ========  ========  ========
   setup, worst mode and corner     -2.51 ns  +16.2 ps  +37.4 ps
   hold, worst                      -9.6 ps   +5.7 ps   +9.1 ps
   DRC markers judged               10        0         0
   placed cells                     51,583    52,143    53,249
   cell area (um2)                  8,036     8,084     8,178
   utilization                      52.7%     52.9%     53.3%
   static IR drop, worst rail       2.73%     2.73%     2.73%
   clock latency SS / skew (ps)     235 / 28  207 / 33  209 / 35
   ===============================  ========  ========  ========

In run 9 every check of the whole sign-off passed except the record of figures, and the goal
on the set interval stayed open on its pending row. The project's own checks passed on the
routed layout: 0 signal and 0 supply shapes on the reserved M7 tracks, the four-state reset
check, the scan shift through all 12 chains, 0.98% SLVT, and the clock report (core_clk
insertion 212 to 254 ps at SS, 42 ps between any two registers, register and macro clock pins
under 65 ps of slew at SS).

Two ways of shortening the clock root wire, whose far end reaches 95 ps of slew at SS, were
rejected: a buffer distance limit added 30 to 60 ps of latency, and buffering the built tree
raised the skew to 109 ps. No limit applies to that point, which is not a clock pin.
