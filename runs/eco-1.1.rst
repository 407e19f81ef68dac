===========================
Release 1.1 functional ECO
===========================

Release 1.1 abandons a stalled set of a disabled job type and records it in
the new register ABANDONED. The change is a functional ECO on the final routed
database of release 1.0. The RTL and testbench changes are the patches
``eco/rtl.patch`` and ``eco/tb.patch``, and the layout change is the stage
``flow/functional_eco.tcl``. The block has no spare cells, so the ECO places
new cells in fill and is not a metal-only change.

The stage finds the registers by their RTL names and adds 41 cells for the
patch: the abandon decision (7 cells, two of them buffers that read the
``coef_job`` and ``coef_valid`` registers beside them), an AND ahead of the D
pin of each of the 8 registers that the abandon clears (``coef_valid`` and
``sending`` of the coefficient port, the four sequencer state bits,
``solve_busy`` and ``solve_output_started``), the record of the event (4
cells, the first an inverter beside the ``coef_last`` register), the decode of
address 0x00D and the read, set, clear and error logic of the register port
(20 cells), and the two ABANDONED scan flip-flops. Each cell takes the run of
fill nearest the mean place of the cells it connects to, with every start cell
locked; the three cells that read the port's registers take the fill nearest
their register. The flags and their set logic go beside their event gates at
the coefficient port, and join the end of scan chain 7 through one buffer
placed beside the chain's last flip-flop. Only the nets whose pins changed
lose their wires and are routed again, and the gaps are filled again.
Equivalence of the ECO netlist against the patched RTL passed at every step
below.

Run 15: trials on the 1.0 database
==================================

The first trials ran the stage on the 1.0 database in a scratch folder and
timed it with the flow's own extraction, which reads 50.9 ps of setup on the
1.0 layout where the sign-off reads 22.4 ps.

The first trial linked the flags to the chain through the ``QN`` net of the
chain's last flip-flop, which is also a functional net. Its wire to the flags,
115 um long, put 16.9 fF on that net, and the worst setup path of the block ran
through it:

::

   u_crossbar.lane_path[5].operand_b3[6]$_DFF_P_/QN   16.91 fF  221.31 ps slew
   lanes[5].u_mac_lane.product_qq_high[16]$_DFF_P_/D            -11.77 ps slack

A buffer beside that flip-flop now drives the link, and the flow's setup went
back to 50.9 ps. The next trial failed in the sign-off's netlist reader, which
refused a cell and a net of the same name, so the stage now gives its nets a
suffix.

The repair round was tried once with forced margins on the same database. It
moved 916 start cells, because the repair legalizes around its buffers. With
every start cell locked and held it added one setup buffer and moved none. In
the real stage the round first ran on a change of hold at FF below 0.1 ps and
added a hold buffer at a capture RAM input that the patch does not touch, so
it now runs only where the block is more than 1 ps worse than 1.0. On the 1.0
database it does not run.

Run 16: the first ECO layout and its sign-off
=============================================

``make eco-layout`` ran the stage of commit e15edad on the 1.0 database. The sign-off of the ECO configuration with ``--release`` passed every
check but the record, which had no rows yet for the new configuration. The
view timing and the trunk timing then showed two costs of the placement:

::

   1.0   ss coef_ready  setup  view 163.0  block 163.6  budget slack 77.6
   1.1   ss coef_ready  setup  view 185.3  block 186.0  budget slack 55.4

   shift trunk max ss: 150.8 ps, core_rst_n to u_crossbar.sample[8]$_SDFFE_PP0P_/D

The ANDs ahead of the coefficient port and sequencer registers sit on the cones
of ``coef_ready``, and the flags' OA21 gates loaded the root of the core reset
tree from 40 um away, which slowed every reset path in the shift mode. The
ANDs on the ``coef_ready`` cones are now SLVT, the flags sit beside their event
gates, and each flag takes ``reset_n`` from the net of the reset tree nearest to
it, an even number of inverters below the reset select (``net3803``). A whole
``--record`` run of the ECO configuration wrote its rows in ``runs/signoff.csv``
(SIGNOFF PASS, 29 checks).

Run 17: release run of the first ECO
====================================

``make signoff`` on a clean checkout of commit 2782dae with an empty build
folder rebuilt the 1.0 layout, ran the ECO, and signed off both: 1.0 with
SIGNOFF PASS (29 checks), 1.1 with ``--release`` and SIGNOFF PASS (30 checks,
frozen and record included), and all ten own steps on each layout (20 passed,
0 failed, 4,653 s). Its 1.1 layout had 40 added cells, 81 nets routed again
(77 by the stage's count), setup +22.4 ps, hold +5.8 ps, shift setup +183.3 ps,
trunk timing +20.4 / +4.4 ps in the functional mode and +173.6 / +10.4 ps in
the shift mode, and a worst clock tree slew of 84.1 ps at SS and 62.1 ps at FF.
The ``coef_ready`` setup arc of the SS view was 179.2 ps, 16 ps over 1.0.

Reading the interface arcs of that run against 1.0 showed a cost that no check
had failed on. The late clock-to-output arc of ``coef_job`` at SS had grown by
60 to 68 ps, that of ``coef_valid`` by 28 to 32 ps and that of ``coef_last``
by 5 to 7 ps, because the patch's gates loaded the ``QN`` nets of those
output registers from where they stood, far from the registers:

::

   1.0   u_solver.coef_port.coef_job$_SDFFE_PP0P_/QN   fanout 2   1.8 fF   72.4 ps
   1.1   u_solver.coef_port.coef_job$_SDFFE_PP0P_/QN   fanout 5   9.2 fF  110.6 ps
   1.0   u_solver.coef_port.coef_valid$_SDFFE_PP0P_/QN fanout 4   4.8 fF   90.9 ps
   1.1   u_solver.coef_port.coef_valid$_SDFFE_PP0P_/QN fanout 5   8.6 fF  108.6 ps

The views followed the block, so the view timing passed, and every arc still
met its budget, but the chip would have lost 60 ps of the coefficient bus's
budget to a logic change that needs none of it. Commit 07d5b9d reads the ``coef_job`` and ``coef_valid`` registers through
one buffer each and ``coef_last`` through its inverter, each cell placed in
the fill nearest its register. On the rebuilt ECO layout the ``QN`` net of
``coef_job`` carries 2.4 fF and the three arcs are 6.6 to 7.9 ps over 1.0 at
SS. The patch now has 41 cells and the ECO 42, so the bound on cells added
went from 40 to 42, with its reason in the configuration.

A whole sign-off of the 1.1 configuration alone on commit 19f35be, with the
last changes of the bench, was started after run 17 and did not finish: the
machine it ran on was shut down. Its bench changes are in run 18.

Run 18: release run of the ECO with the read buffers
====================================================

``make signoff`` on a clean checkout of commit 07d5b9d with an empty build
folder rebuilt the 1.0 layout, ran the ECO, and signed off both: 1.0 with
SIGNOFF PASS (29 checks), 1.1 with ``--release`` and SIGNOFF PASS (30 checks,
frozen, goals and record included), and all ten own steps on each layout (20
passed, 0 failed, 5,192 s). The final DEF of 1.0 was the same file as the one
built in the working checkout, and the 1.0 figures are those of run 14. Continuous integration ran on the same machine during the
first 19 minutes of the run.

.. list-table:: Before and after, run 18
   :header-rows: 1
   :widths: 40 30 30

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
   * - ``coef_ready`` setup arc at SS, block / view
     - 163.6 / 163.0 ps
     - 183.9 / 183.2 ps
   * - ``coef_job`` late arc at SS, block
     - 367.7 ps
     - 375.0 ps
   * - worst arc of the views against the block
     - 1.9 ps
     - 1.9 ps
   * - placed cells
     - 52,587
     - 52,629
   * - cells added / moved / removed / resized
     - --
     - 42 / 0 / 0 / 0
   * - nets routed again (sign-off / stage)
     - --
     - 82 / 79
   * - fill cells taken out / added
     - --
     - 153 / 12
   * - scan chain 7
     - 825 flip-flops
     - 827 flip-flops
   * - worst clock tree slew at SS / FF
     - 84.1 / 62.1 ps
     - 84.1 / 62.1 ps
   * - IR drop, worst rail
     - 2.73%
     - 2.73%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - coverage, lines / branches
     - 98.8% / 98.5%
     - 98.8% / 98.5%
   * - bench runs, time of all runs
     - 30.1 s
     - 48.4 s

The shift setup of 1.1 is 4.1 ps lower because its worst path, from
``core_rst_n`` to ``u_crossbar.sample[8]``, counts its input delay from
another reference register, whose clock arrives 4.1 ps later; the path from
the pin to the register is 467.2 ps in 1.0 and 467.1 ps in 1.1. A ``--record`` run of the 1.1 configuration on the same build then renewed
its rows in ``runs/signoff.csv`` (cell area 8,125.99 um2, wire length 393,469
um; SIGNOFF PASS, 29 checks). The ``[frozen]`` check
passed 7 of 7 items, with the two changes of the clock tree that its
``except`` list allows, the two ABANDONED flip-flops. The ECO stage's own
timing, with the flow's extraction, read setup +50.9 ps, hold +26.3 ps at SS
and +7.3 ps at FF before and after the patch, so its repair round did not run.

Not checked: the bench of 1.1 took 48.4 s over all runs in this run (36.3 s in
run 16, 40.0 s in run 17), over the 40 s that the sign-off asks the runs to
stay under; sign-off notes it, and no check judges it. The time was measured
while continuous integration ran beside it. No mutant of the default draw
falls in the lines of the patch. Probe draws with seeds 1 to 10 put two
mutants there, the abandon condition of ``solve_output_started`` stuck at 0
(seed 2) and a term of the readable decode at the ABANDONED entry stuck at 0
(seed 8), and both were caught.

Run 19: release run
===================

A mutant written into the abandon condition of the 1.1 RTL, with
``coef_valid`` taken as 1, survived the bench of run 18. It repeats the abandon
in the cycle after it, where the registered wait and stall flags still hold.
The solver is already free and the waiting solve starts in the same cycle as
without the mutant, so the next set comes out in the same cycle. Its only
effect at the ports is that a write of 1 to ABANDONED that acts at the edge
ending cycle t + 1 leaves the bit at 1, where the interface specification has
it cleared, and no run aimed a clear at that edge. Commit fc7bda0 adds that
case to the abandon run: a DPD set is abandoned on a coefficient that is not
taken, with the type still disabled in the next cycle, and a clear of bit 0 is
timed to act at that edge. On the mutant the run fails:

::

   FAIL [abandon] ABANDONED after a clear of the DPD bit at the edge after the one that set it:
        register 00d reads 00000001, expected 00000000 (mask ffffffff)

``make signoff`` on a clean checkout of commit fc7bda0 with an empty build
folder then signed off both layouts again: 1.0 with SIGNOFF PASS (29 checks),
1.1 with ``--release`` and SIGNOFF PASS (30 checks, frozen, goals and record
included), and all ten own steps on each layout (20 passed, 0 failed, 5,078 s).
Both final DEF files were equal to those of run 18, and every layout, timing,
view and ECO figure of run 18 above holds for run 19. The bench of 1.1 passed
15 of 15 runs on the RTL and 22 of 22 on the ECO netlist, and took 51.5 s of
simulation over all runs (1.0: 28.3 s), with no other run sharing the
machine during the bench. The default mutant draw on the 1.1 RTL caught 27 of 30 and
18 of 20, with the survivors of 1.0, and coverage was 98.8% of lines and
98.5% of branches.
