============================
Quarto-ACE 1.2 release notes
============================

Release 1.2 of the macro ``quarto_ace`` recovers power in the block that
release 1.1 signed off. It is a new implementation from synthesis on the same
outline, with the same pins in the same order, and with the function of 1.1
at every port and register.


What changed and why
====================

On the sign-off workload the block took 109.6 mW in releases 1.0 and 1.1. The
instance power report put 48.9 mW of it in the Liberty power of the ten SRAMs,
nearly all of it clock-pin energy, because both macro views charge each clock
edge whether or not the macro is enabled and every SRAM clock pin toggled in
every cycle. In the workload each capture RAM is enabled in 1.1% of the cycles
and each bank port in 83 to 86%. The block gated its register clocks by
function everywhere else, so the ungated SRAM clocks were an omission of the
clock plan.

Release 1.2 makes three changes:

* Each SRAM clock pin is driven by a clock gate of its own in the SRAM
  wrapper: a capture RAM's clock on its enable, a bank's read and write clocks
  on their own enables. The gates take the access enables themselves, with
  ``test_mode`` masked in, so a macro gets an edge in exactly the cycles that
  access it, none in reset and none in test mode. The specification (Clock
  gates) and the integration notes (Clock structure) give them.
* The output registers of the capture RAMs, which took a new word in 1.1% of
  the cycles, are clocked only in the cycle after a read.
* The layout places each SRAM gate beside its pin and feeds it from the
  ungated tree at register depth, in place of the buffer that each SRAM had.
  The floorplan places every signal pin where the 1.1 LEF has it.

The RTL of release 1.1, which was a patch on 1.0, is now the RTL in ``rtl/``,
and the 1.1 testbench is the testbench in ``tb/``. The review table (U1 to
U12) lists the findings of the review of the change. The run record of the
power runs gives every step with its figures, and the attempt that was
reverted: gating the banks' output and write registers saved 0.06 mW in the
registers but cost 0.11 mW in gates and 1,100 hold buffers.


Contents and views
==================

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1
   :widths: 24 76

   * - view
     - change
   * - GDS
     - a new layout on the same outline
   * - abstract LEF
     - none: the file is equal to that of 1.1 byte for byte, pins, supply
       straps and obstructions included
   * - Liberty, SS and FF
     - written from the new layout; the integration notes (Release 1.2) list
       the arcs that moved by more than 5 ps, by port bus
   * - netlist
     - the new netlist, 16 SRAM clock gates among its cells
   * - SPEF
     - extracted from the new layout
   * - SDC, functional and shift
     - equal to those of 1.1 but for the register that the port budgets
       count from


Rebuilding 1.0, 1.1 and 1.2
===========================

::

   make signoff

on a clean checkout of the release commit rebuilds the 1.2 layout from
``rtl/``, writes its views and runs the sign-off with the release bars and
every own step: reserved tracks in the layout and in the LEF, trunk timing in
both modes, view timing, four-state reset, scan shift, the SRAM clock edge
count, SLVT share, clock report and equivalence of the final netlist against
the RTL. It ends with a count of passed and failed steps.

Releases 1.0 and 1.1 are rebuilt by ``make signoff`` on a clean checkout of
commit 382ad91, which builds the 1.0 layout from its RTL and the 1.1 layout by
the functional ECO on it, and signs off both.


Figures of the release run
==========================

The release run is run 26: ``make signoff`` on a clean checkout of commit
fcd69be with an empty build folder and an empty HOME. It ended SIGNOFF PASS
with the release bars and 28 checks, the record of run 25 included, and all
11 own steps passed. Its final DEF is equal to that of run 25 byte for byte.
The 1.1 figures are those of its release run, run 19.

.. list-table:: Release 1.2 figures, run 26, against 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1 (run 19)
     - 1.2 (run 26)
   * - power on the workload
     - 109.6 mW
     - 91.6 mW
   * - setup WNS, func at SS
     - +22.4 ps
     - +49.3 ps
   * - hold WNS at FF
     - +5.8 ps
     - +8.3 ps
   * - setup WNS, shift at SS
     - +181.2 ps
     - +173.0 ps
   * - trunk timing, func setup / hold
     - +20.4 / +4.4 ps
     - +48.0 / +8.0 ps
   * - trunk timing, shift setup / hold
     - +173.9 / +10.4 ps
     - +156.5 / +11.8 ps
   * - Liberty views against the block
     - 1.9 ps worst
     - 2.6 ps worst
   * - IR drop, VDD / VSS
     - 2.27% / 2.73%
     - 2.06% / 2.50%
   * - SLVT share of the final netlist
     - 0.79%
     - 1.07%
   * - worst clock tree slew, SS / FF
     - 84.1 / 62.1 ps
     - 108.3 / 51.1 ps
   * - port register skew
     - 9.4 ps
     - 22.4 ps
   * - placed cells, utilization
     - 52,629, 53.0%
     - 52,949, 53.3%
   * - scan chains, longest
     - 12, 827 flip-flops
     - 12, 826 flip-flops
   * - set interval at six lanes
     - 42,731 cycles
     - 42,731 cycles
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - coverage, lines / branches
     - 98.8% / 98.5%
     - 98.8% / 98.5%
   * - unjudged DRC markers of the stock rules
     - 25,233
     - 24,662

.. list-table:: Power by part on the workload (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - 1.1 (run 19)
     - 1.2 (run 26)
   * - SRAMs at 4 mW each
     - 40.00
     - 40.00
   * - lane banks, Liberty
     - 36.52
     - 30.89
   * - capture RAMs, Liberty
     - 12.34
     - 0.65
   * - flip-flops
     - 8.97
     - 8.75
   * - other cells
     - 7.69
     - 7.74
   * - clock buffers
     - 3.88
     - 3.28
   * - clock gates
     - 0.15
     - 0.33
   * - total
     - 109.56
     - 91.63

Setup and hold both improved. The worst setup path of 1.2 runs in the FMA's
product adder (``u_solver.fma.product_low_1[1]`` to ``magnitude_2[72]``).
The worst hold is still at a capture RAM input
(``u_capture.ram[1].u_ram.u_macro``, write data), where the macro's 50 ps
hold time meets data from the capture port registers. The RAM's gate adds
38 ps at FF between the tree and the macro pin, and the hold repair left the
path at +8.3 ps. In the shift mode the worst setup path still starts at
``core_rst_n`` (to ``u_crossbar.sample[6]``), whose input delay counts from
the reference register that the constraints pick in each layout, and keeps
173.0 ps.


Known weaknesses and unchecked items
====================================

* Every weakness and unchecked item of release 1.1 stands for 1.2, except the
  thin hold of 1.1, which is now +8.3 ps at FF.
* The worst clock tree slew is 108.3 ps at SS, at the output of the
  ``ICGx3`` of capture RAM 2 that drives its 25 fF pin, against 84.1 ps in 1.1.
  The constraints set no clock slew limit and sign-off's clock check passes.
  A larger gate there was not tried.
* The clock report measures the insertion delay of only one of the two clock
  pins of each bank, because it takes as sinks the pins that the timer lists
  as register clocks. It reads the slew at all 16 SRAM clock pins.
* The SRAMs see no clock edge in test mode, so scan cannot see a stuck SRAM
  clock gate. The bench sees a gate stuck closed, and the SRAM clock edge
  count a gate held open; no memory test covers them.
* ``test_mode`` and ``scan_en`` reach the SRAM enables and gates untimed. The
  chip must change them only while ``core_rst_n`` is held low or ``core_clk``
  is stopped (interface specification, Ports). No bench run changes them.
* The clock-to-output arcs of the east outputs grew by up to 49 ps at SS,
  because each coefficient output register drives its pin through one
  inverter; the east outputs keep over 300 ps of their budget. The
  integration notes (Release 1.2) list every arc that moved by more than
  5 ps, by port bus.
* The view writer reads the setup arc of ``coef_ready`` in the SS view a few
  ps over the block (2.6 ps in run 26, 5.1 ps in the layout of run 24, where
  the view check failed). The cause was not found. The error is pessimistic.
* Gating the banks' output and write registers was tried and reverted, since
  it raised the power. The bank ports are used in 83 to 86% of the cycles, so
  the SRAM banks remain the largest share (30.9 mW) beside the 40 mW that the
  limits add.
* The bench took 52.7 s of simulation over all runs, over the 40 s guidance.
* Every figure that involves the SRAMs, power and IR drop included, rests on
  their typical-only views and is an estimate. Glitch power is not counted,
  because the activity comes from a simulation without cell delays.
