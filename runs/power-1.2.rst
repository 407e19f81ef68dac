=========================
Release 1.2 power records
=========================

Release 1.2 is a new implementation of release 1.1 from synthesis, on the same
outline and pins, with the SRAM clocks gated to their accesses and the next
largest savings that the power report showed. Power is sign-off's figure on the
workload run (``+test=workload``, 187,887 core cycles) over the whole run, with
the 4 mW of each SRAM that the limits add. The tables below come from
``make power-split`` on each run's instance report. Every SRAM figure rests on
the typical-only macro views and is an estimate.

Baseline: release 1.1
=====================

The power check of sign-off was run again on the 1.1 layout of commit 382ad91
(``signoff run --only power``), and gave 109.56 mW, the figure of the release
run 19 (109.562 mW).

.. table:: Power by part, release 1.1 (mW)

   ==========================  ======
   part                        1.1
   ==========================  ======
   SRAMs at 4 mW each          40.00
   lane banks, Liberty         36.52
   capture RAMs, Liberty       12.34
   flip-flops                  8.97
   other cells                 7.69
   clock buffers               3.88
   clock gates                 0.15
   total                       109.56
   ==========================  ======

Both SRAM views charge their clock pins at every edge, enabled or not, and every
SRAM clock pin toggled in every cycle. Each SRAM had a buffer of its own beside
its clock pins (``macro_clock_buffer_*``, 0.27 mW together).

Run 20: the SRAM clocks gated (commit b0576f3)
==============================================

Each capture RAM's clock passes an ICG on its enable and each bank's read and
write clocks an ICG on their own enables, in the SRAM wrappers. The clock tree
stage places each gate beside its pin and feeds it from the net that drives the
nearest register leaf of the ungated tree, where the buffer was.

::

   power_mw=91.965 period_ns=0.909 setup_slack_ns=0.039575 hold_slack_ns=0.004951

The capture RAMs fell from 12.34 to 0.65 mW and the banks from 36.52 to 30.88
mW. The bank enables are high in 83 to 86% of the cycles, so their saving is
small, as the duty predicted. Hold at FF fell to +5.0 ps on the write data of
capture RAM 0, whose gate drives its 25 fF pin with a 52 ps edge at FF.

Run 21: capture RAM output registers (commit dc1df7f)
=====================================================

The largest register group whose loads are rare was the output register of the
capture RAMs: 256 flip-flops at 0.33 mW, clocked in every cycle for a load in
1.1% of them. A clock gate on the read-pending flag now clocks them.

::

   u_capture.ram[n].u_ram.read_data   0.331 mW (1.1)   0.004 mW (run 23)
   power_mw=91.769 setup_slack_ns=0.04737 hold_slack_ns=0.009633

Run 22: pins (commit 30d7745)
=============================

``make lef-compare`` against the 1.1 LEF refused the layouts of runs 20 and
21: 166 of 225 signal pins had moved, because the floorplan placed the pins
anew from the new netlist. The floorplan now places every signal pin from a map
of the 1.1 LEF (``flow/pin_map.tcl``). With every pin fixed, the grid then left
out a VSS via stack at the north edge beside ``reg_wdata[21]`` and ended two M9
straps 31 nm short, so the VSS pin still differed. In 1.0 only the clock and
scan pins were fixed while the grid was built. Commit d0453fe fixes those
alone and places the rest, and the placement stage no longer moves pins.

Run 23: first whole sign-off of 1.2 (commit d0453fe)
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ended SIGNOFF PASS with 28 checks and
wrote runs/signoff.csv. Ten of the eleven own steps passed. The view timing
check failed on one arc:

::

   ss coef_ready setup: 1 of 2 arcs off by more than 5.0 ps, worst coef_ready rise: view 146.5 ps, block 140.6 ps (+5.8)

The router's timer read an AO32x1 on that path 3.4 ps slower than the sign-off
timer, because it times inputs that carry one signal as switching together.
The views hook now times them one by one (commit 63c9fa3), and the two timers
then agree on the block's path to 0.01 ps. The view still reads the rise arc
about 5 ps over that path, which is pessimistic for the chip. Its cause was not
found.

The clock report read 114.4 ps of slew at SS on the write clock of bank 0,
whose ICGx3 stands 20 um from its pin in the first row north of the bank row.

.. table:: Register groups of run 23 (mW)

   =========================================  ======  ======
   registers                                  1.1     run 23
   =========================================  ======  ======
   capture RAM output registers (256)         0.331   0.004
   bank output registers (384)                0.903   0.912
   bank write data (384)                      0.786   0.797
   bank write and read addresses (84)         0.139   0.140
   =========================================  ======  ======

Run 24: bank port registers (commit 7dca091)
============================================

The bank output registers took a new word only after a read, about 85% of
the cycles, yet were clocked in every cycle, and the write address and data
loaded in every cycle of a busy lane while the bank reads them only after a
write request. A gate on the read-pending flag and one on the write request
were added to each lane, and the bank clock gates, which stand 20 um from
their pins, became ICGx5.

::

   power_mw=91.822 setup_slack_ns=0.044688 hold_slack_ns=0.008351

.. table:: Run 24 against run 23 (mW)

   =========================================  ======  ======
   part                                       run 23  run 24
   =========================================  ======  ======
   bank output registers (384)                0.912   0.880
   bank write data and address (426)          0.867   0.835
   the twelve new gates                       --      0.108
   tree and repair buffers                    5.39    5.87
   total                                      91.62   91.82
   =========================================  ======  ======

The registers saved 0.06 mW, because their enables are high in 83 to 86% of
the cycles, and the gates cost more than that. The layout also took 1,100
more hold buffers (BUFx2, 5,209 to 6,331). The change was reverted (commit
d54a47c), and the ICGx5 bank gates were kept.

Runs 25 and 26: the layout of release 1.2 (commits d54a47c and fcd69be)
=======================================================================

The RTL of run 23 with the ICGx5 bank gates of run 24, and the views with
inputs timed one by one. ``make signoff SIGNOFF_FLAGS=--record`` ended SIGNOFF
PASS with 28 checks and all 11 own steps passed; run 26, the release run on a
clean checkout of commit fcd69be, repeated it with ``--release`` and rebuilt
the same final DEF byte for byte.

::

   power_mw=91.633 period_ns=0.909 setup_slack_ns=0.049343 hold_slack_ns=0.00834
   MACRO CLOCK PASS final: 16 pins, 187887 core cycles
   LEF PINS PASS: outline, pin order, direction, use, layers and shapes are identical
   clock tree pins: 11300, worst slew 108.3 ps at u_capture.ram[2].u_ram.u_macro_gate.u_icg/GCLK

.. table:: Power by part, release 1.1 and release 1.2 (mW)

   ==========================  ======  ======
   part                        1.1     run 26
   ==========================  ======  ======
   SRAMs at 4 mW each          40.00   40.00
   lane banks, Liberty         36.52   30.89
   capture RAMs, Liberty       12.34   0.65
   flip-flops                  8.97    8.75
   other cells                 7.69    7.74
   clock buffers               3.88    3.28
   clock gates                 0.15    0.33
   total                       109.56  91.63
   ==========================  ======  ======

.. table:: Power by unit, Liberty power with the SRAMs, without the 4 mW each (mW)

   ==========================  ======  ======
   unit                        1.1     run 26
   ==========================  ======  ======
   lane banks                  37.43   31.99
   capture                     12.77   0.76
   lanes, without the banks    7.42    7.57
   tree and repair buffers     6.06    5.36
   crossbar                    3.24    3.30
   basis generator             1.06    1.08
   solver                      1.06    1.07
   the rest                    0.50    0.50
   ==========================  ======  ======

.. table:: Timing, release 1.1 and release 1.2

   ==========================  =========  =========
   figure                      1.1        run 26
   ==========================  =========  =========
   setup, func at SS           +22.4 ps   +49.3 ps
   hold at FF                  +5.8 ps    +8.3 ps
   setup, shift at SS          +181.2 ps  +173.0 ps
   ==========================  =========  =========

The bank clock gates, now ICGx5, no longer give the worst clock slew. It is
108.3 ps at SS at the ICGx3 of capture RAM 2, against 84.1 ps in 1.1; no
limit binds it, and a larger gate there was not tried.

The first CI run on commit fcd69be failed in the flow check of the placed
design in the shift mode: 1,016 unconstrained endpoints, the inputs of the
SRAMs and the capture RAM output registers, which have no clock there because
``test_mode`` closes the SRAM gates. Sign-off's own constraint check had
passed both modes. The flow check now lets those endpoints stand, and only
those, and is shown to refuse a constraint file without ``reg_clk`` (commits
17f4053 and 4c0d36f). These commits and the later ones change checks and
documents only, so the release run stands for them.

Candidates not taken
====================

* Hold buffers on the scan links (about 5,000 of the 7,960 hold buffers of run
  20, near 0.8 mW), which switch with the functional data. A trial at the
  clock tree stage that repaired hold with ``scan_en`` held at 0 first
  inserted as many (6,542 against 6,541), so the hold checks at the scan
  inputs are still timed under that case analysis, and the trial was dropped.
* The crossbar's candidate registers (864 flip-flops, 1.40 mW) and the lane
  pipelines load in every cycle of a sweep, and a sweep uses each load.
* The SRAM banks themselves (30.9 mW) are accessed in 83 to 86% of the
  cycles, which the read-accumulate-write of every sample needs.
