============================
Quarto-ACE 1.3 release notes
============================

Release 1.3 offers the block in two speed grades from one RTL, one testbench and one flow, on
the outline and pins of release 1.2: ``quarto_ace`` for a core clock of 1.1 GHz (909 ps) with
the limits of 1.2, and ``quarto_ace_1250`` for 1.25 GHz (800 ps). At 800 ps one coefficient
set takes 34.2 us instead of 38.8 us, at the same 42,731 cycles. Every port and register
behaves as in 1.2, cycle for cycle.


What changed and why
====================

Release 1.2 met 909 ps with +49.3 ps of setup at SS while only 1.07% of its cells were SLVT,
and its worst paths were ordinary logic. Timed at 800 ps in the timer alone, its layout
failed 738 endpoints by up to 60.7 ps, all of them paths between registers that faster cells
can close, and one port path: ``coef_ready`` missed by 28.8 ps through eight gates of the
sequencer's next-state logic across the block (run record "Speed grade 1250", run 27).

Release 1.3 makes these changes:

* The constraints read the core period of the grade (``CORE_PERIOD_PS``) and derive the setup
  uncertainty, the test port budgets and the crossing bounds from it. ``make GRADE=1250``
  builds the 1.25 GHz grade into its own folder, and ``make signoff`` builds and signs off
  both grades side by side.
* ``coef_ready`` drives only the registers of the coefficient port, beside the east pins. The
  port registers the last transfer of a set, a wait cycle and an abandon that no last
  transfer completes, and the sequencer, the solver's status, the stall count and ABANDONED
  correct their state from these registers, so that every pin and register keeps the cycle
  of 1.2. This is the one RTL change. The specification (Coefficient port) gives it, and the
  lockstep check shows the 1.3 RTL equal to that of 1.2 in every cycle of every bench run, at
  909 and at 800 ps.
* The constraints limit clock-path transitions to 85 ps at every pin of the trees, which the
  tree of release 1.1 met (84.1 ps at SS) and that of 1.2 did not (108.3 ps at the ``ICGx3``
  of capture RAM 2). Every SRAM gate is an ``ICGx5``, fed through a buffer of its own beside
  its leaf's buffer from a net whose driver has the root's cell, and the tree aims at 70 ps.
* The routed ECO stage takes hold buffers off setup-critical paths. Where a chain of hold
  buffers stands on a path near failing setup, the loads that do not need its delay are fed
  from ahead of it, an end point by moving it and a gate with loads of both kinds by copying
  it. The first 1250 layout's worst path ran through two such buffers.
* Routing runs on seven threads instead of eight, so that the grades route side by side on 15
  cores. The 1100 grade is therefore a new layout, not the layout of 1.2.

The review of the plan (V1 to V16 in the review table) recomputed every budget at 800 ps. It
found no fault of high severity. Its medium findings led to the lockstep check, to the
statement of which clock each new register runs on, and to the corrected IR bound.


Contents and views
==================

.. list-table:: Views of release 1.3 against release 1.2
   :header-rows: 1
   :widths: 24 76

   * - view
     - change
   * - GDS
     - a new layout of each grade on the same outline
   * - abstract LEF
     - none: the LEF of each grade is equal to that of 1.2 byte for byte
   * - Liberty, SS and FF
     - one pair for each grade, each view written in a session of its own corner; the
       integration notes (Release 1.3) list the arcs that moved by more than 5 ps
   * - netlist, SPEF
     - new for each grade
   * - SDC, functional and shift
     - those of 1.2 with the grade's period, the clock-path limit and the reference register
       of the new layout

Each grade builds into its own folder, ``build/quarto_ace`` or ``build/quarto_ace_1250``, and
its sign-off configuration is ``signoff/quarto_ace.toml`` or ``signoff/quarto_ace_1250.toml``.


Rebuilding 1.0 to 1.3
=====================

::

   make signoff

on a clean checkout of the release commit builds both grades from ``rtl/`` side by side,
writes their views and runs for each the sign-off with the release bars and every own step:
reserved tracks in the layout and in the LEF, trunk timing in both modes, view timing,
four-state reset, scan shift, the SRAM clock edge count, SLVT share, the clock report with the
clock-path limit, the lockstep against 1.2 and equivalence of the final netlist against the
RTL. It then compares the pins of the two grades' LEFs. ``make signoff-1100`` or ``make
signoff-1250`` signs off one grade. The logs are ``build/signoff-1100.log`` and
``build/signoff-1250.log``.

Release 1.2 is rebuilt by ``make signoff`` on a clean checkout of commit fcd69be, and releases
1.0 and 1.1 by ``make signoff`` on one of commit 382ad91.


Figures of the release run
==========================

The release run is run 30: ``make signoff`` on a clean checkout of commit e7879d6 with an
empty build folder and an empty HOME. It built both grades side by side and ended SIGNOFF PASS
with the release bars for each (28 checks, the record of run 29 included), all 12 own steps
passed on both layouts, and the pins of the two LEFs compared equal. Its final DEFs are equal
to those of run 29 byte for byte. Run 29 signed off both grades side by side with the record
flag from the layouts of commit 8cca7f0, so the figures below are those of both runs. The 1.2
figures are those of its release run, run 26.

.. list-table:: Release 1.3 figures, runs 29 and 30, against 1.2
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.2 (run 26)
     - 1100 grade
     - 1250 grade
   * - core period, setup uncertainty
     - 909 ps, 27.3 ps
     - 909 ps, 27.3 ps
     - 800 ps, 24.0 ps
   * - setup WNS, func at SS
     - +49.3 ps
     - +32.1 ps
     - +33.6 ps
   * - setup WNS, shift at SS
     - +173.0 ps
     - +226.6 ps
     - +184.4 ps
   * - hold WNS at FF
     - +8.3 ps
     - +9.3 ps
     - +8.5 ps
   * - trunk timing, func setup / hold
     - +48.0 / +8.0 ps
     - +31.3 / +7.1 ps
     - +35.0 / +8.2 ps
   * - trunk timing, shift setup / hold
     - +156.5 / +11.8 ps
     - +222.3 / +10.2 ps
     - +177.4 / +10.8 ps
   * - power on the workload (limit)
     - 91.6 mW (95)
     - 91.7 mW (95)
     - 99.1 mW (103)
   * - IR drop, VDD / VSS
     - 2.06% / 2.50%
     - 2.06% / 2.50%
     - 2.22% / 2.68%
   * - SLVT share of the final netlist
     - 1.07%
     - 4.43%
     - 8.47%
   * - worst clock-path slew, SS / FF
     - 108.3 / 51.1 ps
     - 74.1 / 45.0 ps
     - 73.8 / 46.6 ps
   * - hold buffers, on paths within 60 ps of failing setup
     - 7,569, not counted
     - 7,970, 0
     - 8,556, 2
   * - Liberty views against the block
     - 2.6 ps worst
     - 3.0 ps worst
     - 2.2 ps worst
   * - port register skew
     - 22.4 ps
     - 10.4 ps
     - 7.0 ps
   * - placed cells, utilization
     - 52,949, 53.3%
     - 52,912, 53.1%
     - 54,808, 53.8%
   * - set interval at six lanes
     - 42,731 cycles
     - 42,731 cycles
     - 42,731 cycles
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - the same RTL and draw
   * - coverage, lines / branches
     - 98.8% / 98.5%
     - 98.8% / 98.5%
     - the same RTL

.. list-table:: Power by part on the workload (mW, estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - 1.2 (run 26)
     - 1100 grade
     - 1250 grade
   * - SRAMs at 4 mW each
     - 40.00
     - 40.00
     - 40.00
   * - lane banks, Liberty
     - 30.89
     - 30.88
     - 34.91
   * - flip-flops
     - 8.75
     - 8.69
     - 9.93
   * - other cells
     - 7.74
     - 7.76
     - 9.27
   * - clock buffers
     - 3.28
     - 3.37
     - 3.98
   * - capture RAMs, Liberty
     - 0.65
     - 0.65
     - 0.66
   * - clock gates
     - 0.33
     - 0.34
     - 0.38
   * - total
     - 91.63
     - 91.68
     - 99.13

The 1250 grade's Liberty power is 1.15 times that of the 1100 grade, a little over the clock
ratio of 1.136, for its faster cells and their leakage. Its worst setup paths are the basis
generator's order-5 product and the FMA's partial product, and its worst hold is a scan link
in the FMA. The 1100 grade's setup is 17 ps below that of 1.2 because synthesis and the tree
were built anew, and its worst hold is the write data of capture RAM 3. The SLVT share by unit
comes from the final netlists of run 29:

.. list-table:: SLVT cells by unit, share of the unit's cells
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - 1100 grade
     - 1250 grade
   * - lanes (6)
     - 3.8%
     - 8.6%
   * - solver
     - 5.7%
     - 10.4%
   * - basis generator
     - 3.1%
     - 6.4%
   * - crossbar
     - 2.5%
     - 7.5%
   * - capture
     - 0.9%
     - 6.7%
   * - job arbiter
     - 1.8%
     - 5.4%
   * - block, final netlist
     - 4.43%
     - 8.47%

The solver, whose FMA holds the normalize and round, takes the most, and the lanes, whose
worst paths start at the bank read registers behind the SRAMs, come next. No unit comes near
the cap of 20% of its own cells that the plan set.

The 1100 grade's final DEF is not that of run 26: the RTL, the clock tree and the routing
threads changed. Its LEF is that of 1.2.


Known weaknesses and unchecked items
====================================

* Every weakness and unchecked item of release 1.2 stands for 1.3, except the clock slew over
  85 ps, which the constraints now limit and both grades meet.
* Hold is thin in both grades (+8.5 and +9.3 ps at FF, +7.1 ps in the 1100 grade with the
  trunk).
* Two hold buffers of the 1250 grade still stand on paths within 60 ps of failing setup. The
  loads behind them need the delay, so the ECO stage leaves them.
* The lockstep check compares the 1.3 RTL with that of 1.2 in the cases that the bench drives
  (21 sets and 7 abandon cycles over the 11 runs), on the RTL and not on the netlists.
* The sign-off bench runs at 909 ps for both grades. At 800 ps the bench runs on the RTL in
  the lockstep check, and the workload runs on the 1250 netlist for power and for the SRAM
  clock edge count.
* The seed 2 mutant probe catches 25 of 30 on the 1.3 RTL, as on 1.2, with the same five
  survivors, under the bar of 26 (the specification's verification section argues each).
* Every figure that involves the SRAMs, power and IR drop included, rests on their
  typical-only views and is an estimate.
