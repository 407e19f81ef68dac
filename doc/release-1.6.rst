============================
Quarto-ACE 1.6 release notes
============================

Release 1.6 changes the benches and the checks, not the design. The RTL, the constraints, the
flow and the SRAM models are those of release 1.5, so the four configurations (the grades
``quarto_ace`` at 1.1 GHz and ``quarto_ace_1250`` at 1.25 GHz, the compact derivative
``quarto_ace_compact`` and the memory derivative ``quarto_ace_ram128``) have the synthesized
netlists, final DEFs and views of release 1.5. The sign-off bench now reaches the limits and
stage ends that no run reached before, the capture-path bench strikes in mid-burst in every
cycle position of a capture word, and every survivor of twelve mutant draws is answered by a
test, a proof or a written argument.


What changed and why
====================

Release 1.5 left three weaknesses of the verification: a probe draw with seed 4 caught 23 of
30 mutants with its survivors unanswered, the capture-path bench struck only with the pair
count steady and reached the first register access after a core reset 49 to 66 cycles late,
and the sign-off bench took about 50 s over its runs, above the sign-off command's guidance
of 40 s. Release 1.6 makes these changes:

* The testbench's waits loop on events of shared variables only. The simulator copies a task
  into every call site, and a wait on a local variable was a trigger of its own at each of
  about 330 sites, evaluated in every time step. The logs of all eleven runs of 1.5 are
  unchanged but for a line number, and the runs take 15 s instead of 51 s.
* A twelfth run of the sign-off bench, ``+test=stages``, drives the capture bus and the
  register pins one core cycle at a time. It checks a disable in each cycle around the
  1,024th pair and in each stage of a job up to the first store write, the request number's
  wrap, a pair in the first cycle of ``cap_req`` and ``cap_first`` without ``cap_valid``,
  STATUS.capture stalled after a larger STALL_LIMIT, register requests in and across a
  register reset, core resets during a solve and between its store writes, error responses
  while a set is held, and the abandon of coefficient 0. Every write of every run must
  return ``reg_rdata`` 0.
* The numeric run adds the vector ``dpd_quadrature``, a full-scale tone at a quarter of the
  sample rate whose odd-distance Gram entries clip in their imaginary parts. The register
  reset run holds a request through a register reset, and the abort run checks the counters
  after a write elsewhere and fails when a PIM set that its disable must drop is delivered.
* Thirteen bad inputs of the RTL (``make bench-cases``, in ``make check-cases``) must each
  fail a bench run with their own message.
* The capture-path bench adds four mid-burst runs (abort, disable, core reset and register
  reset), with the front end answering each request in its first cycle, a strike in each
  cycle position of a capture word, each reset at its minimum length, the first register
  access and capture pair in the first cycle that the interface specification allows, and an
  account of the capture bus kept from the pins. Six new bad inputs, each with its own
  message.
* The lockstep of the memory derivative against release 1.4 also runs the capture-path
  bench's abort and disable cases, and requires a held pair at an abort, a disable and a core
  reset.
* ``make proofs`` (in ``make signoff``) proves with SBY that surviving mutants change no
  output, on the mutated module or its smallest cone, and two proofs on caught mutants must
  find a counterexample (in ``make check-cases``). ``make mutant-draws`` runs the default draw
  and seeds 2 to 6 at both capture words, and ``scripts/draw_table.py`` writes their table.
* The interface specification states four outcomes that it left open: a larger STALL_LIMIT
  leaves STATUS.capture stalled at 1 until ``cap_req`` falls, a write returns ``reg_rdata``
  0, a pair taken in the cycle of a disable is discarded uncounted, and the half that a job
  takes after an abort is free. Each is the outcome of the 1.5 RTL.

An independent review of the verification (B1 to B23 in the review table) listed the cases
at limits, errors and mode changes that no run reached. Sixteen are now tested, three were
wording, and the rest are listed with their reasons. No new test found a fault in the RTL.


Runs and checks of 1.5 and where they stand
===========================================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - 1.5 run or check
     - in 1.6
   * - sign-off bench, workload run
     - unchanged stimulus, throughput figure, power activity and SRAM clock edge count
   * - single, pivot, race, reset_core, reset_cross, abandon and abandon_cases runs
     - unchanged, with every write's read data checked
   * - numeric run
     - the same cases and one more job, the vector ``dpd_quadrature``
   * - abort run
     - the same cases, with the counters checked after a write to STALL_LIMIT and the PIM set
       of its disable required to be dropped (the 1.5 bench only noted it)
   * - reset_reg run
     - the same cases, with a request held through a register reset while pending and while
       acknowledged
   * - --
     - new stages run (twelfth run)
   * - gate-level runs of the sign-off command
     - every run, the stages run included, on the synthesized and the final netlists
   * - capture-path bench, abort, disable, reset and restart
     - unchanged, with the capture bus account added
   * - --
     - four mid-burst runs of the capture-path bench
   * - capture-path bench bad inputs (4)
     - unchanged, with six more
   * - lockstep, three configurations of 64-bit words against 1.2
     - every bench run, the stages run included (12 runs)
   * - lockstep, memory derivative against 1.4
     - every bench run, two core reset runs and four capture-path cases (18 runs), with a held
       pair required at an abort, a disable and a core reset
   * - lockstep, SRAM clock edge count, four-state reset, scan shift bad inputs
     - unchanged
   * - mutant check, default draw
     - the same draw, 27 of 30 and 18 of 20 (``quarto_ace``), 28 of 30 and 17 of 20
       (``quarto_ace_ram128``)
   * - coverage
     - 99.1% of lines and 98.7% of branches (98.8% and 98.5% in 1.5)
   * - --
     - 13 bench bad inputs, 13 proofs of survivors and 2 proof bad inputs


Mutant draws
============

The draws of the 1.6 bench, run by ``make mutant-draws`` on commit 87e0071 (the RTL of 1.5),
are in ``runs/mutants-1.6.rst`` and the specification (Verification, Surviving mutants), with
every survivor and its test, proof or argument:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - draw
     - ``quarto_ace``, all
     - control
     - ``quarto_ace_ram128``, all
     - control
   * - default
     - 27 of 30
     - 18 of 20
     - 28 of 30
     - 17 of 20
   * - seed 2
     - 25 of 30
     - 20 of 20
     - 26 of 30
     - 20 of 20
   * - seed 3
     - 26 of 30
     - 17 of 20
     - 27 of 30
     - 17 of 20
   * - seed 4
     - 26 of 30
     - 16 of 20
     - 26 of 30
     - 16 of 20
   * - seed 5
     - 27 of 30
     - 16 of 20
     - 28 of 30
     - 16 of 20
   * - seed 6
     - 25 of 30
     - 16 of 20
     - 26 of 30
     - 15 of 20

Seeds 2 and 6 of ``quarto_ace`` stay one catch under the bar of 26 of 30. Seed 2's
survivors are the read register of capture RAM 2 after a write and the bridge's reply
registers (both proved), the saturation flag of lane 1 and the A operand exponent (argued,
not reachable) and the write enable of word 37 (argued). Seed 6's are the B operand exponent
4 (argued, no input found), the bridge's reply registers, the bank read register of lane 2,
the read register of capture RAM 3, the functional path of the core reset select and
``op_b_select`` in reset and the low part of \|x\|^6 (proved), the sweep hold and
``op_pending`` without its reset (argued).


Rebuilding 1.0 to 1.6
=====================

::

   make signoff

on a clean checkout of the release commit builds the four configurations from ``rtl/``, two
side by side, writes their views and runs for each the sign-off with the release bars and
every own step, then compares the LEF pins of the 1250 grade, the compact and the memory
derivatives with the 1100 grade's, runs the capture-path bench and the mutant proofs.

Release 1.5 is rebuilt by ``make signoff`` on a clean checkout of commit 42a5128, release 1.4
on one of commit 010ccd7, release 1.3 on one of commit e7879d6, release 1.2 on one of commit
fcd69be, and releases 1.0 and 1.1 on one of commit 382ad91.


Figures of the release run
==========================

The release run is run 39: ``make signoff`` on a clean checkout of commit 0aa7075 with an
empty build folder and an empty HOME (89 minutes). It built the four configurations, the
two grades side by side and then the compact and memory derivatives, and ended SIGNOFF PASS
with the release bars for each (28 checks, the records included). All 12 own steps passed on
every layout, the LEF pins of the 1250 grade and of the memory derivative equal those of the
1100 LEF, supply pins included, the compact LEF's pins lie on the same edges in the same order,
the capture-path bench passed its eight cases and the 15 mutant proofs passed. The synthesized
netlists and final DEFs of the four configurations are equal to those of run 38, byte for
byte, so every layout, power, IR, clock and view figure of the release 1.5 notes stands. The
figures that the benches give are these:

.. list-table:: Release 1.6 verification figures, run 39
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``quarto_ace`` (also the 1250 grade and the compact derivative)
     - ``quarto_ace_ram128``
   * - sign-off bench runs, RTL
     - 12 of 12, 22.0 s
     - 12 of 12, 25.6 s
   * - gate-level runs, synthesized and final netlists
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 99.1%, 98.7%
     - 99.1%, 98.7%
   * - default mutant draw, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 17 of 20
   * - lockstep runs
     - 12 of 12 against 1.2 (800 ps for the 1250 grade)
     - 18 of 18 against 1.4, held pairs at aborts, disables and core resets
   * - capture-path bench
     - 8 of 8 cases
     - the same bench


Known weaknesses and unchecked items
====================================

* Every weakness and unchecked item of release 1.5 stands, except the three that this release
  answers: the capture-path bench now strikes in mid-burst and reaches the first register
  access 14 to 35 core cycles after a core reset ends (the first register cycle that the port
  allows), the lockstep meets a held pair at an abort and a disable, and the sign-off bench
  takes about 22 s.
* Two probe draws stay at 25 of 30. The twelve draws leave 35 distinct survivors: 13 are
  proved to change no output, one is caught by the SRAM clock edge check alone, one (the
  register read hazard) is not reached and stays open, and 20 rest on written arguments
  (specification, Surviving mutants). Proofs of the crossbar's abort flag and of the error
  columns did not finish within 15 minutes and are not kept.
* Three proofs hold ``test_mode`` at 0, so what their mutants do in test mode is not checked.
* Review cases not covered by a test: a register reset or a core reset while a window read
  waits (B4, B6), a read that meets a solver write of the same word (B7), a flag clear in the
  cycle of a new event (B8), a setup write that meets a capture start (B15), the counters at
  their ends (B17), and error responses during a capture or a solve alone (B16).
* The bad inputs of the sign-off bench run at 64-bit capture words only.
