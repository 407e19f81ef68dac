=================
Memory derivative
=================

The memory derivative ``quarto_ace_ram128`` is the 1.1 GHz grade with the capture memory in
two 256x128 SRAMs instead of four 256x64, eight SRAMs in all, on the grade's outline and pins
(specification, section Memory derivative). The RTL selects the organization by the parameter
``CAPTURE_WORD``, and every other unit, the constraints and the flow stages are the grade's.
Runs 35 to 37 built it, and run 38 is the release run of all four configurations. The
reference is the 1.1 GHz grade of run 30, whose final DEF equals that of run 34.

The 1100, 1250 and compact configurations were rebuilt after every change to a shared file
(the RTL, the constraints, the floorplan and grid scripts): each time their synthesized
netlists and final DEFs were equal, byte for byte, to those of run 34.

Plan before the first layout
============================

.. table:: Plan of the memory derivative against run 30

   ======================================  ==================  ======================
   figure                                  1.1 GHz, run 30     memory derivative
   ======================================  ==================  ======================
   capture RAMs                            4 x 256x64          2 x 256x128
   SRAMs                                   10                  8
   capture stack, y                        19.44 to 107.472    21.6 to 105.6 um
   capture channel                         20.216 um           20.216 um
   signal pins facing the channel          556                 534
   channel supply, 84 um tall              188,420 um          188,420 um
   channel demand                          38,223 um (20.3%)   at or below, M5 at 58%
                                                               at most
   power on the workload                   91.68 mW            83.43 mW
   IR drop VDD / VSS                       2.06% / 2.50%       at most 2.06% / 2.50%
   ======================================  ==================  ======================

The demand is the routed wire of run 30 inside the derivative's 20.216 x 84 um channel. The
plan and its review (M1 to M10 in the review table) are in the specification. The review found
no case in which a held pair reaches a replayed word, and four medium findings: the power
counting rule, the departure from the requirements' capture memory, the missing test of the
held pair, and the checks built for four capture RAMs.

Run 35: the first layout
========================

The layout of the working tree of commit 0714a4a placed the units as in the grade. Global
routing overflowed 5,854 tracks in its first routes and none after its rounds, and after
repair no gcell edge was over the router's capacity, adjusted capacity included (the router
wrote no congestion report). Usage was 23.9% on M2 to M6, and the tightest area, at (142.5,
75.2) um on the pin edge of the middle banks, was at 111% of what detailed routing can fill,
as in run 30 (109%). Setup at global route was +48.4 ps, +85.6 ps after repair, and hold at FF
+12.0 ps. Detailed routing was started on that and left no fault.

The routed wire inside the capture channel fell from 38,223 um in run 30 to 33,646 um, M5
from 12,543 to 10,820 um and M3 from 11,823 to 9,646 um, because the write data and address
bits now cross the channel straight between the two facing RAMs.

The whole sign-off ended SIGNOFF FAIL on two checks, with setup +56.9 ps, hold +9.1 ps at FF,
83.44 mW and a drop of 2.06% on VDD and 2.50% on VSS:

::

   fail derate/func: u_capture.ram_wide[0].u_ram.u_macro, u_capture.ram_wide[1].u_ram.u_macro:
        derated 5%, with a typical view only (at least 10% each way)
   error run: runs/signoff.csv has no row for quarto_ace_ram128

The constraints gave the 10% derate of a typical-only view to ``fakeram_256x64`` by name.
They now name the capture RAM of either size (commit fb68c0b). Each configuration loads only
its own RAM, and the other three configurations' netlists and DEFs did not change.

Run 36: the derate and the record
=================================

The layout of commit fb68c0b signed off with the record flag: SIGNOFF PASS, setup +95.6 ps,
hold +9.1 ps at FF, 83.53 mW. Its abstract LEF failed the pin comparison in the equal mode
against the 1.4 LEF of the 1.1 GHz grade:

::

   pin VDD: shapes changed, 0 of 635 gone (first []), 16 new (first [('M2', (0.0, 109.341, ...
   pin VSS: shapes changed, 0 of 640 gone (first []), 15 new (first [('M8', (0.0, 17.365, ...
   LEF PINS FAIL: 2 differences

The 256x128 stack is 4.032 um shorter than the grade's, so the strips above and below it held
rows. Their M1 and M2 rails, and one VSS M8 strap that no longer met a macro halo, reached the
west edge and became supply pin shapes of the abstract. The derivative must drop in with the
grade's pins, so the capture keep-out now spans the grade's stack height (commit acb179d):
the rows in the strips are cut before the taps are placed, the capture RAMs' halo then grows
to 4.16 um below and 3.872 um above them, and the grid takes that halo for the capture RAMs.
The 160 um2 of rows that the plan counted on is given up.

Run 37: the record run
======================

The layout of commit acb179d was signed off with the record flag, and the own steps ran with
the scripts of commit 268edff. Global routing overflowed 6,409 tracks in its first routes and
none after its rounds, and after repair no gcell edge was over the router's capacity,
adjusted capacity included. The tightest area was again the bank row's pin edge at 111%.
Setup at global route was +52.7 ps and +45.3 ps after repair, and hold at FF +12.0 ps. The
router left no fault. Sign-off ended SIGNOFF PASS with 28 checks, all 12 own steps passed,
and the LEF's pins equal those of the 1.4 LEF of the 1.1 GHz grade.

.. table:: Run 37 against the 1.1 GHz grade of run 30

   ==========================================  ===================  ===================
   figure                                      1.1 GHz (run 30)     ram128 (run 37)
   ==========================================  ===================  ===================
   verdict                                     SIGNOFF PASS         SIGNOFF PASS
   SRAMs                                       10                   8
   cells and macros over the core              53.1%                53.0%
   cells over the row area                     48.9% of 16,822 um2  48.7% of 16,822 um2
   setup WNS, func SS                          +32.1 ps             +41.9 ps
   setup WNS, shift SS                         +226.6 ps            +173.2 ps
   hold WNS, FF                                +9.3 ps              +8.8 ps
   trunk timing, func setup / hold             +31.3 / +7.1 ps      +39.2 / +7.4 ps
   trunk timing, shift setup / hold            +222.3 / +10.2 ps    +162.5 / +12.5 ps
   IR drop VDD / VSS (estimate)                2.06% / 2.50%        2.06% / 2.50%
   SLVT share, synthesis / final netlist       1.98% / 4.43%        1.84% / 3.07%
   worst clock-path slew, SS / FF              74.1 / 45.0 ps       73.6 / 45.7 ps
   core_clk insertion, registers, SS           197.0 to 267.0 ps    214.9 to 280.7 ps
   core_clk skew, registers / SRAM pins, SS    37.5 / 22.6 ps       26.7 / 14.3 ps
   port register skew, core_clk, SS            10.4 ps              8.6 ps
   power on the workload (estimate)            91.68 mW             83.31 mW
   hold buffers, on paths within 60 ps         7,970, 0             7,687, 0
   Liberty views against the block             3.0 ps               2.1 ps
   placed cells                                52,912               52,725
   signal wire length                          399,464 um           392,563 um
   ==========================================  ===================  ===================

The worst setup paths are the basis generator's order-3 product (``power2[2]`` to
``order3_low_i[13]``, +41.9 ps) and a lane's bank write data (+42.1 ps), the grade's worst
paths. The capture unit's worst endpoint is a capture RAM address pin at +160.6 ps, so the
held pair and the half select cost no timing. 33 endpoints lie within 60 ps of failing setup
at sign-off's parasitics (``scripts/period_forecast.tcl`` with ``CRITICAL_PS=60``), and no hold
buffer stands on their worst paths. The worst hold is a lane's bank read register into its
product register (+8.8 ps at FF), 0.5 ps under the grade's worst, and +7.4 ps with a switching
wire on every reserved M7 track, 0.3 ps over the grade's. Shift setup falls from +226.6 to
+173.2 ps, on a ``core_rst_n`` path into the crossbar.

The drop is the grade's on both rails, at the supply pins of lanes 1 and 0, as planned: the
capture stack draws half the current of the grade's, and the worst points lie 28 to 52 um east
of it.

Power by part, mW (``make power-split``): SRAMs at 4 mW 32.00; lane banks (Liberty) 30.95;
flip-flops 8.70; other cells 7.53; clock buffers 3.46; capture RAMs (Liberty) 0.36; clock
gates 0.32; total 83.31,
against 83.43 planned and the limit of 87. The 8 mW of the two SRAMs that are gone is the
whole change; the held pair and the narrower output registers are within the noise of the
layout.

Mutants
=======

The sign-off draw on the derivative's RTL caught 28 of 30 and 17 of 21 (control), over the bars
of 26 and 14. Three more draws (``--seed`` 2, 3 and 5) reached the new capture logic: the hold
register's gate enable inverted and a hold register bit stuck (caught), the word write enable
of each RAM (caught), the macro write enable and the test-mode mask of the wide wrapper
(caught), and the wide wrapper's output register and read strobe (caught). None drew the half
select register alone; the bad inputs ``capture_cases_halves_swapped`` and
``check_lockstep_half_swapped`` show a half select fault caught by the capture-path bench and
the lockstep. One survivor of the default draw holds a 256x128 RAM's enable at 1, which only
keeps its clock running; the SRAM clock edge count catches it
(``check_macro_clock_capture_open``). A fourth draw (``--seed 4``) caught 23 of 30, under the
bar, with seven survivors in the solver, the arbiter and a lane, RTL that the derivative shares
with the grades; it is listed as a weakness.

Run 38: the release run
=======================

``make signoff`` on a clean checkout of commit 42a5128 with an empty build folder and an empty
HOME, the two grades side by side and then the compact and memory derivatives (92 minutes).
Every configuration ended SIGNOFF PASS with the release bars (28 checks, the record included)
and 12 of 12 own steps, the derivative's LEF pins equal the 1100 LEF's, and the capture-path
bench passed. The derivative's final DEF equals that of run 37 byte for byte, and those of the
other three configurations equal those of run 34. The figures are in the release notes of 1.5.
