============================
Quarto-ACE 1.1 release notes
============================

Release 1.1 of the macro ``quarto_ace`` changes one outcome of the coefficient
bus and leaves the rest of release 1.0 as it was released. It is a functional
ECO on the routed 1.0 database, with the same outline, pins, pin order,
placement of every 1.0 cell and clock tree.


What changed and why
====================

In release 1.0 a set whose output had started was always completed. When its
job type was disabled and the consumer held ``coef_ready`` low, the set
waited, and the next solve of either type waited behind it, until a core reset
released it. A core reset returns every register to its reset value, so
software that had to recover from one stuck consumer, such as a PIM canceller
powered down in the middle of a set, lost CONTROL, both loads and scales, and
the other job type's stored set.

In release 1.1 such a set is abandoned. Once STATUS.output stalled is set while
the job type of the offered set is disabled, ``coef_valid`` falls, the rest of
the set is not offered, and the next solve can start. The new register
ABANDONED (0x00D, write 1 to clear a bit) records the job type. The store and
SET_SEQ keep the abandoned set. The interface specification (Coefficient bus,
Stalls, aborts and errors) gives the rule by cycle and the outcome of every
case that meets it, and the review table lists the findings of its review (T1
to T15). A consumer discards a set that ended without ``coef_last``, as after
a core reset. No port was added or changed.

The block has no spare cells, so the ECO is not a metal-only change. It adds
42 cells in the fill of 1.0, beside their loads or beside the register that
they read, with every 1.0 cell fixed in place. It routes 82 nets again and
changes the base layers under the new cells. The two ABANDONED flip-flops are
scan flip-flops at the end of scan chain 7, which now has 827 flip-flops.


Contents and views
==================

The hand-off views of 1.1 are built into ``build/quarto_ace_eco/`` with the
same names as those of 1.0 in ``build/quarto_ace/``. ``make eco-layout`` builds
them, and ``make views`` still builds the views of 1.0. The integration notes
(Release 1.1) give each change of the views and of the interface arcs.

.. list-table:: Views of release 1.1 against release 1.0
   :header-rows: 1
   :widths: 24 76

   * - view
     - change
   * - GDS
     - the new cells, the wires of the nets routed again, and the fill around
       them
   * - abstract LEF
     - none, the file is equal to that of 1.0
   * - Liberty, SS and FF
     - rewritten from the ECO layout. The clock-to-output arcs of
       ``coef_job``, ``coef_valid`` and ``coef_last`` are up to 7.9 ps longer
       at SS and the setup arc of ``coef_ready`` 20.3 ps longer.
   * - netlist
     - 42 cells more, and scan chain 7 through the two flags
   * - SPEF
     - the parasitics of the ECO layout
   * - SDC, functional and shift
     - none, the files are equal to those of 1.0


Rebuilding 1.0 and 1.1
======================

::

   make signoff

on a clean checkout rebuilds the 1.0 layout from ``rtl/`` and its views,
applies ``eco/rtl.patch`` and ``eco/tb.patch`` to copies in
``build/quarto_ace_eco/``, synthesizes the patched RTL as the reference of the
ECO netlist, runs ``flow/functional_eco.tcl`` on the final 1.0 database and
writes the 1.1 views. It then runs the sign-off of each configuration
(``signoff/quarto_ace.toml`` and, with the release bars,
``signoff/quarto_ace_eco.toml``) and every own step on each layout: reserved
tracks in the layout and in the LEF, trunk timing in both modes, view timing,
four-state reset, scan shift, SLVT share, clock report and equivalence of the
final netlist against its RTL. It ends with a count of passed and failed
steps.

``make views`` alone rebuilds the views of 1.0, and ``make eco-layout`` those
of 1.1. The 1.0 database is rebuilt exactly, because ``rtl/``, the testbench,
the constraints and the layout scripts of 1.0 are unchanged. The tools are
those of release 1.0.


Figures of the release run
==========================

The release run is run 19: ``make signoff`` on a clean checkout of commit
fc7bda0 with an empty build folder. Both configurations ended SIGNOFF PASS,
1.0 with 29 checks and 1.1 with ``--release`` and 30 checks (frozen and goals
included), and all 20 own steps passed. The 1.0 figures are those of release
1.0.

.. list-table:: Release 1.1 figures, run 19
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 1.0
     - 1.1
   * - setup WNS, func at SS
     - +22.4 ps
     - +22.4 ps
   * - hold WNS at FF
     - +5.8 ps
     - +5.8 ps
   * - setup WNS, shift at SS
     - +185.3 ps
     - +181.2 ps
   * - trunk timing, func setup / hold
     - +20.4 / +4.4 ps
     - +20.4 / +4.4 ps
   * - trunk timing, shift setup / hold
     - +173.9 / +10.4 ps
     - +173.9 / +10.4 ps
   * - Liberty views against the block
     - 1.9 ps worst
     - 1.9 ps worst
   * - IR drop, VDD / VSS
     - 2.27% / 2.73%
     - 2.27% / 2.73%
   * - placed cells
     - 52,587
     - 52,629
   * - utilization
     - 53.0%
     - 53.0%
   * - SLVT share
     - 0.78%
     - 0.79%
   * - worst clock tree slew, SS / FF
     - 84.1 / 62.1 ps
     - 84.1 / 62.1 ps
   * - set interval at six lanes
     - 42,731 cycles
     - 42,731 cycles
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - coverage, lines / branches
     - 98.8% / 98.5%
     - 98.8% / 98.5%
   * - cells added, moved, removed, resized
     - --
     - 42, 0, 0, 0
   * - nets routed again
     - --
     - 82

The shift setup of 1.1 is 4.1 ps lower only because its input delay counts
from another reference register. The path from ``core_rst_n`` is the same in
both layouts. The run record (ECO runs 15 to 19) gives the figures of the ECO
stage and what failed on the way.


Known weaknesses and unchecked items
====================================

* Every weakness and unchecked item of release 1.0 stands for 1.1, except the
  root wire slew of the core clock tree: the clock report reads every pin of
  the tree, and its worst is 84.1 ps at SS in both layouts.
* A register write cannot be aimed at one core cycle from the register port,
  so the testbench accepts either outcome for a write whose acting edge falls
  inside its latency window. It assumes that every register write lands after
  the latency that it measures on the fall of ``cap_req``.
* No mutant of the default draw falls in the lines of the patch. Probe draws
  with seeds 1 to 10 put two mutants there, and both were caught. The
  survivors of the default draw are those of release 1.0.
* The bench of 1.1 took 51.5 s of simulation over all runs in the release run,
  over the 40 s that sign-off asks the runs to stay under, against 28.3 s for
  1.0. Sign-off notes it and judges no time. The two abandon runs are the
  runs that 1.1 adds.
* The DRC deck reported 25,233 markers in the 15 unjudged rules that stock
  blocks break too, 59 more than on the 1.0 layout. They lie in the same rules
  and were not judged.
* The setup arc of ``coef_ready`` leaves 59.9 ps of the 410 ps input budget at
  SS, against 77.6 ps in 1.0, because the abandon adds one SLVT AND ahead of
  the registers that ``coef_ready`` loads.
