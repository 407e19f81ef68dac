===========================================
Speed grade 1250: closure at 1.25 GHz (1.3)
===========================================

Release 1.3 adds a second speed grade, ``quarto_ace_1250``: the RTL, testbench and flow of
the 1.1 GHz grade, closed at 800 ps on the same outline and pins. ``make GRADE=1250`` builds it
in ``build/quarto_ace_1250``; ``GRADE=1100`` (the default) keeps the name ``quarto_ace`` and
its limits. The constraints of both grades are the same files; they read the core period in ps
from ``CORE_PERIOD_PS``, which make and each sign-off configuration set, and derive the setup
uncertainty (3%), the test port budgets (30%) and the crossing bound (one period) from it.

Plan before the first layout (run 27)
=====================================

The final netlist and SPEF of the release 1.2 layout (run 26, commit fcd69be) were timed at
800 ps at SS in the timer alone, with ``scripts/period_forecast.tcl`` (the flow's extraction,
not sign-off's; the 909 ps run of the same script gives +76.9 ps at ``coef_ready`` against
sign-off's +75.1 ps in run 25).

.. table:: Failing setup endpoints at 800 ps, SS, by unit (layout of run 26)

   ============  =========  ========  =========  ============  ==================================
   unit          endpoints  WNS (ps)  TNS (ps)   hold buffers  fix chosen
                                                 on the paths
   ============  =========  ========  =========  ============  ==================================
   lanes (6)     406        -55.1     -7,990.0   17            Vt and sizing from synthesis at
                                                               800 ps; bank read to write data
   basis_gen     133        -60.1     -2,461.6   0             Vt and sizing from synthesis
   solver        193        -60.7     -3,184.1   6             Vt and sizing (FMA products to
                                                               magnitude); RTL stage for
                                                               ``coef_ready``, below
   job_arbiter   3          -13.3     -18.8      0             sizing
   reg_file      3          -9.7      -12.9      0             sizing
   ============  =========  ========  =========  ============  ==================================

738 endpoints fail, and 23 hold buffers stand on their worst paths. The worst paths are the
FMA's ``product_low_1`` to ``magnitude_2`` (-60.7 ps), the basis generator's order-5 and
order-7 products (-60.1, -58.9 ps) and the lanes' bank read and product to ``bank_write_data``
(-55.1 ps). All are logic between registers in a layout whose cells are 1.07% SLVT, so the
plan closes them with cells: synthesis is given the 800 ps constraints, and placement repair
and the tree keep the flow of 1.2.

.. table:: Port groups at 800 ps, SS (layout of run 26), against the absolute budgets

   ================  ==============  ==========  ====================================================
   group             budget          slack (ps)  worst path
   ================  ==============  ==========  ====================================================
   cap inputs        320 ps          +241.6      ``cap_basis_i[2]`` to ``u_capture.pair_in[50]``
   cap outputs       320 ps          +287.2      ``u_capture.cap_req`` to ``cap_req``
   coef_ready        410 ps          -28.8       ``coef_ready`` to ``u_solver.sequencer.state[0]``
   coef outputs      410 ps          +194.9      ``u_solver.coef_port.coef_i[8]`` to ``coef_i[8]``
   reg inputs        2.0 ns          +2,736.2    ``reg_addr[2]`` to ``u_reg_port.request_address[2]``
   reg outputs       2.0 ns          +2,697.8    ``u_reg_port.reg_error`` to ``reg_error``
   ================  ==============  ==========  ====================================================

``coef_ready`` is the one path that cells cannot close: from the port buffer it runs through
eight gates of the sequencer's next-state logic to ``state[0]`` (-28.8 ps) and ``state[1]``
(-21.7 ps), across the block from the east edge. Its other endpoints had +46 ps and more at
800 ps (the coefficient port's registers, then the solver status, ``ABANDONED`` at +90.2 ps and
the arbiter's wait register at +143.1 ps). The fix is an RTL change inside the coefficient
port, which stands beside the east pins, with every pin and register cycle unchanged:

- ``coef_ready`` now drives only the coefficient port's registers: the output registers and
  their load enables, the read index, and three new registers, the last transfer of a set
  (``finished``), a wait cycle (``waiting``) and an abandon that no last transfer completes
  (``abandon_recorded``).
- The sequencer leaves its output state on the registered last transfer, one cycle later, and
  presents the state that it would have had (``state`` is ``IDLE`` where ``state_held`` is
  ``OUTPUT`` and ``finished`` is set). The solver's busy, done and output-started status is
  corrected the same way, so the arbiter sees the end of a set in the same cycle as before.
- ``ABANDONED`` is the held bits ORed with ``abandon_recorded``, so it reads 1 from the cycle
  after the abandon, and a write that acts at the edge ending that cycle clears it, as the
  interface specification states.

This is the one RTL change of 1.3; it adds no cycle in the windows that the architecture fixes
(the sweep counter to the multiplier inputs, a bank read to its write-back), since neither path
goes through the coefficient port. The bench of the locked testbench passes on it with the same
figures (``bench_set_cycles`` 42,731).

SLVT: the limit is 32% of the block's placed cells, tap cells, tree and hold buffers included.
The plan lets synthesis and repair choose SLVT cells, and caps each unit at 20% of its own
cells: the lanes (bank read to write data, through the SRAM read paths), the basis generator
and the solver's FMA (normalize and round) are where they go. The forecast of the requirements,
that the FMA and the SRAM read paths compete for the budget, is watched in the share by unit of
each run.

Clock slew: 1.2's worst clock-path transition was 108.3 ps at SS at the ICGx3 of capture RAM
2. Both grades' constraints now limit clock paths to 85 ps (``set_max_transition
-clock_path``), which the tree of release 1.1 met (84.1 ps worst at SS). Every SRAM gate is an
ICGx5, and the clock report fails on any pin of the tree over the limit, at each corner and
mode.

IR drop: at 1.25 GHz the Liberty power of 1.2 (51.6 mW) scales to 58.6 mW and the SRAMs stay
at 40 mW in the drop analysis, 98.6 mW against 91.6 mW (the locked limits' comment gives
98.7 mW). A static drop is linear in the currents, so scaling the drop of run 26 by the cell
power's ratio (1.136) bounds it: 2.34% on VDD and 2.84% on VSS against 3%. At the power goal
of 103 mW, with 63.0 mW of cell power, the same bound reaches 3.05% on VSS, so the grid is kept
as it is and the drop of the first layout is read before its power is spent further.

Run 28: the first layouts of both grades
========================================

Both grades were built from commit 84ca7aa side by side at four threads (seven in routing).
Synthesis with the 800 ps constraints gave 43,505 cells, 4.2% of them SLVT (the solver 5.9%,
the lanes 4.0 to 4.9%, the basis generator 4.8%), and its estimate missed 800 ps by 9 ps. At
detailed placement, with ideal clocks, the 1250 grade had +10.3 ps; after the tree and its
repair +40.9 ps, and at global route +29.4 ps with a single track over capacity on one M2
gcell edge, which detailed routing cleared.

Three trees came before this one. Hung on their feed nets directly, the SRAM gates slowed
those nets to 97 ps at SS, over the new 85 ps limit. A buffer of its own for each gate, beside
its leaf's buffer, left 88 to 94 ps on the feed nets, which a root-sized driver brought to
87 ps. The tree's slew aim, lowered from 75 to 70 ps, then left no clock pin over 85 ps at
global route in either grade.

.. table:: Run 28, 1250 grade, whole sign-off and own steps (commit 84ca7aa)

   ==============================  =====================  =====================
   figure                          1.2 (run 26, 909 ps)   1250 grade (800 ps)
   ==============================  =====================  =====================
   verdict                         SIGNOFF PASS           SIGNOFF PASS, 28 checks
   setup, func SS                  +49.3 ps               +26.7 ps
   setup, shift SS                 +173.0 ps              +183.7 ps
   hold, FF                        +8.3 ps                +8.5 ps
   trunk timing, func              +48.0 / +8.0 ps        +26.1 / +8.2 ps
   trunk timing, shift             +156.5 / +11.8 ps      +176.8 / +10.8 ps
   power on the workload           91.6 mW                99.1 mW (limit 103)
   static IR drop, worst rail      2.50%                  2.68%
   worst clock slew, SS / FF       108.3 / 51.1 ps        73.8 / 46.6 ps
   SLVT share, final netlist       1.07%                  8.47%
   placed cells                    52,949                 54,808
   ==============================  =====================  =====================

Sign-off's worst setup path ran from a bank read register of lane 0 (``read_data[0]``) to
``bank_write_data[13]``, and two hold buffers (``hold12083``, ``hold12846``, 56 ps at SS)
stood on it, ahead of the inverter that feeds both the lane's adder and the solver's read
buffers. Only the read buffers needed them: at FF their hold slack was +35.2 ps with the
buffers, while the lane's own endpoints had +92 ps and more. On sign-off's parasitics 101
endpoints lay within 60 ps of failing setup, and 7 hold buffers stood on their worst paths,
all in the lanes.

Run 29: hold buffers off the critical paths, both grades signed off
===================================================================

The ECO stage now feeds from ahead of a chain of hold buffers every load that does not need
its delay, where the chain stands on a path within 80 ps of failing setup in the flow's
extraction (about 16 ps more than sign-off's). In the 1250 layout it found 10 such buffers,
moved 3 loads and copied 2 gates, among them the inverter behind ``read_data[0]`` of lane 0,
and routed 20 nets again; the 1100 layout had none and is left as routed. Both grades were then
signed off side by side with the record flag, from the layouts of commit 8cca7f0 (the runs
took about 38 GB of memory together), and every own step passed on both layouts.

.. table:: Run 29 against release 1.2 (run 26)

   ========================================  =================  =================  =================
   figure                                    1.2 (909 ps)       1100 grade         1250 grade
   ========================================  =================  =================  =================
   verdict                                   SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
   setup WNS, func SS                        +49.3 ps           +32.1 ps           +33.6 ps
   setup WNS, shift SS                       +173.0 ps          +226.6 ps          +184.4 ps
   hold WNS, FF                              +8.3 ps            +9.3 ps            +8.5 ps
   trunk timing, func setup / hold           +48.0 / +8.0 ps    +31.3 / +7.1 ps    +35.0 / +8.2 ps
   trunk timing, shift setup / hold          +156.5 / +11.8 ps  +222.3 / +10.2 ps  +177.4 / +10.8 ps
   ``coef_ready`` setup, block               +75.1 ps (run 25)  +153.0 ps          +72.8 ps
   power on the workload (estimate)          91.6 mW            91.7 mW            99.1 mW
   IR drop VDD / VSS (estimate)              2.06% / 2.50%      2.06% / 2.50%      2.22% / 2.68%
   SLVT share, synthesis / final             -- / 1.07%         1.98% / 4.43%      4.21% / 8.47%
   worst clock-path slew, SS / FF            108.3 / 51.1 ps    74.1 / 45.0 ps     73.8 / 46.6 ps
   Liberty views against the block           2.6 ps             3.0 ps             2.2 ps
   hold buffers in the netlist               7,569              7,970              8,556
   hold buffers on paths under 60 ps         --                 0                  2
   placed cells, utilization                 52,949, 53.3%      52,912, 53.1%      54,808, 53.8%
   ========================================  =================  =================  =================

Hold buffers on setup-critical paths are counted by ``scripts/period_forecast.tcl`` with
sign-off's parasitics at SS (``CRITICAL_PS=60``): 87 endpoints of the 1250 grade lie within
60 ps of failing setup and 2 hold buffers stand on their worst paths, against 7 in run 28; the
1100 grade has 91 such endpoints and none. The two that remain feed loads that need their
delay.

The 1250 grade's worst setup path is now the basis generator's order-5 product
(``power4[2]`` to ``order5_low_i[16]``, +33.6 ps), followed by the FMA's product
(``b_0[14]`` to ``product_high_1[28]``, +36.1 ps). The new paths of the coefficient port
keep +44.8 ps from ``finished`` (through the sequencer's corrected state to the solver's request
data), and ``coef_ready`` +76.2 ps at SS. The 1100 grade's worst paths are the basis
generator's order-7 and order-5 products (+32.1 ps); it is 17 ps below 1.2's because synthesis
and the tree were built anew (the tree's slew aim is 70 ps), and meets its limit.

.. table:: SLVT cells by unit, final netlists of run 29

   ======================  ====================  ====================
   unit                    1100 grade            1250 grade
   ======================  ====================  ====================
   lanes (6)               563 of 14,639, 3.8%   1,300 of 15,165, 8.6%
   solver                  650 of 11,364, 5.7%   1,223 of 11,735, 10.4%
   basis generator         224 of 7,229, 3.1%    480 of 7,528, 6.4%
   crossbar                133 of 5,342, 2.5%    399 of 5,333, 7.5%
   capture                 8 of 854, 0.9%        57 of 849, 6.7%
   job arbiter             22 of 1,220, 1.8%     66 of 1,232, 5.4%
   register port           40 of 211             78 of 210
   repair buffers          646 of 2,098          948 of 2,136
   ======================  ====================  ====================

No unit comes near its 20% cap. The solver, whose FMA holds the normalize and round, takes the
largest share in both grades, and the lanes, whose worst paths start at the bank read
registers behind the SRAMs, the second. Every figure through an SRAM (the lanes' read paths,
power, IR drop) rests on the macros' typical-only views and is an estimate.

Power by part, mW: SRAMs at 4 mW 40.00 and 40.00; lane banks (Liberty) 30.88 and 34.91;
flip-flops 8.69 and 9.93; other cells 7.76 and 9.27; clock buffers 3.37 and 3.98; capture RAMs
(Liberty) 0.65 and 0.66; clock gates 0.34 and 0.38; for the 1100 and the 1250 grade. The 1250
grade's Liberty power (59.1 mW) is 1.15 times the 1100 grade's (51.7 mW).

The default mutant draw of the 1.3 RTL catches 27 of 30 and 18 of 20, and the seed 2 probe 25
of 30, with the survivors of 1.2 in both. What was not run: a bench on the netlists at 800 ps
(the lockstep runs at 800 ps on the RTL).

Run 30: the release run
=======================

``make signoff`` on a clean checkout of commit e7879d6, with an empty build folder and an empty
HOME, built both grades side by side and ended SIGNOFF PASS with the release bars for each (28
checks, the record of run 29 included). All 12 own steps passed on both layouts, and the pins
of the two LEFs compared equal. Both final DEFs are equal to those of run 29 byte for byte, so
the figures of run 29 stand for the release.
