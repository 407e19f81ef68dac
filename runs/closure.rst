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

Views and run 13
================

Two own steps were added to ``make signoff`` after run 12: the reserved-track check of the
abstract LEF and the interface timing of the Liberty views against the routed block. On the
layout of runs 11 and 12 the view timing failed:

::

   ss west capture inputs setup: 140 of 140 arcs off by more than 5.0 ps, worst cap_basis_i[7] fall: view -38.0 ps, block -27.3 ps (-10.8)
   ss coef_ready setup: 1 of 2 arcs off by more than 5.0 ps, worst coef_ready fall: view 177.9 ps, block 139.0 ps (+38.9)
   ss scan and test setup: 22 of 24 arcs off by more than 5.0 ps, worst scan_in[3] fall: view -55.7 ps, block -46.2 ps (-9.5)
   VIEW TIMING FAIL: 5 findings

The timing models had been written with the router's own forecast of sign-off still set in
the database. It scales late data delays by 0.94, which made every input setup arc
optimistic, and delays a gate whose other inputs switch near it, which landed on the enable of
the solver's clock gate behind ``coef_ready``. The views are now written with the forecast
off (commits 545c810 and c514e9f). Every input setup arc then agreed within 0.9 ps, and one
arc failed that the forecast had hidden: the setup of ``core_rst_n`` was 8.4 ps pessimistic at
SS. Its first buffer stood 113 um from the pin, and a Liberty pin can carry that 16.8 fF net
only as a lumped load. The detailed placement stage now buffers at the pin every input whose
load lies more than 50 um away (commit aeb9560), which added the one buffer.

Run 13 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 2b001bd with an
empty build folder, 39 minutes from synthesis to the last own step. It ended SIGNOFF PASS
with the record written, and all nine own steps passed:

::

   SIGNOFF PASS quarto_ace: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   func trunk: setup ss 20.4 ps, setup ff 261.0 ps, hold ss 20.2 ps, hold ff 4.4 ps
   shift trunk: setup ss 173.9 ps, hold ff 10.4 ps
   noise: worst victim net1495, 1.56 fF to the trunk of 6.61 fF, 23.7%
   VIEW TIMING PASS
   9 passed, 0 failed

.. table::

   ================================  ================  ================
   figure                            run 12 (572c2dc)  run 13 (2b001bd)
   ================================  ================  ================
   setup WNS                         +27.4 ps          +22.4 ps
   hold WNS                          +7.2 ps           +5.8 ps
   trunk timing, setup SS / hold FF  +28.4 / +5.2 ps   +20.4 / +4.4 ps
   view timing, worst difference     38.9 ps           1.9 ps
   placed cells                      53,160            52,587
   wire length                       399,579 um        392,544 um
   IR drop, VDD / VSS                2.27 / 2.73%      2.27 / 2.73%
   ================================  ================  ================

The extra buffer changed placement, the clock tree and routing, and the block lost 5 ps of
setup and 1.4 ps of hold. The worst setup path is still in the basis generator's order-7
product (runs/signoff-excerpt.rst). Hold at FF with the trunk present is +4.4 ps, the
thinnest margin of the block, on a capture RAM write-data input, which rests on the RAM's
typical-only view and is an estimate.

Run 14, the release run
=======================

``make signoff`` and then ``signoff run signoff/quarto_ace.toml --release`` on a clean clone
of commit 7244bf6 with an empty build folder, without ``--record``. The commit adds the new
testbench run and documents to run 13's. The layout was rebuilt exactly: the final DEF and
both Liberty views have the checksums of run 13, and the view timing tables are the same to
the digit.

::

   PASS  mutants      2 of 2 items passed, 1062 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS quarto_ace: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   9 passed, 0 failed

The release flag ran the same checks and ended ``SIGNOFF PASS quarto_ace: 29 passed``. The
bench has 13 items (nine runs), the gate-level simulation 18, and the mutant draw caught 27
of 30 and 18 of 20. The make run took 40 minutes with the release flag's run beside its own
steps.
