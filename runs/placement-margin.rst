=============================
Placement margin at six lanes
=============================

The first placement at six lanes (run 3) missed by 40.7 ps. Every failing path ran from a
lane's bank read register through the 33-bit saturating add into the write-back register:

::

   lanes[4].u_mac_lane.u_bank.read_data[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   100.26
   lanes[4].u_mac_lane._2907_/CON (FAx1_ASAP7_75t_SL)                          445.03
   ...  six more FAx1 carry stages ...
   lanes[4].u_mac_lane._4531_/Y (AO332x1_ASAP7_75t_L)                          845.94
   slack (VIOLATED)                                                            -40.72

Synthesis had mapped the add as a ripple of full adders, because with a 5% margin it spends
all estimated slack on area. Raising its late derate margin to 12% (run 4) kept a faster adder on
most lanes but the worst path still missed by 33.8 ps, now through RVT full adders
(FAx1_ASAP7_75t_R): placement's repair had swapped about 65% of all cells to RVT, because the
layout stages read the RVT Liberty first.

The layout stages now read only the LVT and SLVT views (the RVT LEF stays for the tap cells).
Run 5, with both changes, met the period at detailed placement:

.. table::

   ===  ================  ==========  ========  ========  =====  ======
   run  synthesis margin  layout Vt   WNS (ps)  TNS (ps)  SLVT   cells
   ===  ================  ==========  ========  ========  =====  ======
   3    5%                RVT first   -40.7     -48.4     --     47,680
   4    12%               RVT first   -33.8     -236.5    --     48,425
   5    12%               LVT, SLVT   +19.3     0         5.0%   48,179
   ===  ================  ==========  ========  ========  =====  ======

Clocks were ideal in all three runs; the clock tree, repair and routing come next. The SLVT
share is from the project's own count on the placed netlist.
