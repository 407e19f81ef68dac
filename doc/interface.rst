===================================
Quarto-ACE interface specification
===================================

Quarto-ACE has three functional interfaces. The capture bus on the west edge
takes sample pairs from the digital front end. The coefficient bus on the east
edge delivers coefficient sets to the DPD actuator and the PIM canceller. The
register port on the north edge, on its own clock, carries setup, status and
readback. The function and the number formats are given in the specification.
This text describes releases 1.1 to 1.6, which behave the same at every
port and register, and names the behaviour of release 1.0 where it differs.
Release 1.3 comes in two speed grades with the same ports, pins and
behaviour: ``quarto_ace`` at a core clock of 1.1 GHz (909 ps) and
``quarto_ace_1250`` at 1.25 GHz (800 ps). Release 1.4 adds the compact
derivative ``quarto_ace_compact``, the 1.1 GHz grade on a smaller outline,
with the same ports and behaviour and each pin on the same edge, in the same
order, on the same layer and of the same size, at other positions along the
edge. Release 1.5 adds the memory derivative ``quarto_ace_ram128``, the 1.1
GHz grade with the capture memory in two 256x128 SRAMs, with the grade's
ports, pins and behaviour. The port budgets below are the same absolute
delays in all four.

Every port is sampled or launched on the rising edge of its clock. Every port
except ``coef_ready`` is registered at the edge: an input goes straight to a
flip-flop and an output comes straight from one. The budget of a port is the
delay allowed outside the block, counted from the clock edge at the port
registers. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs drive 5 fF.


Ports
=====

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 6 6 8 7 14 41

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     -
     - core clock, 909 ps or 800 ps by grade (10 ns in shift). In
       functional use it may be stopped while no register access is in
       progress.
   * - ``core_rst_n``
     - in
     - 1
     - none
     - south
     - settles within one core period
     - core reset, active low, asynchronous
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     -
     - register port clock, 5 ns (10 ns in shift), asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - none
     - north
     - settles within one core period
     - register port reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - core
     - south
     - 30% of the period
     - 1 in scan shift and scan test, 0 in functional use; changes only
       while ``core_rst_n`` is low or ``core_clk`` is stopped, and a core
       reset precedes functional use after scan
   * - ``scan_en``
     - in
     - 1
     - core
     - south
     - 30% of the period
     - scan shift enable and clock-gate test enable, 0 in functional use
   * - ``scan_in``
     - in
     - 12
     - core, reg
     - south
     - 30% of the period
     - scan chain inputs, chains 0 to 10 on ``core_clk``, chain 11 on
       ``reg_clk``
   * - ``scan_out``
     - out
     - 12
     - core, reg
     - south
     - 30% of the period
     - scan chain outputs
   * - ``cap_valid``
     - in
     - 1
     - core
     - west
     - 320 ps
     - a pair is on the capture bus
   * - ``cap_first``
     - in
     - 1
     - core
     - west
     - 320 ps
     - first pair of a burst, qualified by ``cap_valid``
   * - ``cap_id``
     - in
     - 4
     - core
     - west
     - 320 ps
     - request number of the burst, sampled with ``cap_first``
   * - ``cap_basis_i``, ``cap_basis_q``
     - in
     - 16 each
     - core
     - west
     - 320 ps
     - basis sample, two's complement
   * - ``cap_target_i``, ``cap_target_q``
     - in
     - 16 each
     - core
     - west
     - 320 ps
     - target sample, two's complement
   * - ``cap_req``
     - out
     - 1
     - core
     - west
     - 320 ps
     - a capture is requested
   * - ``cap_job``
     - out
     - 1
     - core
     - west
     - 320 ps
     - job type of the request, 0 DPD, 1 PIM
   * - ``cap_req_id``
     - out
     - 4
     - core
     - west
     - 320 ps
     - request number, valid while ``cap_req`` is 1
   * - ``coef_valid``
     - out
     - 1
     - core
     - east
     - 410 ps
     - a coefficient is offered
   * - ``coef_job``
     - out
     - 1
     - core
     - east
     - 410 ps
     - job type of the set, 0 DPD, 1 PIM
   * - ``coef_index``
     - out
     - 5
     - core
     - east
     - 410 ps
     - coefficient index, 0 to 19
   * - ``coef_last``
     - out
     - 1
     - core
     - east
     - 410 ps
     - last coefficient of the set (index 19)
   * - ``coef_i``, ``coef_q``
     - out
     - 16 each
     - core
     - east
     - 410 ps
     - coefficient, two's complement
   * - ``coef_ready``
     - in
     - 1
     - core
     - east
     - 410 ps
     - the consumer takes the offered coefficient; not registered at the
       edge
   * - ``reg_req``
     - in
     - 1
     - reg
     - north
     - 2.0 ns
     - register request
   * - ``reg_write``
     - in
     - 1
     - reg
     - north
     - 2.0 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 10
     - reg
     - north
     - 2.0 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - north
     - 2.0 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - north
     - 2.0 ns
     - register acknowledge
   * - ``reg_error``
     - out
     - 1
     - reg
     - north
     - 2.0 ns
     - the access failed, valid while ``reg_ack`` is 1
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - north
     - 2.0 ns
     - read data, valid while ``reg_ack`` is 1

The budgets hold in the functional mode. 30% of the period is 272.7 ps on
``core_clk`` at 1.1 GHz, 240.0 ps at 1.25 GHz, and 1.5 ns on ``reg_clk`` (scan
chain 11). In the shift mode every
port has 30% of the 10 ns period each way. ``test_mode`` and ``scan_en`` are
held at 0 in functional use. The resets are asynchronous and enter two-stage
synchronizers, so only their settling within one core period is bounded.

``coef_ready`` reaches only the registers of the coefficient port, which stand
beside the east pins, in the cycle in which it arrives: the coefficient output
registers and their load enables, and the registers that record the last
transfer of a set, a wait cycle and an abandon for the rest of the core. Each
of these paths has about 470 ps from the pin at 1.1 GHz and 365 ps at 1.25 GHz,
the period less the 410 ps input delay and the setup uncertainty. Up to
release 1.2 it also reached the solver's end-of-set logic and, through the
abandon logic, the ABANDONED flip-flops of the register file. The cycles at the
pins and in the registers are the same.


Capture bus
===========

Protocol
--------

The block raises ``cap_req`` with ``cap_job`` and a new ``cap_req_id`` when
it starts a capture. The request number is a 4-bit count that is incremented
for every request and wraps. ``cap_req`` rises two cycles after the first
cycle in which every condition of the capture holds (specification, Job flow,
step 1). For example, a capture that waits only for the half of a delivered
set raises ``cap_req`` four cycles after that set's last transfer. The front
end answers with a burst of 1,024 pairs on ``cap_valid``. The first pair
carries ``cap_first`` = 1 and the request number on ``cap_id``. The pairs of a
burst need not be in consecutive cycles.

A pair on the pins in cycle t is taken when ``cap_valid`` is 1 and
``cap_req`` is 1 at the pin in cycle t and still 1 in cycle t + 1. It is
stored as pair 0 when it carries ``cap_first`` with ``cap_id`` equal to
``cap_req_id``, and otherwise as the next pair of the accepted burst. ``cap_first`` and
``cap_id`` are ignored without ``cap_valid``. When the 1,024th pair is on the
pins in cycle t, ``cap_req`` is 0 from cycle t + 2, and the pair in cycle
t + 1 is dropped.

A dropped pair is not stored and increments DROPPED.

In the memory derivative a stored pair with an even number waits inside the
block until its odd partner completes the RAM word (specification, section
Memory derivative). No port or register shows the wait, and every outcome
below is the grade's.

Capture outcomes
----------------

.. list-table:: Capture bus outcomes
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``cap_valid`` while ``cap_req`` is 0, or in the last cycle in which
       ``cap_req`` is 1
     - The pair is dropped.
   * - Pairs of an active request before its first ``cap_first`` with a
       matching ``cap_id``
     - Every pair is dropped.
   * - ``cap_first`` with a ``cap_id`` other than ``cap_req_id``
     - The burst is discarded. This pair and every following pair up to the
       next ``cap_first`` are dropped, also when they continue a burst that
       was accepted before. The pair count is kept, and the next matching
       ``cap_first`` restarts it.
   * - A second ``cap_first`` with a matching ``cap_id``
     - The count restarts at 0 with this pair, which is stored as pair 0.
       RESTARTS is incremented when the count was not 0.
   * - A burst that stops short of 1,024 pairs
     - ``cap_req`` stays 1, and STATUS.capture stalled is set by the rule
       given under Registers. The front end can restart with ``cap_first``,
       or software can clear the job type's enable, which drops the capture.
   * - The front end never answers
     - As for a short burst.
   * - A late burst of an aborted request
     - Its ``cap_id`` differs from the number of any later request until the
       4-bit number has wrapped, so it is dropped and counted.

The front end must return the request number it was given. A burst that
starts with ``cap_first`` before ``cap_req`` is 1 at the pin is dropped whole,
because its first pair is lost and its later pairs have no matching
``cap_first``.


Coefficient bus
===============

Transfers
---------

A coefficient set is 20 transfers with ``coef_index`` 0 to 19 in order,
``coef_job`` constant, and ``coef_last`` = 1 on index 19 only. A transfer
happens in every cycle in which ``coef_valid`` and ``coef_ready`` are both 1.
An offered coefficient (``coef_valid``, ``coef_job``, ``coef_index``,
``coef_last``, ``coef_i``, ``coef_q``) stays unchanged until it is taken or its
set is abandoned, and it is transferred at most once. ``coef_ready`` is ignored
while ``coef_valid`` is 0, and the consumer can hold it high. With
``coef_ready`` held high the set takes 20 consecutive cycles. Within a set
``coef_valid`` stays 1 from the first offer until ``coef_last`` is
transferred. A fall of ``coef_valid`` before that transfer means that the set
was abandoned or cut by a core reset. The consumer must discard such a set,
and can do so at once.

``coef_job``, ``coef_index``, ``coef_last``, ``coef_i`` and ``coef_q`` carry
no meaning while ``coef_valid`` is 0, and the consumer must qualify them with
``coef_valid``. After a set has ended they can hold the values of its last
offered coefficient or of the next index.

The sets of both job types leave on the same bus in the order the solves
finish. ``coef_job`` tells the actuator and the canceller apart.

Before the first ``coef_valid`` of a set, the set and its sequence number are
already in the coefficient store.

Stalls, aborts and errors
-------------------------

Cycles on this bus are ``core_clk`` cycles. The value of a register in cycle t
is the value that it holds after the edge that starts cycle t. A register write
acts at one core edge, and when that is the edge that ends cycle t, the
register holds the new value from cycle t + 1. A cycle in which ``coef_valid``
is 1 and ``coef_ready`` is 0 is a wait cycle, and consecutive wait cycles form
a run, in which the same coefficient stays on the pins. STATUS.output stalled
reports a long run, by the rule given under Registers.

.. list-table:: Coefficient bus outcomes
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``coef_ready`` held 0
     - The offered coefficient holds, and STATUS.output stalled is set. The
       set holds the solver, so the next solve, of either type, waits and so
       does its output. Captures and accumulations go on while a bank half is
       free. The set is delivered when the consumer takes it. It is abandoned
       only under the abandon rule below, which needs its type to be
       disabled.
   * - The job type is disabled before the solver has issued the first
       store write of the set (Enables and job stages gives the boundary
       cycle)
     - The set is discarded. No coefficient is offered, and the coefficient
       store keeps the previous set.
   * - The job type is disabled after the solver has issued the first store
       write of the set
     - The set is stored and offered as usual. It is completed through
       ``coef_last`` when the consumer takes it, or abandoned under the
       abandon rule. In release 1.0 such a set was always completed, and a
       consumer that held ``coef_ready`` low kept it waiting until a core
       reset.
   * - Pivot error
     - No coefficient is offered. ERROR records the job type and the column,
       and the store keeps the previous set.
   * - Core reset during a set
     - ``coef_valid`` falls and the rest of the set is lost.

A set is abandoned in cycle t when all four of these hold and its last
coefficient is not transferred in cycle t:

1. ``coef_valid`` is 1 in cycle t,
2. cycle t - 1 is a wait cycle,
3. STATUS.output stalled is 1 in cycle t,
4. the enable bit in CONTROL of the offered set's job type (``coef_job``) is
   0 in cycle t.

When ``coef_last`` and ``coef_ready`` are both 1 in a cycle in which the four
conditions hold, the transfer completes the set instead. The set ends as a
normal set and is not recorded in ABANDONED.

The enable of the other job type plays no part. Because ``coef_valid`` is 0
from the cycle after an abandon, a set is abandoned at most once, in the first
cycle in which the four conditions hold, and nothing is abandoned while
``coef_valid`` is 0. While STALL_LIMIT keeps its value, conditions 2 and 3 hold
exactly when the coefficient offered in cycle t has waited in each of the
STALL_LIMIT + 2 cycles t - STALL_LIMIT - 2 to t - 1. A consumer can therefore
see part of a set only after a core reset, or after the type of the set was
disabled and one coefficient waited more than STALL_LIMIT + 1 cycles.

In cycle t the coefficient is still offered, and it is transferred when
``coef_ready`` is 1 in that cycle. The set is abandoned after the coefficients
transferred up to cycle t, with these results:

* ``coef_valid`` is 0 from cycle t + 1, and the rest of the set is never
  offered.
* Bit J of ABANDONED, for the set's job type J, reads 1 from cycle t + 1.
* The solver is free from cycle t + 1, and STATUS.output active and
  STATUS.solving read 0 from that cycle. A solve that waits starts as after a
  last transfer in cycle t. The arbiter starts it in cycle t + 1, and
  STATUS.solving reads 1 from cycle t + 3. With no solve waiting,
  STATUS.solving stays 0 until the next solve starts.
* The half of the abandoned job was freed when its enable was cleared, as
  given under Enables and job stages.
* The coefficient store and SET_SEQ(J) keep the whole set with its sequence
  number, because the set was written before its first ``coef_valid``. The
  set stored bit of J is 1, SEQUENCE reads the set's number until the next set
  is numbered, and software can read the set through the window of J.

After an abandon the store of J therefore holds a set that its consumer
discarded, whereas after a pivot error or a disable before the first store
write it keeps the previous set. Software tells an abandoned set from a
delivered one by its sequence number. While type J stays disabled no set of J
is stored, so SET_SEQ(J), read after bit J of ABANDONED reads 1 and before J
is enabled again, is the number of the abandoned set. This holds when
software clears the bit before it enables J again, because the bit otherwise
still reports an earlier abandon.

When conditions 1 to 3 already hold in the first cycle in which CONTROL holds
the cleared enable, the set is abandoned in that cycle. That cycle comes
before ``reg_ack`` of the write rises, so a read of ABANDONED after that write
returns 1.

.. list-table:: Abandon cases
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``coef_ready`` is 1 in the cycle t of an abandon, and the coefficient
       is not the last
     - The coefficient is transferred in cycle t and the set is abandoned
       after it. ABANDONED records it.
   * - ``coef_ready`` is 1 in cycle t, and the coefficient is the last
     - The abandon rule excludes this transfer. The set is complete, and
       ABANDONED is not set.
   * - The type is enabled again before STATUS.output stalled is set
     - The set keeps waiting as any set. It is delivered when the consumer
       takes it. It is abandoned if the enable is 0 in any later cycle in
       which conditions 1 to 3 hold, in this run of wait cycles or a later
       one.
   * - The type is enabled again after STATUS.output stalled is set
     - If the enable was 0 in a cycle in which conditions 1 to 3 held, the
       set was abandoned in the first such cycle, and enabling the type does
       not restore it. The enable starts a new job of the type, as after any
       disable.
   * - STALL_LIMIT = 0
     - Conditions 2 and 3 hold in cycle t when the coefficient waited in
       cycles t - 2 and t - 1. The earliest abandon is in the third cycle in
       which a coefficient is offered.
   * - Core reset while a set waits or in the cycle of an abandon
     - The reset wins. Once the core reset has acted, as given under Resets,
       every core register holds its reset value. ABANDONED reads 0,
       ``coef_valid`` is 0, and the set is lost as after any core reset
       during a set.
   * - Register write to CONTROL close to cycle t
     - The rule reads CONTROL in each cycle. A write that acts at the edge
       ending cycle t - 1 or earlier holds its new value in cycle t and
       decides condition 4 there. A write that acts at the edge ending cycle t
       is too late for cycle t, and the rule is applied again with the new
       value in cycle t + 1. A set abandoned in cycle t therefore stays
       abandoned when a write that enables its type acts at that edge. A write
       that clears the other type's enable also aborts that type's job, as
       given under Enables and job stages.
   * - Write of 1 to bit J of ABANDONED close to an abandon of type J in
       cycle t
     - A write that acts at the edge ending cycle t, the edge that sets the
       bit, or at an earlier edge leaves the bit at 1 from cycle t + 1, as for
       the other flags (Register port and core). A write that acts at a later
       edge clears the bit.
   * - Write to STALL_LIMIT while a coefficient waits
     - The stall counter is compared with the value of STALL_LIMIT in each
       cycle, as given under Registers, and a set bit is not cleared by a
       larger value.
   * - A job of the other type behind the stalled set
     - Its capture and accumulation go on while a half is free, and its solve
       waits for the solver. After the abandon the waiting solve starts, and
       its set is offered when the solve ends. When both halves hold a
       waiting job, the order of the specification (section Job flow)
       applies, so a newer job can be solved and offered before an older one.
   * - A set of the other type on the bus
     - Never abandoned by a disable of this type, because only the enable of
       ``coef_job`` counts.

What a testbench at the ports can check of the two register-write rows is
given under Register port and core.


Register port
=============

Handshake
---------

The register port is a four-phase request/acknowledge port on ``reg_clk``:

1. The master drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``.
2. The master holds all four until ``reg_ack`` is 1. ``reg_rdata`` and
   ``reg_error`` are valid while ``reg_ack`` is 1.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``. The master waits for ``reg_ack`` = 0 before
   its next request.

A write takes effect in the core before ``reg_ack`` rises, and its
``reg_rdata`` is 0. An access to an
address that is not in the register map, or a write to a read-only register
other than the clear actions in the map, ends with ``reg_error`` = 1 and read
data 0, and changes nothing. Every write to ERROR, SATURATION, ABANDONED,
RESTARTS and DROPPED ends without an error, whatever its data.

Latency
-------

Latency is counted in ``reg_clk`` edges. Edge 0 is the first edge at which
``reg_req`` = 1 at the pin, and a figure N means that ``reg_ack`` is 1 at the
pin from just after edge N. Every range includes one edge for a synchronizer
that resolves late.

.. list-table:: Register port latency
   :header-rows: 1
   :widths: 70 30

   * - access
     - ``reg_ack`` rises after edge
   * - any register, an address that ends with an error, or a coefficient
       window whose set is not stored
     - 4 to 5
   * - coefficient window of a stored set
     - 5 to 13
   * - any request while the port sees the core in reset
     - 1
   * - a request first sampled at the first or second ``reg_clk`` edge
       after ``reg_rst_n`` rises
     - up to two edges more than the figures above

``reg_ack`` falls just after the first edge that follows the edge at which
``reg_req`` = 0 is first sampled. ``reg_rdata`` and ``reg_error`` are 0
whenever ``reg_ack`` is 0.


Registers
=========

Registers are 32-bit words, and ``reg_addr`` is the word address. Every
register lives in the core domain, so a core reset returns it to its reset
value and a register reset alone leaves it unchanged. Fields not listed read
0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 14 18 12 42

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CAPABILITY
     - RO
     - 0x0ACE2706 at six lanes
     - [7:0] LANES, [15:8] S = ceil(230/LANES), [31:16] 0x0ACE
   * - 0x001
     - CONTROL
     - RW
     - 0
     - [0] DPD enable, [1] PIM enable
   * - 0x002
     - STATUS
     - RO
     - 0
     - [0] capture active (``cap_req``), [1] accumulating, [2] solving,
       [3] output active, [4] capture stalled, [5] output stalled, [8] DPD
       set stored, [9] PIM set stored
   * - 0x003
     - STALL_LIMIT
     - RW
     - 0x00010000
     - [31:0] stall limit in core cycles
   * - 0x004
     - DPD_LOAD
     - RW
     - 0
     - [31:0] diagonal load of DPD jobs, binary32
   * - 0x005
     - DPD_SCALE
     - RW
     - 14
     - [5:0] output scale of DPD jobs, two's complement, -32 to 31
   * - 0x006
     - PIM_LOAD
     - RW
     - 0
     - [31:0] diagonal load of PIM jobs, binary32
   * - 0x007
     - PIM_SCALE
     - RW
     - 14
     - [5:0] output scale of PIM jobs, two's complement
   * - 0x008
     - ERROR
     - RO, write 1 to [0] clears
     - 0
     - [0] pivot error, [1] job type, [6:2] column, of the latest error
   * - 0x009
     - SATURATION
     - RO, write 1 clears that bit
     - 0
     - [0] a DPD job saturated, [1] a PIM job saturated
   * - 0x00A
     - RESTARTS
     - RO, any write clears
     - 0
     - [15:0] restarts by ``cap_first``, saturating
   * - 0x00B
     - DROPPED
     - RO, any write clears
     - 0
     - [31:0] dropped pairs, saturating
   * - 0x00C
     - SEQUENCE
     - RO
     - 0
     - [31:0] last sequence number issued
   * - 0x00D
     - ABANDONED
     - RO, write 1 clears that bit
     - 0
     - [0] a DPD set was abandoned, [1] a PIM set was abandoned
   * - 0x200 + 0x40J + 2k
     - COEF_I(J, k)
     - RO
     - 0
     - coefficient k = 0 to 19 of job type J, I part sign-extended
   * - 0x201 + 0x40J + 2k
     - COEF_Q(J, k)
     - RO
     - 0
     - coefficient k of job type J, Q part sign-extended
   * - 0x228 + 0x40J
     - SET_SEQ(J)
     - RO
     - 0
     - [31:0] sequence number of the stored set of job type J, 0 when none
       is stored or an update is in progress
   * - 0x229 + 0x40J
     - reserved
     - RO
     - 0
     - reads 0

J is 0 for DPD and 1 for PIM, so the DPD window is 0x200 to 0x229 and the PIM
window 0x240 to 0x269. Offsets 0x2A to 0x3F of each window and every address
not in the map end with an error. CAPABILITY reads 0x0ACE3A04 at four lanes
and 0x0ACE2E05 at five.

STATUS.solving is 1 while the solver works on a set, up to the cycle in which
it issues the first write of the set into the coefficient store. STATUS.output
active is 1 from the cycle after that write is issued, and 0 again from the
cycle after the last transfer of the set or its abandon.
STATUS.accumulating is 1 while a half is accumulated. While STALL_LIMIT keeps
its value, STATUS.capture stalled is 1 in cycle t exactly when ``cap_req`` is
1 in each of the STALL_LIMIT + 1 cycles t - STALL_LIMIT - 1 to t - 1. Only the
fall of ``cap_req`` clears it. A write that raises STALL_LIMIT while the
bit is 1 leaves it at 1 until ``cap_req`` falls, as for STATUS.output
stalled.

STATUS.output stalled comes from a counter of the wait cycles of the
coefficient bus. ``coef_ready`` is registered before the counter, so the
counter sees a wait cycle one cycle late. At the edge that ends core cycle c:

* if cycle c - 1 was not a wait cycle, the counter and the bit are cleared,
* else, if the counter is at or above the value of STALL_LIMIT in cycle c, the
  bit is set and the counter holds,
* else the counter is incremented and the bit keeps its value.

While STALL_LIMIT keeps its value, the bit is therefore 1 in cycle t exactly
when each of the STALL_LIMIT + 1 cycles t - STALL_LIMIT - 2 to t - 2 is a wait
cycle. After a transfer in cycle c it reads 0 in cycle c + 2. After an
abandon in cycle t it reads 1 in cycle t + 1, also in cycle t + 2 when the
coefficient was not taken in cycle t, and 0 from cycle t + 3.

The set stored bit of type J rises when the last store write of the first set
of that type after a core reset is granted, before the first ``coef_valid``
of that set, and stays 1 until the next core reset. A window read that
reaches the arbiter after the bit rose is served after every store write of
the set.

A write with bit 0 set clears the whole ERROR register, and a write with bit 0
clear changes nothing. A write to SATURATION or ABANDONED clears each bit that
it sets to 1 and leaves the others. A bit of SATURATION is set when the sweep
of a saturating job of its type ends, also for a job that then ends in a pivot
error or is disabled while it waits for the solver. ABANDONED bit J is set by
the abandon of a set of type J, as given under Coefficient bus. In release 1.0 the address
0x00D was not in the map, and an access to it ended with ``reg_error``. A
SCALE register reads back zero-extended. SEQUENCE and the sequence numbers
count the sets of both job types together, start at 1 after a core reset and
go from 0xFFFFFFFF to 1.

Reads of the coefficient windows go to the banks through the arbiter, so their
latency varies. COEF_I(J, k) and COEF_Q(J, k) read bits [63:32] and [31:0] of
store word k, and SET_SEQ(J) reads bits [63:32] of word 20, at the bank
addresses given in the specification (section Coefficient store). While a job
type has no stored set (STATUS bit 8 + J is 0) its window reads 0 without a
bank access, so uninitialized RAM is never seen. The reserved word reads 0
without a bank access.

Setup
-----

The diagonal load and the scale of a job type are copied into the job context
when its capture starts, and the solver uses only that copy. A write to
DPD_LOAD, DPD_SCALE, PIM_LOAD or PIM_SCALE therefore takes effect at the next
capture of that type. A write acknowledged before ``cap_req`` rises for a job
applies to that job, a write requested after ``cap_req`` rose applies to the
next one, and for a write between the two either job may take it.

Consistent readback
-------------------

The solver writes a new set into the store in this order: SET_SEQ(J) = 0,
the 20 coefficient words, then SET_SEQ(J) = new number. Software reads a
consistent set as follows:

1. Read SET_SEQ(J).
2. Read the 40 coefficient words of job type J.
3. Read SET_SEQ(J) again.
4. Accept the set only if both values are equal and not 0, and otherwise
   read it again.

A single sequence read cannot tell a mixed set, because a readback that
starts before an update and ends after it sees the new number only at its
end.


Collisions
==========

The capture and coefficient bus cases are given with those buses. The other
places where two requests meet on one address or resource are these.

Enables and job stages
----------------------

When both job types are enabled, the captures alternate. After a capture of
type J the next capture is of the other type if that type is enabled, else J
again. After a core reset the first capture is DPD when DPD is enabled. A
capture counts for the alternation from its request, also when it is aborted.

Clearing CONTROL.enable[J] aborts the job of type J in whatever stage it is,
up to the first store write of its set. In this section c is the first cycle
in which CONTROL holds the cleared enable. The half of the job is free from
cycle c + 1. The next capture takes half 0 when it is free, else half 1
(specification, Job flow). The abort reaches the capture, the lanes and the
solver in cycle c + 1, before ``reg_ack`` of the write rises, and it wins over
a stage that ends in that cycle.

.. list-table:: Disable by stage
   :header-rows: 1
   :widths: 35 65

   * - stage of the job
     - outcome
   * - capture requested or in progress
     - ``cap_req`` is 0 from cycle c + 2, before ``reg_ack`` rises. The
       stored pairs are discarded. A pair that the capture takes in cycle c
       is discarded with them and not counted as dropped. Pairs from cycle
       c + 1 on are dropped and counted, and the capture buffer and the half
       are freed.
   * - capture complete, waiting for the lanes
     - The capture buffer and the half are freed.
   * - accumulation
     - The sweep and the replay stop, and the capture buffer and the half
       are freed. The job's saturation is not recorded.
   * - waiting for the solver
     - The half is freed.
   * - solve, with the first store write of the set not issued by cycle c
     - The solve stops in cycle c + 1 and the set is discarded. No
       coefficient is offered, and the store keeps the previous set.
   * - solve, with the first store write issued in cycle c or earlier
       (STATUS.output active is 1 in cycle c + 1)
     - The set is stored, the set stored bit of the type is set, and the set
       is offered. It is completed through ``coef_last`` unless it is
       abandoned under the abandon rule (Stalls, aborts and errors). The half
       is freed at once, while the set is still on the bus.

The boundary follows from the abort path. The solver sees the abort in cycle
c + 1 and issues no store write from then on, whereas a store write issued in
cycle c has already marked the output as started. A first store write in cycle
c therefore keeps the set, and one that would come in cycle c + 1 is never
issued. In release 1.0 a set whose store writes had begun was always delivered
whole.

The solver writes a set into the coefficient store with 22 bank writes
(sequence word 0, the 20 coefficients and the new sequence word), and the
first ``coef_valid`` follows six cycles after the last of them is granted. The
first write is granted two cycles after it is issued at the earliest, and the
arbiter grants the solver at most one bank write every four cycles, because a
granted write holds the write path to the banks for the three cycles after its
grant. The first store write is therefore issued at least 2 + 21 x 4 + 6 = 92
core cycles before the first ``coef_valid``. That is also the figure when no
sweep runs and no register read waits for the banks. Bank accesses of a sweep
or of the register port make it longer.

Setting the enable again starts a new job with a new request number. A
disable in the core cycle in which a capture of the same type is decided can
leave ``cap_req`` 1 for a single cycle. The burst that answers it is dropped
and counted.

Register port and core
----------------------

.. list-table:: Register collisions
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Setup written during a job
     - Takes effect at the next job of that type, as given under Setup.
   * - Coefficient readback racing a solve of the same type
     - Each word read is either the old or the new value. The sequence rule
       detects a mixed set.
   * - Register read and solver write of the same bank word in one cycle
     - The arbiter delays the read by a cycle, and it returns the new word.
   * - Register read and solver access to the same bank at once
     - The arbiter serves one operation at a time and alternates between
       the two when both wait. Results do not depend on the order.
   * - Clear of ERROR, SATURATION, ABANDONED, RESTARTS or DROPPED that acts
       at the edge at which a new event is recorded
     - The event is kept. ERROR then holds the new error, SATURATION and
       ABANDONED the new bit, and RESTARTS or DROPPED reads 1. A clear that
       acts at a later edge clears the event.

A register write acts at one core edge, as defined under Stalls, aborts and
errors, but the register port does not let a testbench at the ports aim a
write at one core cycle. The write crosses into the core through a
synchronizer, and ``reg_ack`` rises 4 to 5 ``reg_clk`` edges after the
request, one of them for a synchronizer that resolves late. For a write that
meets a core event in cycle t (an abandon, a flag event, or the cycle in which
the abandon rule reads CONTROL) the testbench therefore checks the ordered
outcomes. A write whose ``reg_ack`` rises before cycle t has acted before it,
and a write whose ``reg_req`` rises after cycle t acts after it. Either
outcome is accepted for a write that is requested before cycle t and
acknowledged after it, because its acting edge can fall anywhere in its
latency window.


Resets
======

Each reset clears only its own domain. No port accepts a transfer while the
logic behind it is in reset.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - core reset alone
     - Every core register returns to its reset value. Both enables are
       cleared, the setup returns to its defaults, the counters and the
       sequence count restart, the request number restarts (the first
       request carries 1), and no set is stored. A capture, an accumulation,
       a solve and an output in progress are lost. ``cap_req`` and
       ``coef_valid`` are 0 from the third ``core_clk`` edge after
       ``core_rst_n`` falls (the fourth if the synchronizer resolves late)
       until a job is started after the reset. The
       register port answers every request with ``reg_ack`` and
       ``reg_error`` = 1 and read data 0 while it sees the core in reset.
   * - register reset alone
     - The register port returns to idle. ``reg_ack``, ``reg_error`` and
       ``reg_rdata`` are 0 from the third ``reg_clk`` edge after
       ``reg_rst_n`` falls (the fourth if the synchronizer resolves late).
       The core domain, every register and the jobs in
       progress are not affected.
   * - both resets
     - Both domains return to their reset state.

Register access and resets
--------------------------

An access passes through four phases after the port is idle. It is pending
while ``reg_req`` is 1 and the core has not yet answered it, answered while
the core has done it and its acknowledge is on the way to the register side,
acknowledged while ``reg_ack`` and ``reg_req`` are both 1, and closing while
``reg_req`` is 0 and ``reg_ack`` still 1. At the boundary between two phases
the outcome of either phase can occur.

.. list-table:: Resets during a register access
   :header-rows: 1
   :widths: 16 28 28 28

   * - phase
     - core reset alone
     - register reset alone
     - both resets
   * - idle
     - A request during the reset ends with ``reg_ack`` and ``reg_error`` =
       1.
     - A request during the reset is not taken until the reset ends, and is
       then served.
     - As for the register reset, then as for the core reset.
   * - pending
     - Ends with ``reg_ack`` and ``reg_error`` = 1 and read data 0. The
       access has no lasting effect.
     - ``reg_ack`` stays 0. The access is dropped. A write that the core has
       already taken completes. A ``reg_req`` still held after the reset is
       served as a new request, so whether a write is done again is free and
       must not be checked.
     - The access is lost. A ``reg_req`` still held after the resets is
       served as a new request, as in the row idle.
   * - answered
     - Ends normally with the read data when the acknowledge reaches the
       register side before the reset does, and otherwise as in the pending
       phase. A write is undone by the reset.
     - ``reg_ack`` stays 0. The write is done, and the core drops its answer.
       A ``reg_req`` still held after the reset is served as a new request.
     - The access is lost. A ``reg_req`` still held after the resets is
       served as a new request, as in the row idle.
   * - acknowledged
     - ``reg_ack``, ``reg_error`` and ``reg_rdata`` hold until ``reg_req``
       falls.
     - ``reg_ack`` falls. A ``reg_req`` still held after the reset is served
       as a new request.
     - ``reg_ack`` falls. A ``reg_req`` still held after the resets is served
       as a new request, as in the row idle.
   * - closing
     - The access ends normally.
     - ``reg_ack`` falls.
     - ``reg_ack`` falls.

After a core reset alone the core waits for the request of an access cut by
the reset to fall before it takes a new one, so that request is never served
twice. A register reset clears the register side's request to the core,
which is the fall that the core waits for, so a ``reg_req`` held through a
register reset, alone or with a core reset, is served again with the
address, direction and data that the pins then carry. A master that holds
``reg_req`` through a register reset keeps its address, direction and data
valid until the new ``reg_ack``, as for any request.

First access after a reset
--------------------------

The register side sees the core reset through its own two-stage synchronizer,
which samples the core's synchronized reset. After ``core_rst_n`` rises, the
core reset synchronizer releases at the second or third ``core_clk`` edge, and
the register side sees the release at the second or third ``reg_clk`` edge
after that. A
request ends with ``reg_error`` = 1 and has no effect when the register side
still sees the core in reset at the edge that first samples it. Counting the
first ``reg_clk`` edge after ``core_rst_n`` rises as edge 1:

.. list-table:: Request after a core reset
   :header-rows: 1
   :widths: 30 70

   * - ``reg_req`` first sampled at
     - outcome
   * - edge 1
     - ``reg_error`` = 1, no effect
   * - edge 2 or 3
     - either ``reg_error`` = 1 with no effect, or served normally
   * - edge 4 or later
     - served normally, with every register at its reset value

Pairs on the capture bus after the reset are dropped until a capture is
requested, because ``cap_req`` is 0. Pairs in the first four core cycles after ``core_rst_n`` rises may go
uncounted in DROPPED, because the counter is still held in reset when they
reach it.

A request first sampled at the first or second ``reg_clk`` edge after
``reg_rst_n`` rises is served with up to two edges more than the figures of the
table Register port latency, while the register reset synchronizer releases.
A request first sampled at the third edge or later has the usual latency.

Minimum reset length
--------------------

Each reset must be held low for at least 32 ``core_clk`` periods and at least
6 ``reg_clk`` periods, with both clocks running. At the nominal clocks this is
30 ns. In the derivation below every two-stage synchronizer is counted at
three periods of its clock, two stages and one for a first stage that
resolves late.

A core reset must clear the core and must also be seen by the register side,
so that an access pending at the reset ends with an error while the core is
still in reset:

.. list-table:: Core reset
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - periods
     - ns
   * - core reset synchronizer asserts the reset
     - 3 core
     - 2.73
   * - clock-gate latch opens, and the gated registers take the reset
     - 2 core
     - 1.82
   * - the register side sees the core reset through its synchronizer
     - 3 reg
     - 15.0
   * - the register side ends a pending access and drops its request
     - 1 reg
     - 5.0
   * - total
     - 5 core + 4 reg
     - 24.55

The SRAM clock gates add no step, because their enables come from registers
that have taken the reset by the end of the step in which the gated registers
take it. The gates then stay closed until the first access after the reset.

A register reset must bring the register side to idle and must outlast the
handshake. While it is asserted the request to the core falls, the core
drops its acknowledge, and that acknowledge must have fallen on the register
side before the port takes a new request. Otherwise the new request would
take the old acknowledge.

.. list-table:: Register reset
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - periods
     - ns
   * - register reset synchronizer asserts the reset
     - 3 reg
     - 15.0
   * - the request to the core falls
     - 1 reg
     - 5.0
   * - the core sees the fall through its synchronizer and drops its
       acknowledge
     - 4 core
     - 3.64
   * - the acknowledge falls through the register side's synchronizer
     - 3 reg
     - 15.0
   * - less the release of the register reset synchronizer and the edge that
       raises the next request
     - -3 reg
     - -15.0
   * - total
     - 4 reg + 4 core
     - 23.64

The core chain needs 24.55 ns, about 27 core periods, and the register chain
23.64 ns, under 5 register periods. Both resets are held to the same rule of
32 core and 6 register periods, which lets the testbench use one length for
both. At the nominal clocks 32 core periods are 29.09 ns, which leaves
4.54 ns of margin over the core chain, and the 30 ns of 6 register periods
leave 5.45 ns over the core chain and 6.36 ns over the register chain. The
figures above are those of the 1.1 GHz grade. At 1.25 GHz the core chain takes
24.0 ns and the register chain 23.2 ns, and 32 core periods are 25.6 ns, which
leaves 1.6 ns over the core chain. The 30 ns of 6 register periods, which bind
in both grades, leave 6.0 and 6.8 ns. In the shift mode the synchronizers are
bypassed and the reset acts directly.
