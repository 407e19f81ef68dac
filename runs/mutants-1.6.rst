==============================
Mutant draws of the 1.6 bench
==============================

The mutant check of sign-off was run for the default draw and seeds 2 to 6 of
``quarto_ace`` and ``quarto_ace_ram128`` by ``make mutant-draws``, on a clean
checkout of commit 87e0071 with an empty draw folder, three draws side by side
with four threads each (23 minutes in all). The RTL is that of release 1.5,
and the bench is that of release 1.6. The table was written by
``scripts/draw_table.py`` from the twelve sign-off outputs:

=================  =======  ===========  =============  ====================  ==================================
configuration      draw     all modules  control logic  capture unit mutants  survivors
=================  =======  ===========  =============  ====================  ==================================
quarto_ace         default  27 of 30     18 of 20       3                     13, 16, 27, 95, 98
quarto_ace         seed 2   25 of 30     20 of 20       3                     6, 8, 9, 10, 14
quarto_ace         seed 3   26 of 30     17 of 20       2                     12, 13, 14, 20, 95, 100, 104
quarto_ace         seed 4   26 of 30     16 of 20       5                     3, 8, 13, 14, 91, 95, 106, 113
quarto_ace         seed 5   27 of 30     16 of 20       2                     15, 16, 29, 95, 100, 106, 108
quarto_ace         seed 6   25 of 30     16 of 20       3                     0, 7, 10, 15, 17, 94, 95, 107, 108
quarto_ace_ram128  default  28 of 30     17 of 20       5                     16, 27, 95, 98, 106
quarto_ace_ram128  seed 2   26 of 30     20 of 20       5                     8, 9, 10, 14
quarto_ace_ram128  seed 3   27 of 30     17 of 20       2                     12, 13, 20, 95, 100, 104
quarto_ace_ram128  seed 4   26 of 30     16 of 20       4                     3, 8, 12, 13, 91, 94, 105, 112
quarto_ace_ram128  seed 5   28 of 30     16 of 20       3                     16, 29, 95, 100, 106, 109
quarto_ace_ram128  seed 6   26 of 30     15 of 20       4                     0, 7, 10, 15, 93, 94, 95, 107, 108
=================  =======  ===========  =============  ====================  ==================================

The same draws on the 1.5 bench (commits 42a5128 and 2f82f55, which hold the
same bench and RTL) gave 23 of 30 for seed 4 of both configurations, 24 and 25
of 30 for seed 6, and 25 of 30 for seed 3 of ``quarto_ace``. The new cases of
the 1.6 bench caught these survivors of the 1.5 bench, with the run that
catches each in the 1.6 draw:

.. list-table:: Survivors of the 1.5 bench caught by the 1.6 bench
   :header-rows: 1
   :widths: 44 28 28

   * - mutant
     - draws and numbers
     - catching run
   * - ``reg_port.v:73``, ``reg_ack`` dropped while ``reg_req`` is still high
     - Q3 16, R3 15
     - ``+test=reset_reg``, the held register request
   * - ``job_arbiter.v:435``, bit 27 of the capture stall count
     - Q4 4, R4 4
     - ``+test=stages``
   * - ``job_arbiter.v:255``, sweep abort never raised
     - Q4 22, R4 22
     - ``+test=stages``, the disable in accumulation
   * - ``mac_lane.v:124``, clipped imaginary sum of lane 2 with the wrong sign
     - Q4 28, R4 28
     - ``+test=numeric``, vector ``dpd_quadrature``
   * - ``reg_file.v:235``, RESTARTS cleared by a write to another register
     - Q6 30, R6 31
     - ``+test=abort``, the counters after a write to STALL_LIMIT
   * - ``job_arbiter.v:255``, solve abort raised only during a core reset
     - Q6 98, R6 98
     - ``+test=abort``, the PIM set dropped by its disable

Q stands for ``quarto_ace`` and R for ``quarto_ace_ram128``, with the draw's
seed and the mutant's number. Every remaining survivor is listed with its test,
proof or argument in the specification (Verification, Surviving mutants). The
proofs ran with ``make proofs`` at commit 87e0071, four side by side (about
five minutes), and the proof of the low part of \|x\|^6 at commit 1aabe81:

::

   proof caught_control_reset_stage: bad input refused, counterexample for the mutant of reset_sync.v (0 s)
   proof capture_test_mode: PASS, the mutant of capture_ram.v changes no output (1 s)
   proof caught_solver_sequencer_start_part: bad input refused, counterexample for the mutant of solver_sequencer.v (2 s)
   proof control_bank_read_every_cycle: PASS, the mutant of bank_ram.v changes no output (6 s)
   proof capture_read_every_cycle: PASS, the mutant of capture_ram.v changes no output (15 s)
   proof control_reset_functional: PASS, the mutant of reset_sync.v changes no output (1 s)
   proof control_reset_select: PASS, the mutant of reset_sync.v changes no output (1 s)
   proof capture_read_after_write: PASS, the mutant of capture_ram.v changes no output (20 s)
   proof control_bank_test_mode: PASS, the mutant of bank_ram.v changes no output (22 s)
   proof control_bridge_reply: PASS, the mutant of reg_bridge.v changes no output (74 s)
   proof solver_sequencer_reset_b_select: PASS, the mutant of solver_sequencer.v changes no output (192 s)
   proof solver_sequencer_part_hold: PASS, the mutant of solver_sequencer.v changes no output (201 s)
   proof solver_sequencer_forward_offset: PASS, the mutant of solver_sequencer.v changes no output (215 s)
   proof solver_sequencer_reset_part: PASS, the mutant of solver_sequencer.v changes no output (217 s)
   proof basis_power6_bit3: PASS, the mutant of basis_gen.v changes no output (160 s)

Two draws of ``quarto_ace`` stay one catch under the bar of 26 of 30. Seed 2
leaves the read register of capture RAM 2 after a write (proved), the bridge's
reply registers (proved), the saturation flag of lane 1 (argued, not
reachable), the A operand exponent (argued, not reachable) and the write
enable of word 37 (argued). Seed 6 leaves the B operand exponent 4 (argued, no
input found), the bridge's reply registers, the bank read register of lane 2,
the read register of capture RAM 3, the functional path of the core reset
select, ``op_b_select`` in reset and the low part of \|x\|^6 (all proved), the
sweep hold and ``op_pending`` without its reset (argued).

The release run (run 39, commit 0aa7075) ran the default draw again inside each whole
sign-off, with the same result. Its lines for the function checks, from the logs of
``make signoff`` (the check's seconds are wall time with the other configuration's sign-off
beside it):

::

   quarto_ace
   PASS  coverage     3 of 3 items passed, 405 s
   PASS  bench        16 of 16 items passed, 646 s
   PASS  gatesim      24 of 24 items passed, 1146 s
   PASS  mutants      2 of 2 items passed, 1242 s
   SIGNOFF PASS quarto_ace: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   quarto_ace_ram128
   PASS  bench        16 of 16 items passed, 435 s
   PASS  coverage     3 of 3 items passed, 499 s
   PASS  gatesim      24 of 24 items passed, 1147 s
   PASS  mutants      2 of 2 items passed, 1236 s
   SIGNOFF PASS quarto_ace_ram128: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not run: the draws of the compact derivative and of the 1250 grade, whose RTL
is that of ``quarto_ace``. A proof of the crossbar with the arbiter for the
abort flag, and proofs of the solver's and the arbiter's error columns with the
pivot check and the FMA cut to free inputs, did not finish within 15 minutes of
CPU time and are not kept.
