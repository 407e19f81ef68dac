============================
Quarto-ACE 1.0 release notes
============================

Quarto-ACE is the joint DPD and PIM coefficient engine of one antenna path of
the radio-unit SoC. It captures 1,024 sample pairs, accumulates the Gram matrix
and the cross-correlation of a 20-term memory-polynomial basis in six complex
multiply-accumulate lanes, and solves for 20 coefficients with one binary32
fused multiply-add. Release 1.0 hands it over as the flat ASAP7 macro
``quarto_ace``, 189.54 x 126.36 um, for a core clock of 1.1 GHz at the slow
corner. The block holds four 256x64 capture RAMs and six 128x64 lane banks.


Contents
========

The release is the checkout at its release commit. The hand-off views are not
kept in it. ``make views`` builds them from the committed files into
``build/quarto_ace/``.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 22 44 34

   * - view
     - file under ``build/quarto_ace/``
     - make target
   * - GDS
     - ``final.gds``
     - ``gds``, ``views``
   * - abstract LEF
     - ``views/quarto_ace.lef``
     - ``views``
   * - Liberty, SS and FF
     - ``views/quarto_ace_ss.lib``, ``views/quarto_ace_ff.lib``
     - ``views``
   * - netlist
     - ``final.v``
     - ``final``, ``views``
   * - SPEF
     - ``final.spef``
     - ``final``, ``views``
   * - SDC, functional and shift
     - ``views/quarto_ace_func.sdc``, ``views/quarto_ace_shift.sdc``
     - ``views``

The GDS holds the two SRAM masters as empty cells, because the kit has no
layout of them, and the chip's GDS merge must fill them. The integration notes
describe every view, how it is made, and what the chip must connect.

The checkout also holds the RTL and the project's SRAM models, the reference
model, the testbench and the benches of the project's own checks, the
constraints of both modes, the layout scripts of every stage, the project's
checks, the sign-off configuration with the locked limits, the tool layer and
the run records. The documents are the specification, the interface
specification, the plan review, the integration notes and these notes.


Rebuilding
==========

Every view is rebuilt from a clean checkout with

::

   make views

which runs synthesis, every layout stage up to the final checkpoint, the GDS
merge and the views. The layout stages take four threads and the routing
stages eight.

The release is judged with

::

   make signoff

which rebuilds the GDS and the views where they are out of date, runs the
whole sign-off command on the routed layout, and then the project's own checks
on it (reserved M7 tracks in the layout and in the LEF, timing with the trunk in
both modes, interface timing of the Liberty views against the block, four-state
reset, scan shift, SLVT share and the clock report). It ends with a count of passed and failed
steps, and only SIGNOFF PASS with no failed step signs the block off.

Both need the tools listed in tools/README.rst, the installed sign-off command
``signoff`` (the constraints source its SDC procedures from ``/opt/signoff``),
OpenROAD, KLayout, Verilator and Python 3, and the ASAP7 platform of the
OpenROAD flow under ``$FLOW_HOME/platforms/asap7`` (or ``PLATFORM_DIR``).


Figures of the release run
==========================

The release run is run 14: ``make signoff`` and ``signoff run
signoff/quarto_ace.toml --release`` on a clean checkout of commit 7244bf6 with
an empty build folder. Both ended SIGNOFF PASS with 29 checks passed, and all
nine own steps of ``make signoff`` passed. The run rebuilt the layout of run 13
(commit 2b001bd, recorded in ``runs/signoff.csv``) exactly, with the same final
DEF and Liberty views, so the figures below hold for both.

.. list-table:: Release figures
   :header-rows: 1
   :widths: 26 44 30

   * - figure
     - limit
     - release run
   * - setup WNS
     - 0 ps or more at SS in both modes, 909 ps with 27.3 ps uncertainty and
       5% OCV
     - +22.4 ps
   * - hold WNS
     - 0 ps or more at SS and FF, 8 ps uncertainty
     - +5.8 ps
   * - timing with the trunk, setup SS / hold FF
     - 0 ps or more, func and shift
     - func +20.4 / +4.4 ps,
       shift +173.9 / +10.4 ps
   * - Liberty views against the block
     - 5 ps per arc
     - 1.9 ps worst
   * - DRC
     - no class of marker beyond a stock block's
     - 0 judged markers
   * - LVS
     - passes
     - passes
   * - IR drop, VDD / VSS
     - at most 3% per rail, each SRAM at 4 mW
     - 2.27% / 2.73%
   * - placed cells
     - about 53,000, an estimate
     - 52,587
   * - utilization
     - 46% at the start, outline fixed
     - 53.0% placed
   * - clock latency and skew
     - port register skew within 5% of the period
     - 223 ps mean at SS,
       27.5 ps skew, 9.3 ps port register skew
   * - SLVT share
     - at most 32% of cells
     - 0.78%
   * - set interval
     - at most 48,936 cycles at six lanes
     - 42,731 cycles
   * - mutants caught, all / control
     - at least 85% / 70%
     - 27 of 30 / 18 of 20
   * - coverage, lines / branches
     - at least 90% each
     - 98.8% / 98.5%

Figures that involve the SRAMs are estimates, because the kit has only typical
views of them.


Known weaknesses and unchecked items
====================================

* Hold margins are thin. The block meets hold by 5.8 ps at FF, and by 4.4 ps
  with a switching wire on every reserved M7 track. The worst path ends at a
  capture RAM input, whose timing view is typical only, so the figure is an
  estimate. Setup is met by 22.4 ps.
* One mutant of the default draw survives: the FMA's Inf - Inf case. It needs
  an overflow in a substitution of a solve that passes every pivot check,
  which no vector or search reached and no argument excludes. The other
  survivors of the default draw and of a probe draw with seed 2 are argued
  equivalent or unreachable in the specification's verification section. The
  probe catches 25 of 30, under the bar of 26.
* The root wire of the core clock tree reached 95 ps of slew at SS at its far
  end in the layout of run 11. No limit applies there, because it is not a
  clock pin, and it was not measured on the release layout.
* Glitches that the trunk induces on quiet nets of the block are not checked,
  because the timer has no noise analysis. The largest share of a net's
  capacitance that couples to the trunk is 23.7%.
* Flat timing across a hierarchy does not apply, because the block is flat
  and is the only level of this project.
* Every timing, power and IR figure that involves the SRAMs is an estimate
  from their typical-only views. The GDS holds them as empty cells, and DRC
  and LVS took them as black boxes at their LEF pins.
* DRC ran on 50 of the die's 247 windows. LVS traced the metal and vias to the
  cells' pins and extracted no device, because the kit has no LVS deck. The
  kit has no antenna rules.
* Sign-off times the functional and the shift mode. Scan capture
  (``test_mode`` 1, ``scan_en`` 0) is not timed, and no test patterns were
  generated.
* Equivalence was proved with ``scan_en`` at 0 and without the scan outputs.
  In the comparison with the RTL, 1,342 of 28,766 compare points rest on
  20,000 random cycles rather than a proof.
* The crossing check reads structure only. The power figure leaves out
  glitch power, because its activity comes from a simulation without cell
  delays. One set of RC rules serves the slow and the fast corner.
