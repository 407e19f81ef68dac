============================
Quarto-ACE 1.5 release notes
============================

Release 1.5 adds the memory derivative ``quarto_ace_ram128``: the 1.1 GHz grade with the
capture memory of 1,024 pairs in two 256x128 single-port SRAMs (``fakeram_256x128``) instead
of four 256x64, on the grade's outline and with its pins. The SoC's memory list asks for fewer
and wider macro instances. The derivative has eight SRAMs instead of ten, two fewer instances
for the chip's memory test and repair, and 8.4 mW less block power with each SRAM counted at
4 mW. The two grades, ``quarto_ace`` (1.1 GHz) and ``quarto_ace_1250`` (1.25 GHz), and the
compact derivative ``quarto_ace_compact`` stay as they are: their synthesized netlists and
final DEFs are those of release 1.4, byte for byte.


What changed and why
====================

A 256x128 RAM has no write mask, so a word is written whole and the capture path holds an even
pair until its odd partner completes the word. Release 1.5 makes these changes:

* ``CAPTURE_WORD`` of ``quarto_ace`` (64 or 128) selects the capture organization, as
  ``LANES`` selects the lane count. Its default comes from the Verilog macro
  ``QUARTO_ACE_CAPTURE_WORD`` (else 64), which is how the derivative's sign-off view of the RTL
  (``designs/quarto_ace_ram128.json``) and the simulations set it. At 128 the capture unit
  loads an even pair into a hold register of 64 flip-flops and writes it with its odd partner
  as one word, in the cycle in which the grade writes the odd pair. The new wrapper
  ``capture_ram_wide`` registers only the half that a read addressed, so the basis generator
  sees every pair in the same cycle as in the grade. At 64 the capture unit elaborates to the
  logic of 1.4.
* ``make CONFIG=ram128`` builds the derivative into ``build/quarto_ace_ram128``. ``make
  signoff`` signs off the four configurations, two at a time, and ``make ci`` runs all four
  through detailed placement side by side.
* The floorplan script builds the capture stack from the count of the capture RAMs that it
  finds, one 256x128 RAM a column at the grade's column positions and channel. The capture
  keep-out spans the grade's stack, so the rows, rails and straps at the west edge, and with
  them the supply pins of the LEF, are those of the grade. The grid gives the capture RAMs a
  macro grid with that keep-out.
* The constraints give the 10% derate of a typical-only view to the capture RAM of either size.
* The project has its own model of the 256x128 RAM (``sim/fakeram_256x128.v``), in which a
  write replaces the whole word, with a sign-off ``[[macro]]`` entry for the derivative only.
* Own checks: the lockstep runs the derivative's RTL against the 1.4 RTL (commit 010ccd7),
  comparing every output and every register that the register port reads in every cycle, on
  every bench run and two more core reset runs that strike with a pair held. The SRAM clock
  edge count covers the derivative's 14 pins, and a bad input with the capture RAM gates held
  open. The floorplan check holds the derivative's capture level. A capture-path bench
  (``make capture-cases``) runs both organizations side by side through an abort, a disable, a
  core reset and a restart with an odd pair count, with four bad inputs.

The review of the derivative's plan (M1 to M10 in the review table) worked the held pair
through every case and found no wrong pair reaching a replayed word. Its four findings of
medium severity (the power counting rule, the departure from the requirements' capture
memory, the missing test of the held pair, and checks built for four capture RAMs) were fixed
before the first layout, except the checks, which came with runs 35 to 37.


Contents and views
==================

.. list-table:: Views of the memory derivative against the 1100 grade
   :header-rows: 1
   :widths: 24 76

   * - view
     - difference
   * - GDS
     - a layout of its own on the same outline, with two ``fakeram_256x128`` cells in place of
       four ``fakeram_256x64``
   * - abstract LEF
     - the pins, supply pins included, and the outline are equal to the 1100 grade's
   * - Liberty, SS and FF
     - written from the derivative's layout; the integration notes (Memory derivative) give
       the arcs that differ by more than 5 ps from the 1100 grade
   * - netlist, SPEF
     - new
   * - SDC, functional and shift
     - those of the 1100 grade with the reference register of the derivative's layout

The views of the two grades and of the compact derivative are those of release 1.4.


Rebuilding 1.0 to 1.5
=====================

::

   make signoff

on a clean checkout of the release commit builds the four configurations from ``rtl/``, two
side by side, writes their views and runs for each the sign-off with the release bars and
every own step: reserved tracks in the layout and in the LEF, trunk timing in both modes, view
timing, four-state reset, scan shift, the SRAM clock edge count, SLVT share, the clock report
with its bad inputs, the lockstep (against 1.2 for the three configurations of 64-bit capture
words, against 1.4 for the derivative) and equivalence of the final netlist against the RTL. It
then compares the 1250 grade's and the derivative's LEFs with the 1100 grade's for equality,
the compact LEF in the moved-pins mode, and runs the capture-path bench. ``make
signoff-CONFIG`` signs off one configuration, with its log in ``build/signoff-CONFIG.log``.

Release 1.4 is rebuilt by ``make signoff`` on a clean checkout of commit 010ccd7, release 1.3
on one of commit e7879d6, release 1.2 on one of commit fcd69be, and releases 1.0 and 1.1 on
one of commit 382ad91.


Figures of the release run
==========================

The release run is run 38: ``make signoff`` on a clean checkout of commit 42a5128 with an
empty build folder and an empty HOME (92 minutes). It built the four configurations, the two
grades side by side and then the compact and memory derivatives, and ended SIGNOFF PASS with
the release bars for each (28 checks, the records included). All 12 own steps passed on every
layout, the LEF pins of the 1250 grade and of the memory derivative equal those of the 1100
LEF, supply pins included, the compact LEF's pins lie on the same edges in the same order with
the same layers and shapes, and the capture-path bench passed its four cases. The final DEFs
of the two grades are equal to those of run 30, that of the compact derivative to that of run
33, and that of the memory derivative to that of run 37, its record run (commit acb179d), byte
for byte, so the figures below are those of runs 30, 33, 37 and 38.

.. list-table:: Release 1.5 figures, runs 30, 33, 37 and 38
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - 1100 grade
     - 1250 grade
     - compact
     - ram128
   * - SRAMs
     - 10
     - 10
     - 10
     - 8
   * - outline
     - 189.54 x 126.36 um
     - 189.54 x 126.36 um
     - 166.05 x 110.70 um
     - 189.54 x 126.36 um
   * - cells and macros over the core, placed
     - 53.1%
     - 53.8%
     - 69.4%
     - 53.0%
   * - cells over the row area
     - 48.9% of 16,822 um2
     - 49.9% of 16,822 um2
     - 67.5% of 12,241 um2
     - 48.7% of 16,822 um2
   * - setup WNS, func at SS
     - +32.1 ps
     - +33.6 ps
     - +64.5 ps
     - +41.9 ps
   * - setup WNS, shift at SS
     - +226.6 ps
     - +184.4 ps
     - +292.1 ps
     - +173.2 ps
   * - hold WNS at FF
     - +9.3 ps
     - +8.5 ps
     - +10.0 ps
     - +8.8 ps
   * - trunk timing, func setup / hold
     - +31.3 / +7.1 ps
     - +35.0 / +8.2 ps
     - +63.4 / +9.3 ps
     - +39.2 / +7.4 ps
   * - trunk timing, shift setup / hold
     - +222.3 / +10.2 ps
     - +177.4 / +10.8 ps
     - +287.0 / +10.3 ps
     - +162.5 / +12.5 ps
   * - power on the workload (limit)
     - 91.7 mW (95)
     - 99.1 mW (103)
     - 91.7 mW (95)
     - 83.3 mW (87)
   * - IR drop, VDD / VSS
     - 2.06% / 2.50%
     - 2.22% / 2.68%
     - 2.68% / 2.50%
     - 2.06% / 2.50%
   * - SLVT share of the final netlist
     - 4.43%
     - 8.47%
     - 6.08%
     - 3.07%
   * - worst clock-path slew, SS / FF
     - 74.1 / 45.0 ps
     - 73.8 / 46.6 ps
     - 70.2 / 56.0 ps
     - 73.6 / 45.7 ps
   * - core_clk insertion, registers at SS
     - 197.0 to 267.0 ps
     - 209.4 to 269.6 ps
     - 191.3 to 249.7 ps
     - 214.9 to 280.7 ps
   * - core_clk skew, registers / SRAM pins at SS
     - 37.5 / 22.6 ps
     - 22.4 / 16.1 ps
     - 22.3 / 18.7 ps
     - 26.7 / 14.3 ps
   * - hold buffers, on paths within 60 ps of failing setup
     - 7,970, 0
     - 8,556, 2
     - 8,513, 0
     - 7,687, 0
   * - Liberty views against the block
     - 3.0 ps worst
     - 2.2 ps worst
     - 2.7 ps worst
     - 2.1 ps worst
   * - port register skew
     - 10.4 ps
     - 7.0 ps
     - 10.6 ps
     - 8.6 ps
   * - placed cells
     - 52,912
     - 54,808
     - 53,418
     - 52,725
   * - signal wire length
     - 399,464 um
     - 392,995 um
     - 363,057 um
     - 392,563 um
   * - mutants caught, all / control; coverage
     - 27 of 30 / 18 of 20; 98.8% / 98.5%
     - the same RTL and draw
     - the same RTL and draw
     - 28 of 30 / 17 of 21; 98.8% / 98.5%

The derivative meets every limit of its locked file, with 9.8 ps more setup margin than the
1100 grade in func mode, and with 8.4 mW less power. Its hold at FF is 0.5 ps thinner. The drop
is the grade's, because the worst points lie at the banks, whose current did not change.

.. list-table:: Power by part on the workload (mW, estimates)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - part
     - 1100 grade
     - 1250 grade
     - compact
     - ram128
   * - SRAMs at 4 mW each
     - 40.00
     - 40.00
     - 40.00
     - 32.00
   * - lane banks, Liberty
     - 30.88
     - 34.91
     - 30.72
     - 30.95
   * - flip-flops
     - 8.69
     - 9.93
     - 8.67
     - 8.70
   * - other cells
     - 7.76
     - 9.27
     - 7.90
     - 7.53
   * - clock buffers
     - 3.37
     - 3.98
     - 3.40
     - 3.46
   * - capture RAMs, Liberty
     - 0.65
     - 0.66
     - 0.65
     - 0.36
   * - clock gates
     - 0.34
     - 0.38
     - 0.38
     - 0.32
   * - total
     - 91.68
     - 99.13
     - 91.72
     - 83.31


Known weaknesses and unchecked items
====================================

* Every weakness and unchecked item of release 1.4 stands for the grades and the compact
  derivative.
* The derivative's hold is as thin as the grades' (+8.8 ps at FF, +7.4 ps with the trunk).
* The capture-path bench reaches a register access in the first core cycle after a restart,
  but after an abort or a disable the next access reaches the core only when the disabling
  write's handshake has closed (36 to 37 cycles), and after a core reset when the register
  port serves again (49 to 66 cycles). It strikes each case with the pair count steady; a
  strike in the cycle of a store and a reset in mid-burst are not covered.
* The lockstep against 1.4 meets a held pair only at core resets (two added runs); aborts,
  restarts and starts with a pair held come from the capture-path bench alone.
* No mutant draw of the sign-off command reached the half select register alone; the bad
  inputs of the capture-path bench and of the lockstep cover a swapped half. A probe draw with
  ``--seed 4`` catches 23 of 30, under the bar of 26, with seven survivors in the solver, the
  arbiter and a lane, RTL that all four configurations share.
* The 160 um2 of rows that the shorter stack could free are given up, so that the supply pins
  stay the grade's.
* Every figure that involves the SRAMs, power and IR drop included, rests on their
  typical-only views and is an estimate. The DRC deck ran on 50 of the die's 247 windows.
