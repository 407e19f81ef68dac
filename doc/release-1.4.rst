============================
Quarto-ACE 1.4 release notes
============================

Release 1.4 adds the compact derivative ``quarto_ace_compact``: the 1.1 GHz grade of release
1.3, with the same RTL, testbench and constraints, on an outline of 166.05 x 110.70 um,
18,381.7 um2 against 23,950.3 um2 (23.3% less). The SoC arrays eight copies of the block, so
the outline is the cost that integration sees eight times. The two grades of 1.3,
``quarto_ace`` (1.1 GHz) and ``quarto_ace_1250`` (1.25 GHz), stay as they are.


What changed and why
====================

The floorplan of the two grades does not hold the cells on the compact outline. Its bank row
spends 1,774 um2 on halos and six rowless pin channels and its term-bus band another
1,840 um2, which would leave about 11,300 um2 of rows, 73% of them for the placed cells of the
1.1 GHz grade (87% with the band). Release 1.4 makes these changes:

* ``make CONFIG=1100|1250|compact`` selects the configuration (``GRADE`` still works for the
  grades), and the compact configuration builds into ``build/quarto_ace_compact``. ``make
  signoff`` signs off all three, two at a time, since two whole sign-offs side by side peak at
  about 38 GB of the 48 GB. ``make ci`` runs the flow through detailed placement for all
  three side by side.
* The floorplan script builds the compact floorplan from the outline and the macros' views.
  The capture RAM stack keeps its place at the west edge. The six lane banks stand in three
  back-to-back pairs, R0 and MY, so that every bank faces a gap of rows that holds its lane,
  and no rowless pin channel is spent. The term-bus band is left out. The rows are
  12,240.8 um2 against 16,822.1 um2.
* The compact grid has its M9 straps at 5.568 um instead of 7.488 um, for about 30% more
  current per unit area, and its first and last straps stand about 3 um inside the edges.
  Where rows end inside a strap at a macro's halo, they are cut back past it, because the
  grid would land the rails' stacks there off the free M7 track.
* Every pin keeps its edge, its order along the edge, its layer and its size. The west and
  east pins move 8.64 um down with the capture stack, and the south and north pins move in
  groups by the share that the edge shrinks, all by whole tracks. Every compact pin is fixed,
  so that the grid leaves out the supply vias beside it.
* The clock report now fails a mode whose constraints set no clock-path limit, reads all 16
  SRAM clock pins (both clocks of each bank), prints the cells over the row area, and refuses
  two bad inputs: a 40 ps clock-path limit and constraints without one.
* ``make lef-compare LEF_COMPARE_MODE=positions`` compares two LEFs with the positions allowed
  to move, and check-cases refuses a LEF with two pins swapped along an edge.

The RTL did not change. No path of the compact layout called for it, since its worst setup
path has +64.5 ps.

The review of the compact plan (C1 to C14 in the review table) recomputed the density, the
routing supply, the pin pitch, the IR estimate and the port budgets. Its three findings of
high severity were risks that only a layout could settle (the term bus without its band, the
pins of two banks facing each gap, the 60% outline against the 46% of the grades). The layout
settled the first two, and the compact configuration's locked limits carry the outline.


Contents and views
==================

.. list-table:: Views of the compact derivative against the 1100 grade
   :header-rows: 1
   :widths: 24 76

   * - view
     - difference
   * - GDS
     - a layout of its own on 166.05 x 110.70 um
   * - abstract LEF
     - the outline and the pin positions differ, and the supply straps are 29 of each net; the
       pins' names, edges, order, layers and shapes are those of 1.3
   * - Liberty, SS and FF
     - written from the compact layout; the integration notes (Compact derivative) give the
       arcs that differ by more than 5 ps from the 1100 grade
   * - netlist, SPEF
     - new
   * - SDC, functional and shift
     - those of the 1100 grade with the reference register of the compact layout

The views of the two grades are those of release 1.3.


Rebuilding 1.0 to 1.4
=====================

::

   make signoff

on a clean checkout of the release commit builds the three configurations from ``rtl/``, two
side by side and the third after them, writes their views and runs for each the sign-off with
the release bars and every own step: reserved tracks in the layout and in the LEF, trunk timing
in both modes, view timing, four-state reset, scan shift, the SRAM clock edge count, SLVT share,
the clock report with its bad inputs, the lockstep against 1.2 and equivalence of the final
netlist against the RTL. It then compares the 1250 grade's LEF with the 1100 grade's for
equality, and the compact LEF with it in the moved-pins mode. ``make signoff-1100``, ``make
signoff-1250`` or ``make signoff-compact`` signs off one configuration, with its log in
``build/signoff-CONFIG.log``.

Release 1.3 is rebuilt by ``make signoff`` on a clean checkout of commit e7879d6, release 1.2
on one of commit fcd69be, and releases 1.0 and 1.1 on one of commit 382ad91.


Figures of the release run
==========================

The release run is run 34: ``make signoff`` on a clean checkout of commit 010ccd7 with an
empty build folder and an empty HOME.
It built the three configurations, the two grades side by side and the compact derivative
after them, and ended SIGNOFF PASS with the release bars for each (28 checks, the records
included). All 12 own steps passed on every layout, the 1250 LEF's pins equal those of the
1100 LEF, and the compact LEF's pins lie on the same edges in the same order with the same
layers and shapes. The final DEFs of the two grades are equal to those of run 30, the release
run of 1.3, and that of the compact derivative to that of run 33, its record run, byte for
byte, so the figures below are those of runs 30, 33 and 34.

.. list-table:: Release 1.4 figures, runs 30, 33 and 34
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1100 grade
     - 1250 grade
     - compact
   * - outline
     - 189.54 x 126.36 um
     - 189.54 x 126.36 um
     - 166.05 x 110.70 um
   * - cells and macros over the core, placed
     - 53.1%
     - 53.8%
     - 69.4%
   * - cells over the row area
     - 48.9% of 16,822 um2
     - 49.9% of 16,822 um2
     - 67.5% of 12,241 um2
   * - setup WNS, func at SS
     - +32.1 ps
     - +33.6 ps
     - +64.5 ps
   * - setup WNS, shift at SS
     - +226.6 ps
     - +184.4 ps
     - +292.1 ps
   * - hold WNS at FF
     - +9.3 ps
     - +8.5 ps
     - +10.0 ps
   * - trunk timing, func setup / hold
     - +31.3 / +7.1 ps
     - +35.0 / +8.2 ps
     - +63.4 / +9.3 ps
   * - trunk timing, shift setup / hold
     - +222.3 / +10.2 ps
     - +177.4 / +10.8 ps
     - +287.0 / +10.3 ps
   * - power on the workload (limit)
     - 91.7 mW (95)
     - 99.1 mW (103)
     - 91.7 mW (95)
   * - IR drop, VDD / VSS
     - 2.06% / 2.50%
     - 2.22% / 2.68%
     - 2.68% / 2.50%
   * - SLVT share of the final netlist
     - 4.43%
     - 8.47%
     - 6.08%
   * - worst clock-path slew, SS / FF
     - 74.1 / 45.0 ps
     - 73.8 / 46.6 ps
     - 70.2 / 56.0 ps
   * - core_clk insertion, registers at SS
     - 197.0 to 267.0 ps
     - 209.4 to 269.6 ps
     - 191.3 to 249.7 ps
   * - core_clk skew, registers / SRAM pins at SS
     - 37.5 / 22.6 ps
     - 22.4 / 16.1 ps
     - 22.3 / 18.7 ps
   * - hold buffers, on paths within 60 ps of failing setup
     - 7,970, 0
     - 8,556, 2
     - 8,513, 0
   * - Liberty views against the block
     - 3.0 ps worst
     - 2.2 ps worst
     - 2.7 ps worst
   * - port register skew
     - 10.4 ps
     - 7.0 ps
     - 10.6 ps
   * - placed cells
     - 52,912
     - 54,808
     - 53,418
   * - signal wire length
     - 399,464 um
     - 392,995 um
     - 363,057 um
   * - mutants caught, all / control; coverage
     - 27 of 30 / 18 of 20; 98.8% / 98.5%
     - the same RTL and draw
     - 27 of 30 / 18 of 20; 98.8% / 98.5%

The insertion delays, skews and row densities are those of the clock report of 1.4, which
reads all 16 SRAM clock pins, in the release run.
The compact derivative meets every limit of the 1100 grade, with 32.4 ps more setup margin
and a tighter register tree (skew 22.3 against 37.5 ps at SS). Its cost is density (67.5% of
the rows against 48.9%), the VDD drop (2.68% against 2.06%) and 543 more hold buffers.

.. list-table:: Power by part on the workload (mW, estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - 1100 grade
     - 1250 grade
     - compact
   * - SRAMs at 4 mW each
     - 40.00
     - 40.00
     - 40.00
   * - lane banks, Liberty
     - 30.88
     - 34.91
     - 30.72
   * - flip-flops
     - 8.69
     - 9.93
     - 8.67
   * - other cells
     - 7.76
     - 9.27
     - 7.90
   * - clock buffers
     - 3.37
     - 3.98
     - 3.40
   * - capture RAMs, Liberty
     - 0.65
     - 0.66
     - 0.65
   * - clock gates
     - 0.34
     - 0.38
     - 0.38
   * - total
     - 91.68
     - 99.13
     - 91.72


Known weaknesses and unchecked items
====================================

* Every weakness and unchecked item of release 1.3 stands for the two grades.
* The compact derivative's hold is as thin as the grades' (+10.0 ps at FF, +9.3 ps with the
  trunk).
* Its VDD drop, 2.68%, is 0.6 points over the plan's estimate of 2.08%, because its worst point
  lies at a bank's supply pins. The plan scaled only the cells' current. The limit of 3% holds.
* Its global route leaves up to 21 gcell edges over the router's adjusted capacity, all with
  free tracks, in the strip under the capture RAMs along the south edge. Detailed routing was
  started on that and leaves no fault.
* The register pins of the compact macro run to 75.5% of the north edge, past the middle half
  that the grades keep.
* The lockstep, the bench and the mutants run on the RTL, which the three configurations
  share. The compact netlist passes the bench at gate level and equivalence.
* Every figure that involves the SRAMs, power and IR drop included, rests on their
  typical-only views and is an estimate. The DRC deck ran on 41 of the compact die's 204
  windows.
