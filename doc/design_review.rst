======================
Quarto-ACE plan review
======================

The plan of Quarto-ACE was reviewed against the requirements before any
design work. The reviewers worked concrete cases through the plan and reported
only faults that they could show. A first review found R1 to R13 and a second
review of the corrected plan found S1 to S6. The specification and the
interface specification carry every fix. A later change
to the architecture gets the same review. The change of release 1.1, the
abandon of a stalled set of a disabled job type, was reviewed on the
requirements and the changed documents alone, and that review found T1 to T15.
S4 gives the rule of release 1.0, which T1 to T3 and T9 to T11 replace. The
change of release 1.2, the SRAM clocks gated to their accesses, was reviewed
in the same way, and that review found U1 to U12. The plan of release 1.3, the
1.25 GHz grade and its change to the coefficient port, was reviewed on the
requirements, the two specifications and the plan of the grade's run record
alone, with every budget recomputed at 800 ps, and that review found V1 to
V16. The plan of release 1.4, the compact derivative, was reviewed on the
requirements, the two specifications and the derivative's plan alone, with the
density, the routing supply, the pin pitch, the IR estimate and the west,
east and north budgets recomputed, and that review found C1 to C14. The
plan of release 1.5, the memory derivative, was reviewed on the requirements,
the two specifications and the derivative's plan alone, with the held pair
worked through an abort, a disable, a core reset, a restart and a start, and
the channel supply, the power and the drop recomputed, and that review found
M1 to M10. It found no case in which a wrong pair reaches a replayed word.
For release 1.6 the verification itself was reviewed on the requirements, the
interface specification and the specification's section Verification, with
the benches and their runs, for cases at limits, errors and mode changes that
no run reached. That review found B1 to B23, of which B20 to B23 are places
where the interface specification left an outcome open.

The last column names the testbench run (``+test=NAME``), the project's own
check or the sign-off run that covers the case.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's RAM model ORs every write into the stored word and drives X
       after a cycle without a chip enable. The first capture replays X, and
       the second job replays DPD data ORed with PIM data.
     - high
     - The project has its own models of both macros. A write replaces the
       word, read data holds until the next read, and the wrapper registers
       it.
     - ``+test=workload`` (jobs of different data through the same capture
       words, bit-exact)
   * - R2
     - Bank access by the solver and the register port relied on bubbles,
       which need a running sweep. With a single job, or after the last job,
       the solve never gets its bank accesses and a coefficient read is never
       acknowledged. The gated bank-port registers of an idle lane would also
       stop.
     - high
     - While no sweep runs, the arbiter grants the bank ports directly with
       the bubble's timing. A lane's bank-port registers are clocked while
       the lane is busy or its bank is granted.
     - ``+test=single`` (one job with no second job, readback with both
       types disabled)
   * - R3
     - A full-scale tone saturates a diagonal Gram entry, because
       2,047^2 x 1,024 exceeds 2^31. The clipped matrix has a negative second
       pivot, the reciprocal square root returns NaN and 20 meaningless
       coefficients are sent.
     - high
     - Every pivot is checked before its reciprocal square root. A pivot that
       is not positive and finite, or lies outside 2^-100 to 2^100, ends the
       job with an error, no coefficients and the previous set kept, and
       ERROR records the job type and column. A sticky flag per job type records saturation. The
       reference model does the same.
     - ``+test=pivot`` (saturation flag, pivot error, no ``coef_valid``, then
       a good job)
   * - R4
     - A unit that is idle at reset keeps its clock gate closed, so the
       registers behind it never see the synchronous reset and stay X.
     - high
     - Every clock gate's enable includes the domain's synchronous reset, and
       the minimum reset length covers the gate's latch.
     - four-state reset check on the RTL and the synthesized netlist (CI)
       and on the final netlist (``make signoff``), ``+test=reset_cross``
       (random start state)
   * - R5
     - The draft size limit of 106,000 cells, with the sign-off factor of
       1.5, let 159,000 synthesized cells pass, three times the plan.
     - high
     - The limit is 70,700 cells, so synthesized logic may reach 106,000,
       twice the estimate, because synthesis settings alone move the count by
       half.
     - cell limit of the whole sign-off run (42,865 synthesized cells in
       run 5)
   * - R6
     - A capture that stops short holds ``cap_req`` and the capture buffer
       forever. A second ``cap_first`` in a capture merges two bursts. A
       consumer that holds ``coef_ready`` low blocks both job types, and
       disabling the job releases nothing.
     - medium
     - ``cap_first`` restarts the count, and the restart is counted. Clearing
       a job type's enable aborts its job at any stage until its output
       starts (S4) and frees its half. STATUS shows a stalled capture or
       output. A set whose output has started waits for its consumer, and
       only a core reset releases it.
     - ``+test=abort`` (short capture then disable, restart, ``coef_ready``
       held low then disable), ``+test=single`` (stall status)
   * - R7
     - A register read of a spare bank word in the cycle the solver writes it
       is a read and a write of one address. A readback that overlaps the
       next solve returns a mixed set. A setup write during a solve gives a
       result that matches neither value.
     - medium
     - The setup is copied into the job context at the capture start, and
       the solver uses only the copy. The arbiter delays a register read of a
       word written in the same cycle. Each stored set carries a sequence
       number (extended by S6).
     - ``+test=workload`` (setup rewritten during a solve), ``+test=race``
       (readback racing a solve)
   * - R8
     - Gate-level simulation from all ones, or scan shift, reads and writes
       one register-file address in one cycle, and a model that stops on it
       fails every such run.
     - medium
     - The model returns X for that read. The assertion sits in
       ``bank_ram``, active out of reset with ``test_mode`` low. The RAM
       enables are held low while ``test_mode`` is high.
     - ``+test=race``, ``+test=reset_cross`` (random start state), scan shift
       simulation through every chain of the stitched netlist (CI and
       ``make signoff``)
   * - R9
     - The regions did not fit their widths. The capture region needed
       55.4 um in 48, the gaps between banks left 3 um rows, six lanes did
       not fit, and rows under 14 um beside a macro get no tap cells.
     - medium
     - The regions are split again (capture 56 um, basis 22 um, lanes 87 um
       at a 15 um bank pitch, solver 24 um). Narrow channels carry routing
       only. The outline is sized at six lanes at RTL freeze, where the bank
       row spans 92 um (specification, sections RTL freeze and Floorplan).
     - floorplan check on the placed design (CI and ``make signoff``),
       placement checks of the whole sign-off run
   * - R10
     - The 504-bit term bus was to run east over the bank row, where the
       banks block M1 to M4 and only M6 runs east to west, 525 tracks for
       504 bits.
     - medium
     - The term bus has its own band of about 20 um beside the bank row and
       crosses the row only vertically, on M5 (on M3 and M5 between the
       banks).
     - global route and routing checks of the whole sign-off run
   * - R11
     - Selecting one of three groups in crossbar cycle 2 registers a whole
       group (168 bits) for each operand port, 1,680 flip-flops instead of
       800.
     - medium
     - Cycle 2 selects within each group and registers the three candidates
       (72 bits a port), and cycle 3 picks one of the three.
     - flip-flop count by unit at the first synthesis (run 5): 1,380 in the
       crossbar at six lanes
   * - R12
     - A ``coef_ready`` registered at the port without a buffer repeats a
       coefficient when ready rises and loses one when it falls.
     - medium
     - A two-entry skid buffer was planned first. S1 replaces it.
     - every testbench run (random ``coef_ready``, each coefficient checked
       once)
   * - R13
     - No bound was set on the crossing delay, so any ``set_max_delay`` on
       the register address and data would pass, although the handshake
       needs them settled before the synchronized request is seen.
     - low
     - Every crossing bound is at most one core period, 0.909 ns, in the
       limits.
     - constraint check of both modes in CI, crossing and exception checks
       of the whole sign-off run
   * - S1
     - With ``coef_ready`` registered, the coefficient register reacts to the
       consumer's ready one cycle late, so the port still repeats a
       coefficient or loses one whenever ready changes.
     - high
     - ``coef_ready`` drives the load enable of the coefficient output
       registers directly. It is the one port not registered at the edge,
       and its path has about 470 ps after its 410 ps input delay. There is
       no skid buffer.
     - every testbench run (random ``coef_ready``, offered coefficient held,
       each checked once), port budget check of the whole sign-off run
   * - S2
     - After an abort, the front end could still deliver a late burst for
       the old request, and the capture stored it as data of the next job.
     - high
     - Every request carries a 4-bit number on ``cap_req_id``, and the
       front end returns it on ``cap_id`` with ``cap_first``. A burst with
       another number is discarded and its pairs are counted as dropped.
     - ``+test=abort`` (late burst with an old ``cap_id``)
   * - S3
     - Legal 16-bit samples overflowed the 12-bit basis and target. An
       unscaled seventh-order term of a sample at 0.8 of full scale on I and
       Q reaches 1.68 of full scale, and 32,767 rounded to 12 bits wraps to
       -2,048.
     - high
     - Order k carries the fixed scale 2^-(k-1)/2, which keeps every term
       within the sample's own range, and terms, target and coefficients
       saturate after nearest-even rounding.
     - ``+test=race`` (case ``pim_edge``)
   * - S4
     - Clearing an enable while a set is on the coefficient bus stopped the
       set part way, so the consumer was left with a partly updated set.
     - medium
     - A set is discarded only before its output starts, which is its first
       write to the coefficient store, just before its first ``coef_valid``.
       A set that has started is completed through ``coef_last`` and stored.
     - ``+test=abort`` (disable with the first coefficient waiting and
       ``coef_ready`` low, disable during a solve)
   * - S5
     - Sign-off timing is run on the block alone, without the top level's
       wires on the reserved M7 tracks, so their coupling to the block's own
       wires is never timed.
     - medium
     - Fixed. A timing run on a copy of the routed database puts a wire on
       every reserved track, doubles its coupling for setup and removes it
       for hold. Routed up to M7 the block missed setup by 70 ps and hold by
       8 ps, so signals and clocks now stop at M6, and the block meets both
       with the trunk present (+28.4 ps setup at SS, +5.2 ps hold at FF).
     - trunk timing (``make trunk-timing``, a step of ``make signoff``)
   * - S6
     - A single sequence number written after the set cannot show a mixed
       readback. A read that begins before an update and ends after it sees
       the new number with old words.
     - medium
     - The solver writes the sequence word 0 before the first coefficient
       word changes and the new number after the last. Software reads the
       sequence word before and after the 40 words and accepts only two
       equal non-zero values.
     - ``+test=race`` (back-to-back readbacks during updates, at least one
       rejected)
   * - T1
     - The actuator takes indices 0 to 7 of a set of a disabled type, then
       holds ``coef_ready`` low, and the set is abandoned. Nothing said that
       ``coef_valid`` stays 1 within a set, so the consumer could not tell a
       gap from an abandon.
     - high
     - Within a set ``coef_valid`` stays 1 from its first offer until
       ``coef_last`` is transferred. A fall before that means an abandon or
       a core reset, and the consumer discards the set at once.
     - coefficient monitor of every 1.1 run (a fall inside a set fails
       unless the abandon rule allows it); ``+test=abandon``
   * - T2
     - The rows on a CONTROL or ABANDONED write in the cycle of an abandon
       need a write that lands in a known core cycle, which the register
       port's latency of 4 to 5 ``reg_clk`` edges does not give. The two rows
       also counted the write differently.
     - high
     - Every write is stated by the core edge at which it acts, with one
       convention for both rows. The port testbench checks a write
       acknowledged before the abandon and one requested after it, and takes
       either outcome inside the latency window.
     - ``+test=abandon`` (clear of ABANDONED at the edge of the event,
       STALL_LIMIT written while a set waits), ``+test=abandon_cases``
       (enable at the edge that ends the abandon cycle)
   * - T3
     - After an abandon in cycle t with ``coef_ready`` low, the three stated
       conditions hold again in cycle t + 1, so a model of the text records a
       second abandon.
     - medium
     - The rule requires ``coef_valid`` 1 in cycle t. A set is abandoned at
       most once, and nothing is abandoned while ``coef_valid`` is 0.
     - cycle model of the abandon rule in the coefficient monitor of every
       1.1 run
   * - T4
     - The last coefficient is taken in the abandon cycle, so ABANDONED
       depends on ``coef_ready`` in that cycle. That endpoint, far from the
       east pins, had no budget.
     - medium
     - The path from ``coef_ready`` through the abandon logic to the
       ABANDONED flip-flops is named beside the other ``coef_ready``
       endpoints, with the same 470 ps, and is timed by the sign-off.
     - sign-off slack of the 1.1 layout; ``+test=abandon_cases`` (last
       coefficient taken in the abandon cycle, ABANDONED stays 0)
   * - T5
     - A DPD set is abandoned while a PIM job waits for the solver. The text
       said STATUS.solving reads 0 afterwards, but the PIM solve starts.
     - medium
     - STATUS.output active reads 0 from t + 1. A waiting solve is started
       in t + 1, and STATUS.solving reads 1 from t + 3.
     - ``+test=abandon`` (STATUS and the PIM solve after the abandon)
   * - T6
     - A DPD set stalls with both types enabled and a PIM job waits for the
       solver. The text left open whether the stalled set's half is free, so
       a second PIM request could come or not.
     - medium
     - A half is freed at the end of its solve, which for a delivered set is
       the cycle after its last transfer, or at once when its type is
       disabled. A stalled set of an enabled type keeps its half. When both
       halves wait, half 0 is solved first.
     - ``+test=abandon`` (the DPD set waits while two PIM jobs fill both
       halves, and a new DPD job starts once a half is free)
   * - T7
     - A cleared enable takes effect in the cycle of the solver's first
       store write. The abort rule and the solver's rule gave different
       outcomes, and "about 90 cycles" gave no bound a test could use.
     - medium
     - Counted from the first cycle c in which CONTROL holds the cleared
       enable, a first store write issued in c or earlier keeps the set, and
       one due in c + 1 or later is never issued. From the first store write
       to the first ``coef_valid`` there are at least 92 cycles.
     - ``+test=abort`` (disable during a solve and while the first
       coefficient waits); the boundary cycle itself is not reached by the
       port testbench
   * - T8
     - After an abandon, software sees ABANDONED set and a stored set whose
       number it cannot tell from a delivered one, while the actuator holds
       an older set.
     - medium
     - No register is added. While the type stays disabled no new set of it
       is stored, so SET_SEQ(J) read after the ABANDONED bit and before the
       type is enabled again is the abandoned set's number. The text states
       that the store then holds a set that its consumer discarded.
     - ``+test=abandon`` (store window, SET_SEQ and SEQUENCE after the
       abandon)
   * - T9
     - DPD is disabled and enabled again before the stall bit sets, a later
       coefficient waits with DPD disabled again. The row said the set is
       abandoned only within the first run of waits.
     - medium
     - The set is abandoned in any later cycle in which the rule holds, in
       this run of waits or a later one.
     - ``+test=abandon`` (enable set again before the stall bit)
   * - T10
     - A disable whose value holds from t + 1 was said to come too late to
       keep or drop the set, although the rule holds in t + 1.
     - low
     - Such a write is too late for cycle t, and the rule is applied again in
       t + 1.
     - ``+test=abandon`` (a disable one cycle too late to stop the
       coefficient taken in that cycle), ``+test=abandon_cases``
   * - T11
     - The rule and the summary rows did not carry the last-coefficient
       exception, and "stalls" was undefined.
     - low
     - The exception is part of the rule, and the rows refer to the rule.
     - cycle model in the coefficient monitor
   * - T12
     - The text said a consumer can see part of a set only after a disable,
       but a core reset during a set also leaves one.
     - low
     - Both documents add the core reset.
     - ``+test=abandon_cases`` (core reset at the edge that ends the abandon
       cycle), ``+test=reset_core``
   * - T13
     - The plan's verification paragraph asked for every abandon case but
       listed only some.
     - low
     - It lists every row of the abandon cases.
     - ``+test=abandon``, ``+test=abandon_cases``
   * - T14
     - The core reset row said every register returns to its reset value at
       one edge, while gated registers take two more core periods.
     - low
     - Every core register holds its reset value once the core reset has
       acted, as the resets section gives.
     - ``+test=abandon_cases`` (reset values after the reset, ABANDONED 0)
   * - T15
     - The stated margin of the minimum core reset length did not
       recompute: the core chain is 24.55 ns against 29.09 ns.
     - low
     - The margins are corrected (4.54 ns at nominal clocks).
     - ``+test=reset_core`` (resets at the stated length)
   * - U1
     - Each SRAM gate was fed from the net that drives the nearest register
       leaf. Where that leaf lies behind a unit gate (for example the lane
       pipeline's, closed while no sweep runs), a solver read of a bank
       finds no read clock and returns a stale word.
     - high
     - The feed is a net of the ungated tree, with no clock gate between
       ``core_clk`` and an SRAM gate. The clock tree script searches only
       buffers and inverters of the ungated tree for it.
     - macro clock check on the final netlist (every enabled cycle gives an
       edge), every bench run on the final netlist (sign-off)
   * - U2
     - A bank's pins face a channel without rows, so a gate cannot stand
       beside its pin as the plan said.
     - medium
     - The plan gives where the gates stand: the bank's two gates in the
       first row north of the bank row, the capture gates in the capture
       channel.
     - the clock report (slew at every SRAM gate output and pin, both
       corners and modes) in ``make signoff``
   * - U3
     - No size or slew budget was given for the gate outputs, which drive
       25 fF pins off the tree.
     - medium
     - The SRAM gates are ``ICGx3`` at the capture RAMs and ``ICGx5`` at the
       banks, and the clock report measures their output and the macro pin
       at every corner and mode.
     - the clock report in ``make signoff``
   * - U4
     - ``test_mode`` reaches the gate enables untimed, so a change in the
       latch's setup window can give a short macro clock pulse, and leaving
       test mode without a reset can write scan data into a RAM.
     - medium
     - The interface specification and the integration notes require
       ``test_mode`` and ``scan_en`` to change only during a core reset or
       with ``core_clk`` stopped, and a core reset after leaving test mode.
       The plan's sentence on mid-cycle changes is corrected.
     - not simulated. Sign-off times the two modes apart, and no bench run
       changes ``test_mode``.
   * - U5
     - The clock insertion table counted 10 SRAM clock pins, while a bank
       has separate read and write clocks, so the 1.2 design has 16. The
       skew between a bank's two gates was not bounded.
     - medium
     - Both documents count 16 pins. A bank's two gates stand together and
       are fed from one net.
     - the clock report in ``make signoff``, the bank's same-address
       assertion in every bench run (a read never meets a write of its word)
   * - U6
     - The integration notes gave figures of 1.0 and 1.1 and had no section
       for release 1.2.
     - medium
     - The notes give the 1.2 release run's figures and a release 1.2
       section.
     - the release run of 1.2
   * - U7
     - Nothing stated how release 1.2 is verified to keep the function of
       1.1.
     - medium
     - The plan's verification section gives the bench runs on RTL and
       netlist, the macro clock check and the equivalence check.
     - ``make signoff``
   * - U8
     - The minimum reset note said the gate enables clear at the first edge
       of the reset, while the bank port registers sit behind a unit gate.
     - low
     - The note counts them within the step of the gated registers.
     - ``+test=reset_core`` (resets at the stated length)
   * - U9
     - The bank access text and the clock gate table gave different enables
       for the bank-port registers.
     - low
     - The text matches the table.
     - ``+test=race``, the bank's same-address assertion in every run
   * - U10
     - The integration notes said every gate opens with ``scan_en`` and
       then that the SRAM gates have no test enable.
     - low
     - Both documents say that the SRAM gates alone have their test enable
       tied low.
     - not applicable (wording)
   * - U11
     - "One edge in each access cycle" did not say which edge.
     - low
     - The plan states the rule once: the pin rises at the edge that ends a
       cycle whose enable is 1, and at no other.
     - macro clock check
   * - U12
     - Scan sees no SRAM clock edge, so a stuck SRAM gate escapes scan test.
     - low
     - Listed under Not checked in the integration notes.
     - not covered by scan. The functional bench and the macro clock check
       cover the function.
   * - V1
     - The three new registers of the coefficient port might sit behind the
       solver's clock gate, which can close in the cycle after an abandon, so
       ABANDONED and STATUS.output stalled would stay set.
     - medium
     - ``waiting`` and ``abandon_recorded`` run on the free core clock, and
       ``finished`` on the solver's clock, which runs until the sequencer has
       taken it. The specification (Coefficient port) states it.
     - ``make lockstep`` (every bench run against release 1.2, cycle by
       cycle), which refuses the two registers on the gated clock;
       ``+test=abandon``
   * - V2
     - ABANDONED's held bits must let a write at the edge after the abandon
       clear them, the opposite priority of every other flag, at an edge
       that the port bench cannot aim a write at.
     - medium
     - The held bits take the visible value with the clear applied, so the
       visible value equals that of 1.2 at every edge.
     - ``make lockstep``, which compares the ABANDONED value in every cycle
       and refuses the held bits set ahead of the clear
   * - V3
     - How an abandon reaches the sequencer and what feeds the stall count
       were not stated, and either could move a cycle.
     - medium
     - The abandon reaches the sequencer and the solver status directly
       from the arbiter, as in 1.2, and the stall count takes ``waiting``,
       which is the arbiter's former wait register moved into the port.
     - ``make lockstep``; ``+test=abandon_cases`` (STALL_LIMIT = 0)
   * - V4
     - The change adds paths that the forecast never timed, from the east
       edge into the solver, the arbiter and the register file.
     - medium
     - Sign-off times them. In run 29 at 800 ps: from ``finished`` +44.8 ps
       (to the solver's request data), from ``waiting`` +395.6 ps, from
       ``abandon_recorded`` +389.7 ps, from ``coef_ready`` +76.2 ps.
     - whole sign-off of the 1250 grade (run 29)
   * - V5
     - The 1100 grade is a new implementation in 1.3, which the plan did not
       schedule.
     - medium
     - Both grades are built and signed off from the 1.3 RTL side by side.
       The SRAM gate cells are sized by the flow, not by the RTL.
     - ``make signoff`` (both grades), run 29
   * - V6
     - Nothing showed that an 85 ps clock-path limit can be met with the 16
       SRAM gates.
     - medium
     - The gates are ICGx5, each fed through a buffer of its own, the tree
       aims at 70 ps. Worst pin in run 29: 73.8 ps at SS in the 1250 grade.
     - clock report at every pin, corner and mode in ``make signoff``
   * - V7
     - The IR estimate was called an upper bound, but scaled by the block
       power instead of the cell power, and at the 103 mW goal VSS would
       reach 3.05%.
     - medium
     - The plan bounds it by the cell power (2.84% on VSS) and reads the
       drop of the first layout: 2.68% in run 28.
     - sign-off ir check of the 1250 grade
   * - V8
     - The trunk timing at 800 ps was not forecast.
     - medium
     - It is an own step of both grades: 1250 func +26.1 / +8.2 ps, shift
       +176.8 / +10.8 ps in run 28.
     - ``make trunk-timing`` in ``make signoff``
   * - V9
     - The SRAM figures at 800 ps rest on typical views and were not marked
       as estimates.
     - medium
     - The run record marks every figure through an SRAM as an estimate.
       Sign-off checks the macros' minimum period and pulse width.
     - sign-off slack (pulse width) of both grades
   * - V10
     - The clock gate enables at 800 ps were not forecast.
     - low
     - In run 29 the worst gate enable has +132.8 ps and the worst SRAM gate
       enable +143.0 ps at SS.
     - sign-off slack (gating checks)
   * - V11
     - ``scan_en`` would have 536 ps to reach every scan enable in the
       functional mode unless the mode holds it.
     - low
     - The functional constraints hold ``scan_en`` and ``test_mode`` at 0.
     - sign-off sdc check
   * - V12
     - No slack was given for the crossing bound of 0.8 ns.
     - low
     - Run 29: +610.8 ps core to register, +619.8 ps register to core.
     - sign-off slack of both grades
   * - V13
     - The power goal's comment gives 98.7 mW, where the arithmetic gives
       98.6 mW.
     - low
     - The limit (103 mW) stands. The run record gives 98.6 mW and the
       comment's figure.
     - not applicable (wording of a locked file)
   * - V14
     - The SLVT allocation read both as a share of each unit and of the
       block.
     - low
     - The plan caps each unit at 20% of its own cells within 32% of the
       block's cells.
     - SLVT share by unit in the run record
   * - V15
     - Figures of 909 ps remained in both specifications, and the bench ran
       only at 909 ps.
     - low
     - Both specifications give the figures of both grades. The lockstep
       runs every bench run at each grade's period, and the power workload
       runs at 800 ps on the 1250 netlist.
     - ``make lockstep`` at 909 and 800 ps, sign-off power
   * - V16
     - The forecast was correlated with sign-off on two different layouts.
     - low
     - On the layout of run 28, the forecast with sign-off's parasitics
       gives sign-off's worst setup to 0.1 ps (+26.7 ps).
     - ``scripts/period_forecast.tcl`` on run 28
   * - C1
     - The requirements fix 46% starting utilization at RTL freeze, and the
       compact plan starts at 60.05%.
     - high
     - The compact derivative has its own locked limits, whose die-area goal
       (18,381 to 18,382 um2) is the 60% outline. The two grades keep 46%.
       The floorplan check takes the target of each configuration.
     - sign-off goals of the compact configuration, ``make check-floorplan``
   * - C2
     - The term bus loses its 20 um band and gets no track budget, and the
       839 nets measured are not its long wires.
     - high
     - Measured at global route: the 504-bit bus from the basis generator to
       the crossbar has 575 nets and 13,087 um (565 and 12,805 um in run 30),
       the lane inputs 488 nets and 9,419 um (556 and 11,415 um). M4 is the
       busiest layer at 36.4% and M6 at 28.8%, with no gcell over what
       detailed routing can fill. The crossbar's paths meet setup.
     - global route and sign-off slack of runs 31 to 33
   * - C3
     - Each gap between pairs faces the pins of two banks, so the hot spot of
       run 30 may move into the gaps, and the capture channel narrows.
     - high
     - The tightest gcell lies under the capture stack at the south edge
       (100% in run 33), not in a gap. The router left no fault.
     - global route and sign-off routing of run 33
   * - C4
     - The plan said the tree and the hold buffers were both on top of and
       inside the placed area, and the grade's density in the rows outside
       its band was 54.9%.
     - medium
     - The placed area of run 30 holds them (about 750 um2), and the table
       gives both densities of the grade. Run 33 measured 67.5% of the rows.
     - ``make clock-report`` (utilization line)
   * - C5
     - The strips south and north of the capture stack are under 14 um, so
       the rule of no rows in such gaps would take 956 um2 of rows.
     - medium
     - The rule is for gaps between macros. The strips to the south and
       north edges hold rows that run across the block with their taps. The
       floorplan check now treats them so.
     - ``make check-floorplan``, sign-off placement (taps)
   * - C6
     - The routing supply was scaled with the core, while the macros' M2 to
       M4 blockage does not shrink and the via stacks are denser.
     - medium
     - Run 33 measured 2,052,677 tracks and 30.6% usage, M3 at 33.8%.
     - global route of run 33
   * - C7
     - The IR estimate holds for the interior at average density and leaves
       out local peaks, the edges and the power.
     - medium
     - Run 33: VDD 2.68% at bank 1 and VSS 2.50% at bank 0 at 91.7 mW. The
       VDD drop exceeds the estimate of 2.08%, because its worst point lies
       at an SRAM's supply pins. Both rails stay within 3%.
     - sign-off ir of the compact configuration
   * - C8
     - No plan was given for the 85 ps clock-path limit or for the SRAM gate
       feeds in the shared gaps.
     - medium
     - The tree stage is that of the grades. Run 33: worst clock-path slew
       70.2 ps at SS and 56.0 ps at FF, on every pin of the trees.
     - ``make clock-report``
   * - C9
     - The first straps stood 0.24 um and 0.05 um from the die edges, so
       copies side by side would bring one block's VSS within 0.29 um of the
       next block's VDD.
     - low
     - The straps start at 3.920 um and stand 3.12 and 2.738 um inside the
       edges.
     - floorplan and grid of run 33, sign-off grid
   * - C10
     - The north pins leave the middle half of the edge, chain 11's pins sit
       2.6 um from ``core_clk``, and group scaling does not by itself keep
       order and spacing.
     - low
     - The specification states the compact positions. The floorplan stops on
       a pin out of the map's order, off its tracks, under one track from its
       neighbour or in a halo.
     - floorplan stage, ``make lef-compare LEF_COMPARE_MODE=positions``
   * - C11
     - The port budgets hold, with less margin at the east strip.
     - low
     - Run 33 at SS: west inputs +374.1 ps, east outputs +251.2 ps,
       ``coef_ready`` +143.9 ps, north inputs +2,732.0 ps, port register
       skew 10.6 ps.
     - ``make view-timing``, sign-off slack and port skew
   * - C12
     - The grades' floorplan would fit in width with a 14 um capture channel,
       so the plan's reason was wrong.
     - low
     - The specification gives the reason as row area (about 11,300 um2, 73%
       for the cells of run 30).
     - not applicable (wording)
   * - C13
     - The abutted bank pairs need a defined halo, a legality result and a
       grid connection at the shared edge.
     - low
     - Each bank keeps its 2 um halo outside the pair. Sign-off found the
       macros inside the die, on the grid and overlapping nothing, and every
       supply pin on the grid.
     - sign-off macros and grid of the compact configuration
   * - C14
     - Both specifications said that every configuration has the same outline
       and pins, and called the strap track the second after a reserved one.
     - low
     - Both name the compact derivative and its pins. The strap centre is the
       first free track after a reserved one.
     - not applicable (wording)
   * - M1
     - The power table adds each SRAM's 4 mW to its Liberty power, and the
       plan does not say that this is the rule of the 87 mW limit.
     - medium
     - The specification states the rule: sign-off's workload power, every
       cell and macro from its Liberty view and each SRAM's 4 mW on top, as
       for the grades' limits (91.7 mW less 8 mW).
     - sign-off power of the memory derivative
   * - M2
     - The derivative departs from the requirements' four 256x64 capture
       SRAMs without saying so.
     - medium
     - The specification names the departure and its reason (the SoC's
       memory list), and keeps the requirements' capture memory for the
       grades and the compact derivative.
     - not applicable (wording)
   * - M3
     - No run stores an odd number of pairs and then restarts, aborts or
       resets, so a hold enable taken from the count would pass the bench.
     - medium
     - A capture-path bench runs both organizations side by side on every
       case of the held-pair table, with an odd count when the case strikes,
       a register access in the next cycle and a completed job checked bit
       for bit.
     - ``make capture-cases`` and its bad inputs in ``make check-cases``
   * - M4
     - The SRAM clock check, the RAM model, the floorplan check and the
       sign-off configuration are built for four capture RAMs.
     - medium
     - The checks find the macros by their masters (14 SRAM clock pins in the
       derivative), the project has its own 256x128 model, and the derivative
       has its own sign-off configuration with the locked limits.
     - ``make macro-clock``, ``make check-floorplan``, sign-off of the
       memory derivative
   * - M5
     - The replay latency (t + 3) reads as one cycle more than section
       Memories gives.
     - low
     - The specification states that the capture unit registers the replay
       request in both organizations, so the read is issued in t + 1, and
       that the select registers load only on a replay request.
     - ``make lockstep`` of the derivative against release 1.4
   * - M6
     - The hold register is clocked in scan shift, and functional use could
       resume after scan without a core reset.
     - low
     - The specification states when the hold gate opens (its reset input is
       tied low), and the interface specification requires a core reset
       before functional use after scan, which holds for both organizations.
     - not applicable (wording)
   * - M7
     - The scan chains are 64 flip-flops shorter, so ``scan_out`` in shift
       differs from the grade.
     - low
     - The claim of equal behaviour is limited to functional use.
     - scan shift of the derivative over 12 chains
   * - M8
     - The channel supply uses the grade's 88 um box, and the demand leaves
       out the half select, the second write data source and the hold
       register inputs.
     - low
     - The specification gives the 84 um supply and the new nets, with a
       bound of 58% on M5.
     - global route of the derivative's first layout
   * - M9
     - The power text miscounts the flip-flops, the activity and the bank
       distances.
     - low
     - Corrected: 64 fewer flip-flops, 2.4% and 1.2% of the cycles, 28 to
       52 um.
     - not applicable (wording)
   * - M10
     - The interface specification and the tables of memories, clock gates
       and checks do not name the derivative.
     - low
     - Both specifications name it, with rows in the memory and SRAM clock
       gate tables.
     - not applicable (wording)
   * - B1
     - A disable while the job waits for the lanes, accumulates or waits for
       the solver. No run cleared an enable in these stages, and a design that
       leaves the capture buffer full after such an abort would stop all later
       captures.
     - high
     - Test added. The specification already gives the outcome of each stage.
     - ``+test=stages``, bad inputs ``bench_sweep_not_aborted``,
       ``bench_abort_misses_solve_wait``
   * - B2
     - A disable in each cycle around the 1,024th pair (c from t - 1 to t +
       6). No abort came within 200 cycles of a last pair, and the abort must
       win over the stage that ends.
     - high
     - Test added, with the fall of ``cap_req`` and the DROPPED count in each
       position.
     - ``+test=stages``, bad inputs ``bench_abort_keeps_buffer_full``,
       ``bench_request_falls_late``
   * - B3
     - A disable in the cycle of the first store write and in the cycle before
       it, the only boundary between a delivered and a discarded set.
     - high
     - Test added with a timed write aimed by the fixed job latency.
     - ``+test=stages``, bad inputs ``bench_abort_misses_first_store``,
       ``bench_abort_after_output_start``
   * - B4
     - A register reset while a coefficient window read waits in the core,
       which would hand a stale word to the next access if the bridge kept it.
     - high
     - None. A window read waits in the core for a few cycles only, and a
       register reset needs three register edges before the request falls, so
       no input at the ports reaches this case.
     - not covered (not reachable from the ports)
   * - B5
     - The capture request number wraps from 15 to 0. No run passed request 8.
     - high
     - Test added, with a late burst of request 15 after the wrap.
     - ``+test=stages``, bad input ``bench_request_number_skips_zero``
   * - B6
     - A core reset while a window read waits in the arbiter.
     - medium
     - None. As for B4, the read cannot be held waiting from the ports; the
       survivor ``reg_file.v:273`` rests on the same argument.
     - not covered
   * - B7
     - A register window read that meets a solver write of the same word
       within the hazard window.
     - medium
     - None. The interface specification gives the outcome but no port cycle
       at which the read reaches the arbiter, so the read cannot be aimed at
       the three-cycle window.
     - not covered; survivor ``job_arbiter.v:330``
   * - B8
     - A flag clear that acts in the cycle of a new ERROR, SATURATION,
       RESTARTS or DROPPED event. Only ABANDONED was tested at that edge.
     - medium
     - None. The ports give no cycle for the recording of these events, so a
       one-cycle shift is not visible, and the specification's ordered
       outcomes are checked instead.
     - not covered
   * - B9
     - The pair after the 1,024th, and the exact cycle in which ``cap_req``
       falls.
     - medium
     - Test added: 1,026 pairs back to back, ``cap_req`` 0 from t + 2, DROPPED
       2.
     - ``+test=stages``, ``+case=abort_word`` (capture-path bench)
   * - B10
     - ``cap_first`` without ``cap_valid`` in an accepted burst.
     - medium
     - Test added with the matching and another request number.
     - ``+test=stages``, bad input ``bench_first_without_valid``
   * - B11
     - A disable that acts in the cycle after a capture of the same type is
       decided, so that ``cap_req`` is 1 for one cycle.
     - medium
     - Test added, with the answering burst dropped and counted.
     - ``+test=stages``, bad input ``bench_abort_lost_at_capture_start``
   * - B12
     - A core reset during a solve before its output, and between its store
       writes.
     - medium
     - Test added, with a register read in the first register cycle after each
       reset.
     - ``+test=stages``
   * - B13
     - A register request raised during a register reset, or held across one
       in each phase of the access.
     - medium
     - Test added.
     - ``+test=stages``, ``+test=reset_reg``, ``+case=reg_reset_word``
   * - B14
     - Functional use after scan shift.
     - medium
     - None in the functional bench, which holds ``test_mode`` and ``scan_en``
       low. The interface specification requires a core reset before
       functional use, and the reset from a random start state
       (``+test=reset_cross``) stands for the state that scan leaves.
     - ``+test=reset_cross`` (random start)
   * - B15
     - A setup write that meets a capture start.
     - low
     - None. The interface specification allows either scale for a write
       within the latency window, so only the ordered outcomes can be checked,
       as they are.
     - not covered
   * - B16
     - Error responses and the reserved word while a capture, a sweep, a solve
       or an output runs, with a set stored.
     - low
     - Test added while a set is held and a sweep runs. Captures and solves
       alone are not covered.
     - ``+test=stages``
   * - B17
     - Counters at their ends: RESTARTS at 0xFFFF, DROPPED and SEQUENCE at
       2^32, the stall counters.
     - low
     - None. RESTARTS saturation needs 65,536 restarts, and the 32-bit
       counters cannot be reached from the ports.
     - not covered
   * - B18
     - The abandon of coefficient 0.
     - low
     - Test added: the set is abandoned 102 cycles after coefficient 0 is
       first offered.
     - ``+test=stages``
   * - B19
     - A pair in the first cycle of ``cap_req``, with the request number
       predicted.
     - low
     - Test added.
     - ``+test=stages``, bad input ``bench_first_cycle_pair_lost``, capture-
       path mid-burst cases
   * - B20
     - The text defined STATUS.capture stalled by the time since ``cap_req``
       rose, which a larger STALL_LIMIT would clear. The RTL keeps the bit
       until ``cap_req`` falls.
     - medium
     - The interface specification states that only the fall of ``cap_req``
       clears the bit, as for STATUS.output stalled.
     - ``+test=stages``, bad input ``bench_capture_stall_follows_limit``
   * - B21
     - The read data of a successful write was not stated.
     - low
     - The interface specification states 0, and every write of every run is
       checked.
     - every run, bad input ``bench_write_returns_data``
   * - B22
     - DROPPED for the pairs in the cycle of a disable and the next was stated
       only across two sections.
     - low
     - The row of the table Disable by stage states that a pair taken in cycle
       c is discarded uncounted and later pairs are counted.
     - ``+test=stages``, bad input ``bench_disable_pair_counted``
   * - B23
     - Which half the next job takes after an abort was not stated.
     - low
     - The interface specification states the rule of the specification
       (section Job flow). The next capture takes half 0 when it is free, else
       half 1, which shows at the ports in the order in which two waiting jobs
       are solved.
     - not covered. ``+test=abandon`` checks that the job in half 0 is solved
       first, but no run frees both halves before a capture.
