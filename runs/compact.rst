==================
Compact derivative
==================

The compact derivative ``quarto_ace_compact`` is the 1.1 GHz grade of release 1.3 on an
outline of 166.05 x 110.70 um instead of 189.54 x 126.36 um, 23.3% less area. The RTL, the
testbench, the constraints and the flow stages are those of the grade. The floorplan, the pins,
the M9 pitch and the tree are its own, from the same scripts (specification, section Compact
outline). Runs 31 to 33 built it, and run 34 is the release run of all three configurations.
The reference is the 1.1 GHz grade of run 30, whose final DEF equals that of run 29.

Plan before the first layout
============================

.. table:: Plan of the compact outline against run 30

   ======================================  ==================  ======================
   figure                                  1.1 GHz, run 30     compact, planned
   ======================================  ==================  ======================
   core                                    23,950.3 um2        18,381.7 um2
   bank arrangement                        row, 15 um pitch    three back-to-back pairs
   rows                                    16,822.1 um2        12,374.1 um2
   placed cells over the rows              48.9%               66.4%
   cells and macros over the core          53.1%               69.2%
   routing supply, M2 to M6                2,845,903 tracks    2,184,000 tracks
   routing demand, usage                   694,775, 24.4%      608,600, 27.9%
   M9 strap pitch                          7.488 um            5.568 um
   IR drop VDD / VSS                       2.06% / 2.50%       2.08% / 2.53%
   pin shift, west and east                --                  -8.64 um
   ======================================  ==================  ======================

The plan and its review (C1 to C14 in the review table) are in the specification. The review
found three issues of high severity, all of them risks that only a layout could settle: the
term bus without its band, the bank pins of two lanes facing each gap, and the requirements'
46% starting utilization. The runs below settle the first two, and the compact configuration's
locked limits carry the 60% outline.

Run 31: the first layout
========================

The first layout had the floorplan of commit aa62eb7, from the working tree before that
commit, with the pins placed rather than fixed, as in the grades. Global placement spread the units as the data flow has them: the crossbar
along the south edge and under the capture stack, the basis generator to the north-west, the
lanes round their banks and mostly south of the bank row, and the solver in the north-east.
The rows came out 60% to 70% full in most 5.5 um tiles, and up to 90% in the strip under the
capture stack.

Global routing overflowed 3,482 tracks in its first routes and 5 after its rounds, and after
repair left 3 gcell edges over the adjusted capacity by one track each, all with free tracks,
at (42.2, 0) to (42.8, 1.7) um under the capture stack. Usage was 29.6% on M2 to M6, with M4
the busiest layer at 35.6% (M3 32.7%), and the tightest gcell at 96% of what detailed routing
can fill. The bank gaps did not become the hot spot. The wire length was 459,526 um, against
509,301 um in run 30. Setup at global route was +38.7 ps, +52.2 ps after repair, and hold at
FF +12.0 ps.

Detailed routing left five faults, all at the north edge, between the M5 pins ``reg_write``,
``reg_rdata[0]`` and ``reg_rdata[12]`` and the VSS via stacks beside them (an end-of-line
keep-out, two spacing faults and a short). The grid leaves out the supply vias beside fixed
pins only, and in the grades only the clock and scan pins are fixed, because the grid of 1.1
was built so. The compact grid is new, so every compact pin is now fixed.

Run 32: the first sign-off
==========================

With the pins fixed (commit aa62eb7) the router left no fault, and the flow's extraction gave
+46.9 ps of setup and +9.8 ps of hold at FF. The whole sign-off ended SIGNOFF FAIL with 28
checks passed and one failed: the release bar needs a recorded row, which the compact
configuration did not yet have. Setup was +28.0 ps, hold +9.1 ps, power 91.4 mW and the worst
IR drop 2.64%. The track check failed too. The own steps after it ran while the layout of run
33 was being built in the same folder, so only the sign-off run and the layout's track check
judged the layout of run 32.

The track check found 114 VDD shapes on a reserved M7 track, the M6 to M7 and M7 to M8 vias of
57 rail stacks at x = 118.46 um, beside lanes 2 and 3. The VDD strap there spans 117.168 to
118.768 um, and the east halo of the pair ends at 118.134 um, inside it. Where the rows end
inside a strap, the grid lands the rails' stacks in the middle of the part of the strap that
the rows cover, which is off the free M7 track. The macro edges clear the straps, but their
halo edges cannot all do so at the 5.568 um pitch. The floorplan now cuts such row ends back
past the strap and 0.1 um more, eight of them for 133.3 um2 of rows.

Two more changes came from the review. The first straps had started 0.24 um from the west
edge and ended 0.05 um from the east edge. They now start 3.12 um and end 2.738 um inside the
edges, as in the grades, so that copies placed side by side keep about 5.9 um between their
straps. The capture channel was planned at 14.2 um, because the 0.216 um grid would round
14.0 um down to 13.952 um, which would leave the channel without rows.

Run 33: the record run
======================

The layout of commit e22470c was signed off with the record flag. Global routing overflowed
3,694 tracks in its first routes and 21 after its rounds, all over the adjusted capacity only
(with free tracks), and after repair 13. The tightest gcell, at (37.6, 1.1) um under the
capture stack, was at 100%, and no part of the die above it. Usage was 30.6%, M4 36.4% and M3
33.8%. The router left no fault. Sign-off ended SIGNOFF PASS with 28 checks, and all 12 own
steps passed.

.. table:: Run 33 against the 1.1 GHz grade of run 30

   ==========================================  ===================  ===================
   figure                                      1.1 GHz (run 30)     compact (run 33)
   ==========================================  ===================  ===================
   verdict                                     SIGNOFF PASS         SIGNOFF PASS
   cells and macros over the core              53.1%                69.4%
   cells over the row area                     48.9% of 16,822 um2  67.5% of 12,241 um2
   setup WNS, func SS                          +32.1 ps             +64.5 ps
   setup WNS, shift SS                         +226.6 ps            +292.1 ps
   hold WNS, FF                                +9.3 ps              +10.0 ps
   trunk timing, func setup / hold             +31.3 / +7.1 ps      +63.4 / +9.3 ps
   trunk timing, shift setup / hold            +222.3 / +10.2 ps    +287.0 / +10.3 ps
   IR drop VDD / VSS (estimate)                2.06% / 2.50%        2.68% / 2.50%
   SLVT share, synthesis / final netlist       1.98% / 4.43%        1.98% / 6.08%
   worst clock-path slew, SS / FF              74.1 / 45.0 ps       70.2 / 56.0 ps
   core_clk insertion, registers, SS           197.0 to 267.0 ps    191.3 to 249.7 ps
   core_clk skew, registers / SRAM pins, SS    37.5 / 22.6 ps       22.3 / 18.7 ps
   port register skew, core_clk, SS            10.4 ps              10.6 ps
   power on the workload (estimate)            91.68 mW             91.72 mW
   hold buffers, on paths within 60 ps         7,970, 0             8,513, 0
   Liberty views against the block             3.0 ps               2.7 ps
   placed cells                                52,912               53,418
   signal wire length                          399,464 um           363,057 um
   ==========================================  ===================  ===================

The worst setup path now runs from a bank read register of lane 1 (``read_data[33]``) to
``bank_write_data[52]`` (+64.5 ps), followed by the basis generator's order-5 product
(+66.6 ps). The basis generator's products were the grade's worst paths at +32.1 ps. No
endpoint lies within 60 ps of failing setup at sign-off's parasitics
(``scripts/period_forecast.tcl`` with ``CRITICAL_PS=60``), so no hold buffer stands on such a
path. The worst hold is a scan link in the solver's operand file (+10.0 ps at FF).

The VDD drop rose from 2.06% to 2.68%, against 2.08% planned, at the supply pins of bank 1 at
(78.6, 55.8) um, and the VSS drop stayed at 2.50%, at bank 0. The plan scaled the drop with
the cells' current alone, while the worst point on VDD lies at the supply pins of an SRAM,
counted at 4 mW. The bound of 3% holds with 0.32 points to spare.

Power by part, mW: SRAMs at 4 mW 40.00; lane banks (Liberty) 30.72; flip-flops 8.67; other
cells 7.90; clock buffers 3.40; capture RAMs (Liberty) 0.65; clock gates 0.38; total 91.72,
against 91.68 in run 30. The shorter wires save little because the banks and the SRAMs
dominate.

The compact LEF against the LEF of release 1.3 (commit e7879d6), with ``make lef-compare
LEF_COMPARE_MODE=positions``: the same 227 pins, 76 west and 41 east on M4, 28 south and 80
north on M5, in the same order along each edge and with the same shapes, moved by at most
25.0 um (``coef_i[0]``); 29 M9 straps of 1.6 um for each supply net against 25.

What failed on the way and is not closed: nothing of the compact configuration. The review's
rows give what each finding led to.

Run 34: the release run
=======================

``make signoff`` on a clean checkout of commit 010ccd7 with an empty build folder and an empty
HOME built the two grades side by side and then the compact derivative, in 96 minutes. Each
ended SIGNOFF PASS with the release bars (28 checks, the records included) and passed all 12
own steps. The 1250 LEF's pins equal those of the 1100 LEF, and the compact LEF passed the
moved-pins comparison against it. The final DEFs of the grades are equal to those of run 30
and the compact DEF to that of run 33, byte for byte, so the figures of runs 30 and 33 stand
for the release. The 1100 LEF is equal to that of release 1.3.

The clock report of 1.4 in this run gave the 1250 grade 49.9% of the rows, 209.4 to 269.6 ps
of register insertion delay at SS (skew 22.4 ps) and 265.3 to 324.3 ps at the 16 SRAM clock
pins (skew 16.1 ps).
