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
