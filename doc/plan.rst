========================
Quarto-ACE specification
========================

Quarto-ACE computes the predistortion (DPD) and passive-intermodulation (PIM)
cancellation coefficients for one antenna path of the radio unit. It captures
1,024 time-aligned sample pairs from the digital front end, expands every
sample into a 20-term memory-polynomial basis, accumulates the Gram matrix and
the cross-correlation with the target, and solves the regularized normal
equations by Cholesky factorization. The 20 complex coefficients go on a
valid/ready bus to the DPD actuator or the PIM canceller. Software sets up the
block and reads the coefficients back through a register port on its own
clock.

The block is hardened flat in ASAP7 as one macro in two speed grades, for a
core clock of 1.1 GHz (``quarto_ace``) or 1.25 GHz (``quarto_ace_1250``) at
the slow corner. Both grades are built from the same RTL, constraints and flow
on the same outline and pins, and differ only in the core period. The compact
derivative ``quarto_ace_compact`` is the 1.1 GHz grade on an outline 23%
smaller, with its own floorplan, pins, grid and clock tree (section Compact
outline). The memory derivative ``quarto_ace_ram128`` is the 1.1 GHz grade
with the capture memory in two 256x128 RAMs, on the grade's outline and pins
(section Memory derivative). The SoC places eight of them, one for each antenna path. Every result is bit-exact against the reference model, which
implements the number formats and rounding given below.

The ports, the registers and the outcome of every collision at the ports are
given in the interface specification.


Job flow
========

A job is a capture, an accumulation and a solve. There are two job types. They
share every unit and differ only in what the front end sends and where the
coefficients go.

.. table:: Job types

   ========  ============================  ==========================  ===============
   job       basis (``cap_basis_*``)       target (``cap_target_*``)   destination
   ========  ============================  ==========================  ===============
   DPD (0)   observation receiver          transmit reference          DPD actuator
   PIM (1)   transmit reference            receive residual            PIM canceller
   ========  ============================  ==========================  ===============

In normal operation software enables one or both job types, and DPD and PIM
jobs alternate. A job passes through these stages:

1. **Capture.** The job arbiter starts a capture when the job type is enabled,
   the capture buffer is free, a bank half is free and the job type has no job
   in capture or accumulation. The capture takes half 0 when that half is
   free, else half 1. The arbiter copies the type's diagonal load and output
   scale into the job context of the half, increments the 4-bit request number
   and raises ``cap_req`` with ``cap_job`` and ``cap_req_id``. The front end
   returns the request number on ``cap_id`` with the first pair of its burst
   and sends 1,024 pairs, which are written into the four capture RAMs.
   ``cap_req`` falls when the 1,024th pair has been taken.

2. **Accumulation.** When the capture is complete and the lanes are free, the
   capture RAMs are replayed one pair per sample period. The basis generator
   forms the 20 terms and the rounded target of each sample. The sweep counter
   walks S = ceil(230/LANES) slots per sample, and in every slot each lane
   multiplies one pair of words and adds the product into its own bank. The
   capture buffer is free again two cycles after replay has requested the
   last pair, which is 2S + 4 cycles (82 at six lanes) before the sweep ends,
   so the next capture can start then.

3. **Solve.** When the last write-back of the job has landed and the solver is
   free, the solver converts the 230 entries to binary32, adds the diagonal
   load, factors the matrix in place and runs the forward and back
   substitutions. It works on one half while the lanes accumulate the next job
   in the other half. When jobs wait in both halves, the one in half 0 is
   solved first, whichever of the two was captured first.

4. **Output.** The solver writes the 20 rounded coefficients and a sequence
   number into the coefficient store of the job type, then sends them on the
   ``coef_*`` bus as 20 transfers, index 0 to 19, the last marked by
   ``coef_last``. The half is freed when the solve ends. For a delivered set
   the solve ends in the cycle after its last transfer, and the half is free
   from the cycle after that. A stalled set of an enabled type therefore keeps
   its half. The half of a disabled job type is freed at once, also while its
   set is still on the bus.

The arbiter alternates the captures. After a capture of type J the next capture
is of the other type if that type is enabled, else J again. After a core reset
the first capture is DPD when DPD is enabled. A capture counts for the
alternation from its request, also when it is aborted.

Special cases are handled as follows. Every pivot is checked before its
reciprocal square root, and a pivot that fails ends the job with an error. No
coefficients are then sent, the coefficient store keeps the previous set, and
the ERROR register records the job type and the column. A sticky flag per job
type records that an accumulator saturated. Clearing a job type's enable aborts
its job at any stage up to the solver's first write of its set into the
coefficient store, which comes shortly before the first ``coef_valid``. The
interface specification (section Enables and job stages) gives the boundary
cycle. A set whose store writes have begun is completed through ``coef_last``
unless it is abandoned by the abandon rule of the interface specification
(section Stalls, aborts and errors). The rule applies only to a set whose type
is disabled while one of its coefficients waits for the consumer. The rest of
the set is then not sent, the solver is free for the next job, the store keeps
the whole set, and the ABANDONED register records the job type. A consumer can
therefore see part of a set only after a core reset or after its type was
disabled. In release 1.0 such a set was always completed, and only a core
reset released a set that its consumer did not take. The STATUS register shows
a capture or an output that has waited longer than STALL_LIMIT cycles.


Units
=====

.. list-table:: Units at six lanes (run 5) beside the plan estimate at five lanes
   :header-rows: 1
   :widths: 20 38 9 9 9 15

   * - module
     - function
     - cells
     - flip-flops
     - area (um2)
     - plan cells / flip-flops
   * - ``capture``
     - request number, pair counter, capture RAM writes, replay reads,
       ``cap_*`` port registers, four ``capture_ram`` wrappers
     - 1,320
     - 377
     - 192.2
     - 900 / 160
   * - ``basis_gen``
     - powers of \|x\|, odd-order terms, rounding, five-tap history (the
       21 crossbar words)
     - 7,343
     - 1,342
     - 1,060.2
     - 6,500 / 900
   * - ``crossbar``
     - sweep counter, slot schedule, selection of 21 words for the 2 x LANES
       operand ports
     - 5,466
     - 1,380
     - 932.6
     - 5,000 / 900
   * - ``mac_lane`` (each of six)
     - complex multiply, 32-bit saturating read-accumulate-write, bank port,
       ``bank_ram`` wrapper
     - 2,413 to 2,434
     - 367
     - 347.4 to 349.5
     - 4,800 / 500
   * - ``solver``
     - binary32 FMA, conversion, reciprocal square root, Cholesky and
       substitution sequencer, coefficient rounding, ``coef_*`` port registers
     - 11,477
     - 3,192
     - 1,885.1
     - 8,500 / 2,000
   * - ``job_arbiter``
     - job order, half ownership and job contexts, bank grants and bubbles
     - 1,247
     - 289
     - 180.2
     - 800 / 220
   * - ``reg_port``, ``reg_bridge``, ``reg_file``
     - register port on ``reg_clk``, crossing, setup, status and readback
     - 1,433
     - 384
     - 202.2
     - 1,800 / 450
   * - top level
     - reset synchronizers and glue
     - 26
     - 4
     - 2.7
     - 100 / 20 with the wrappers
   * - total
     -
     - 42,865
     - 9,170
     - 6,544.6
     - 47,600 / 7,150

The plan's figures were made at five lanes before any RTL existed. The lanes
came out at half the estimate, and the solver above it because of its 46-word
operand file and its two read buffers. The basis generator carries 408 more
flip-flops than planned because every product is split over two stages.
Synthesis runs with a 12% late derate margin for placement (commit 0e87cfc).
After detailed placement, with tap cells and before the clock tree and repair,
the block has 48,179 cells (run 5).

LANES is a parameter of 4 to 6, and every unit works at each of the three
values. It is set to 6 (commit de5281c), the value that comes nearest 53,000
placed cells, as given in the run record "Lane count".


Memories
========

.. table:: Memory macros

   =============  ========================  =====  ===============  ============================================
   instance       macro                     count  size (um)        use
   =============  ========================  =====  ===============  ============================================
   capture RAM    ``fakeram_256x64``,       4      16.72 x 42.0     RAM n holds pairs 256n to 256n + 255
                  single port
   lane bank      ``fakeregfile_128x64``,   LANES  8.36 x 33.6      lane l owns bank l, two halves of 64 words
                  one read, one write port
   =============  ========================  =====  ===============  ============================================

The memory derivative has two ``fakeram_256x128`` capture RAMs instead of the
four ``fakeram_256x64``, each holding 512 pairs, behind ``capture_ram_wide``
(section Memory derivative).

Every macro sits behind a wrapper (``capture_ram``, ``bank_ram``). A read
issued in cycle t is registered in the wrapper at the end of cycle t + 1, so
the data is valid from cycle t + 2 and holds until the next read. A bank write
in cycle t is stored at the end of cycle t. The register file's write mask is
tied to all ones. While ``test_mode`` is high, every RAM enable is held low
inside the wrappers, so scan shift never writes a RAM.

The kit ships only a typical Liberty view of both macros, so every timing
figure that involves them is an estimate and carries a 10% derate. The kit's
simulation models are not used, because its RAM model ORs a write into the
stored word and its register-file model does not match the LEF pins. The
project's own models have the same module names and pins. In them a write
replaces the word, read data holds until the next read, and a register-file
read of the address written in the same cycle returns X. The design never
issues that read. An assertion in ``bank_ram``, active out of reset with
``test_mode`` low, checks it.

Capture words
-------------

Pair n is stored in capture RAM n div 256 at word n mod 256. The word holds
basis I in bits [63:48], basis Q in [47:32], target I in [31:16] and target Q
in [15:0], each as the 16-bit two's complement sample.

Bank words
----------

A bank word holds a real (I) part in bits [63:32] and an imaginary (Q) part in
[31:0]. Half h occupies addresses 64h to 64h + 63. Entry e of a job in half h
is held by lane (e mod LANES) at address 64h + (e div LANES). Addresses
64h + S to 64h + 63 are spare, and the lanes accumulate only below S. At six
lanes S is 39, and at address 64h + 38 only lanes 0 and 1 hold an entry (228
and 229).

Entries 0 to 209 are the upper triangle of the Gram matrix, (i, j) with
i <= j, row by row, so entry e = 20i - i(i-1)/2 + (j - i). Entries 210 to 229
are the cross-correlations (i, target), entry 210 + i.

Coefficient store
-----------------

The coefficient store belongs to the job type, not to the half. The set of job
type J (0 DPD, 1 PIM) is held in the spare words of half J. Word k is in lane
(k mod LANES) at address 64J + S + (k div LANES). Words 0 to 19 are the
coefficients, with I sign-extended in [63:32] and Q sign-extended in [31:0].
Word 20 is the sequence word, with the sequence number in [63:32] and zero in
[31:0]. A sweep never touches the store. At six lanes the store of type J
fills addresses 64J + 39 to 64J + 42. Words 0 to 5 are at 64J + 39 in lanes 0
to 5, words 6 to 11 at 64J + 40, words 12 to 17 at 64J + 41, and words 18 to 20
at 64J + 42 in lanes 0 to 2.

Before a set is offered on the port the solver writes, in this order, sequence
word 0, the 20 coefficient words and then the new sequence number. The number
comes from a global count of sets that starts at 1 after reset and skips 0 when
it wraps. A sequence word of 0 therefore means that no set is stored or that an
update is in progress.


Pipelines
=========

Capture and replay
------------------

``capture`` registers the west-edge inputs in the first flip-flop behind each
pin and writes one 64-bit word per accepted pair. Replay reads one pair per
sample period from the capture RAM that holds it.

Basis generator
---------------

The basis generator computes the powers of \|x\| and the odd-order terms of the
newest sample, rounds them as given under number formats, and shifts them into
a five-tap history. The history registers drive the 21 crossbar source words
(20 terms and the target) as a 504-bit term bus, with word w in bits
[24w+23:24w]. The history shifts when slot 0 of a sample leaves the sweep
counter, and the replay read of the next pair is issued in the same cycle. The
basis pipeline has thirteen stages, because every product is split over two
stages (the partial products, then their sum). With the replay read and the
wrapper register it needs sixteen of the S cycles that it then has, so no
shadow copy of the history is needed at any lane count.

Crossbar
--------

The path from the sweep counter to the multiplier input registers is three
cycles, because the arbiter's hazard window allows no more:

1. Each lane's slot schedule is registered (two 5-bit word selects, the entry
   address, valid).
2. At each lane, each of its two operand ports selects within each of three
   groups of seven words and registers the three candidates (72 bits a port,
   864 flip-flops for the twelve ports at six lanes).
3. One of the three candidates goes into the multiplier input register.

A sweep takes 1,024 S + 24 cycles from ``sweep_start`` to ``sweep_done``,
39,960 at six lanes. The first slot enters the sweep counter 18 cycles after
the start, which covers the replay read of pair 0, the RAM and its wrapper
register and the thirteen basis stages. The write-back of the last slot lands
six cycles after it leaves the counter, and ``sweep_done`` follows one cycle
later, four cycles after the last lane read. Every hold of the sweep counter
adds one cycle.

Lanes
-----

A lane's read-accumulate-write spans four cycles from the read address to the
write-back. The bank is read in cycle r, together with the partial products of
the complex multiply. The wrapper registers the read data at the end of r + 1,
where the complex sum is also formed. The saturating add is registered in
r + 2, and the sum is written in r + 3. Within a sweep every entry is touched
once per sample, so a lane never reads an entry whose write is still in
flight. The first sample of a job
writes its product without a read, so no clearing pass is needed.

Bank access by the solver and the register port
-----------------------------------------------

While a sweep runs, the solver and the register port reach a bank only through
a bubble. The arbiter holds the sweep counter for one cycle (``sweep_hold``),
and the empty slot gives its owner every bank's read port and, three cycles
later, every bank's write port. For a hold in cycle c the read port is free in
cycle c + HOLD_TO_READ and the write port in c + HOLD_TO_READ + 3, where
HOLD_TO_READ is 3, a constant of the crossbar. A sweep slot that met an
external operation in a lane would win over it, so the arbiter must never let
the two meet. While no sweep runs the arbiter grants the ports directly with
the same timing. A lane registers an external operation once, so an operation
presented in cycle t reaches the bank in t + 1, and read data is returned to
the solver or the register port in t + 3. The lane's bank-port registers are
clocked whenever the lane is busy, its bank is granted, or one of their
enables is still set, so the enables fall again once the lane is idle.

The solver and the register port are served one operation at a time, in
turn when both wait, and during a sweep every operation costs one sweep cycle.
The arbiter never presents a read and a write of one lane and address in the
same cycle. It delays the read instead, so a register read of a coefficient
word that the solver writes in that cycle returns the new word. At a job
hand-over the solver's first read of a half comes at least eight cycles after
the last lane read of that half, where four are needed, and a new
accumulation into a half starts only after the solver has released it.

Solver
------

The solver is built around one binary32 fused multiply-add. The FMA registers
its operands at issue and has four stages behind them: the partial products
with the addend aligned in parallel, the three-operand add with magnitude
select, normalization, and rounding with the range and special cases. An
operation that depends on a result issues five cycles after its producer.

Operands and results are held in a file of 46 words: the working row t(0..20)
as complex pairs and the four Newton words h, y, p and q. A pending bit on
each word holds an operation until its operands have been written back, so
independent chains fill the FMA's latency. Row k of the factor is computed
left-looking. Its Gram entries and its cross entry are read, converted and
loaded, and every earlier row of R is read once and applied to all columns of
row k. The cross entry rides along as column 20, so the forward substitution
is part of the factorization. The back substitution then reads one row of R
per step. The order of the FMA operations within every chain is exactly that
of the number formats below.

The conversion from int32 and the coefficient rounding are also done by the
FMA, with exact operands, so they give the results defined below. A solve
takes 8,060 FMA operations, 232 bank writes and, at four, five and six lanes,
628, 508 and 490 bank reads of all lanes. At six lanes it takes 11,419 to
11,759 cycles when its bank accesses are granted after short random waits.
At five lanes it took 13,719 to 13,891 cycles when every access waited 8
cycles. These figures come from the solver's unit testbench (commit 3dc1dc9).
After a solve the half holds D and R in place of the Gram entries.

The output of a set starts with its first write to the coefficient store. The
solver writes the sequence word 0, the 20 coefficient words and the new
sequence word, and the first ``coef_valid`` follows six cycles after the last
of these writes is granted, when that write has landed. An abort reaches the
solver through a register in the arbiter, one cycle after the arbiter sees the
cleared enable, and from that cycle on the solver issues no store write. A set
whose first store write was issued before that cycle is kept and offered, so an
aborted set never leaves a partly written store. An abandon
stops the coefficient port, returns the sequencer to idle and clears the
solver's busy state at one edge, without touching the store.

Coefficient port
----------------

The coefficient port holds the output registers of the bus and the read index
into the coefficient store. It is the only logic that ``coef_ready`` reaches,
so that its paths stay short at the east edge. Besides the load enables of its
own registers, ``coef_ready`` reaches three registers of the port, each of
which reads 1 in cycle t + 1 after its event in cycle t:

.. table:: Registered coefficient bus events

   ====================  ==============================================  ==========================
   register              event in cycle t                                read by
   ====================  ==============================================  ==========================
   ``finished``          the last coefficient of a set is transferred    sequencer, solver status
   ``waiting``           cycle t is a wait cycle                         arbiter's stall count
   ``abandon_recorded``  the set of type J is abandoned and its last     ABANDONED
                         coefficient is not transferred
   ====================  ==============================================  ==========================

Each reader corrects its own state with the registered event in cycle t + 1,
so every pin and register keeps the cycle that it had when ``coef_ready``
reached it directly. The sequencer holds its output state one cycle longer in
``state_held`` and presents ``IDLE`` while ``finished`` is set. The solver's
busy and output-started status falls and its done pulse rises in cycle t + 1
from ``finished``. ABANDONED reads the held bits ORed with
``abandon_recorded``, so it reads 1 from cycle t + 1, and a clearing write that
acts at the edge ending cycle t + 1 clears it. ``finished`` runs on the
solver's gated clock, which runs until the sequencer has taken it. The other
two run on the free core clock, because the solver's clock may stop in the
cycle after an abandon.


Number formats and rounding
===========================

The reference model implements exactly the rules of this section, and the
design's results are bit-exact against it.

Two operators are used throughout. For an integer v and s >= 1,
rne_shift(v, s) is v / 2^s rounded to the nearest integer, ties to even.
sat_n(v) clips v to the range -2^(n-1) to 2^(n-1) - 1.

Samples
-------

Samples arrive as 16-bit two's complement I and Q. Basis sample x16 and target
sample t16 are rounded to 12 bits, component by component::

   x12 = sat12(rne_shift(x16, 4))
   t12 = sat12(rne_shift(t16, 4))

Inputs from 32,760 to 32,767 round to 2,048 and are clipped to 2,047. This is
the only place where the saturation of a sample acts.

Basis terms
-----------

The odd orders k = 1, 3, 5, 7 (order index o = 0 to 3) are formed from
x12 with powers of the squared magnitude in Q16::

   e = xi12^2 + xq12^2                        0 to 2^23
   a = min(65535, rne_shift(e, 7))            |x|^2/2
   b = min(65535, rne_shift(a*a, 16))         |x|^4/4
   c = min(65535, rne_shift(a*b, 16))         |x|^6/8

   o = 0:  x12
   o = 1:  sat12(rne_shift(x12*a, 16))
   o = 2:  sat12(rne_shift(x12*b, 16))
   o = 3:  sat12(rne_shift(x12*c, 16))

The term products are formed for I and Q separately. Term j = 4d + o belongs to
tap delay d = 0 to 4, where d = 0 is the newest sample. Taps that reach before
sample 0 read as zero. Crossbar words 0 to 19 are the terms and word 20 is the
target t12 of the newest sample, each 24 bits with I in [23:12] and Q in
[11:0].

Order k thus carries the fixed scale 2^-(k-1)/2, and the term is x times
(\|x\|^2/2)^((k-1)/2). With each component within full scale, \|x\|^2 is at
most 2, so the scaled magnitude is at most 1 and every power of it is at most
1. Each term component is then no larger than the sample component and stays
within 12 bits. Without the scale, a sample of 0.8 of full scale on both I and
Q would overflow orders 3, 5 and 7:

.. table:: Worked example, I = Q = 0.8 of full scale

   ======================  ===========================  ============================
   quantity                value                        note
   ======================  ===========================  ============================
   x16 (I and Q)           26,214                       0.8 x 32,768, rounded
   x12                     1,638                        26,214 / 16 = 1,638.375
   e                       5,366,088                    2 x 1,638^2
   a                       41,923                       \|x\|^2/2 = 0.640
   b                       26,818                       \|x\|^4/4 = 0.409
   c                       17,155                       \|x\|^6/8 = 0.262
   terms, k = 1, 3, 5, 7   1,638, 1,048, 670, 429       per component
   without the scale       1,638, 2,096, 2,681, 3,430   orders 3 to 7 above 2,047
   ======================  ===========================  ============================

The limit of ``a`` acts only when both components are -2,048, and the limits
of ``b`` and ``c`` never act. With all three at most 65,535 no term leaves the
12-bit range, so the saturation of the terms is a guard at the range edge.

Accumulation
------------

For every sample n = 0 to 1,023 and every entry, a lane forms the product
P = conj(a) b, where a is word i and b is word j or the target::

   P.re = a.i*b.i + a.q*b.q
   P.im = a.i*b.q - a.q*b.i

The product is exact and fits 25 bits. The accumulator is
acc = sat32(acc + P), separately for the real and the imaginary part, starting
from 0, and sample 0 writes P without a read. The job's saturation flag is set
if any clip happened in any entry of the job. A full-scale tone saturates the
diagonal, because 2 x 2,047^2 x 1,024 exceeds 2^31 - 1.

Fused multiply-add
------------------

Every floating-point operation of the solver is one binary32 FMA,
fma(a, b, c) = a b + c, and a negation is an exact sign flip.

* Subnormal inputs are read as zero of the same sign.
* A NaN input, Inf x 0 or Inf - Inf gives the canonical NaN 0x7FC00000.
* An infinite operand with a finite non-zero partner gives the exact infinite
  result, and Inf + finite = Inf.
* Otherwise v = a b + c is formed exactly. If v = 0 the result is -0 only when
  a b and c are both zeros of negative sign (a b is a zero when a or b is
  zero), else +0.
* A non-zero v is rounded to a 24-bit significand, nearest-even, with an
  unbounded exponent. A rounded magnitude of 2^128 or more gives Inf of v's
  sign, and one below 2^-126 gives a zero of v's sign, so subnormal results
  are flushed after rounding.

The conversion cvt(int32) is the nearest-even binary32 of the integer. It is
applied to the real and the imaginary part of every entry.

Diagonal load, factor and substitutions
---------------------------------------

The diagonal load (binary32 bits lambda of the job context) is added to the
real part of each diagonal entry as A(i,i).re = fma(A(i,i).re, 1.0, lambda),
i = 0 to 19. Any value is accepted. A subnormal load acts as zero, a NaN or
+Inf load ends the job with a pivot error in column 0, and a negative load can
end it with a pivot error in any column. The imaginary part of a diagonal
entry is zero from the accumulation and is not used.

The Cholesky factor R is upper triangular with G = R^H R and is formed in
place, column by column. For k = 0 to 19::

   s = A(k,k).re
   for m = 0 .. k-1:
       s = fma(-R(m,k).re, R(m,k).re, s)
       s = fma(-R(m,k).im, R(m,k).im, s)
   pivot check on s
   r = rsqrt(s)
   D(k) = r, stored in entry (k,k) with im = +0
   for j = k+1 .. 19:
       t = A(k,j)
       for m = 0 .. k-1, with a = R(m,k) and b = R(m,j):
           t.re = fma(-a.re, b.re, t.re)
           t.re = fma(-a.im, b.im, t.re)
           t.im = fma(-a.re, b.im, t.im)
           t.im = fma( a.im, b.re, t.im)
       R(k,j) = (fma(t.re, r, +0), fma(t.im, r, +0))

The pivot check fails when s is NaN, +Inf or -Inf, +0 or -0, or negative, and
also when s is below 2^-100 or at least 2^100 (biased exponent below 27 or
above 226), because the seed and the Newton steps break down outside that
range. The job then ends with an error for its job type and column k, and
nothing more is computed or sent.

The forward substitution solves R^H y = c, where c are the cross-correlation
entries. For k = 0 to 19, t = c(k), then for m = 0 to k - 1 with a = R(m,k)
and b = y(m) the same four FMA lines as in the factor, and finally
y(k) = (fma(t.re, D(k), +0), fma(t.im, D(k), +0)).

The back substitution solves R w = y. For k = 19 down to 0::

   t = y(k)
   for m = k+1 .. 19, with a = R(k,m) and b = w(m):
       t.re = fma(-a.re, b.re, t.re)
       t.re = fma( a.im, b.im, t.re)
       t.im = fma(-a.re, b.im, t.im)
       t.im = fma(-a.im, b.re, t.im)
   w(k) = (fma(t.re, D(k), +0), fma(t.im, D(k), +0))

The order of the FMA operations within each chain is fixed as written.
Independent chains may be interleaved in any order, because that does not
change the results.

Reciprocal square root
----------------------

rsqrt(s) is evaluated for a positive normal s with biased exponent B,
E = B - 127 and fraction f. The table index is idx = {odd, f4}, where
odd = E & 1 (1 when B is even) and f4 is fraction bits [22:19]. The seed y0
has sign 0, biased exponent 126 - (E - odd)/2 and fraction T[idx] << 15. The
table entry is

   T[idx] = round(512 / sqrt(m)) - 256, with m = (33 + 2 f4)/32 x 2^odd,

which is the reciprocal square root at the middle of the interval. Then
h = fma(s, 0.5, +0), and three Newton steps follow::

   p = fma(y, y, +0)
   q = fma(-h, p, 1.5)
   y = fma(y, q, +0)

The result r is y after the third step.

.. table:: Seed table T[idx]

   ====  ============  ============
   f4    odd = 0       odd = 1
   ====  ============  ============
   0     248           101
   1     234           90
   2     220           81
   3     208           72
   4     196           64
   5     186           56
   6     176           49
   7     166           43
   8     158           37
   9     150           31
   10    142           25
   11    135           20
   12    128           15
   13    121           11
   14    115           6
   15    109           2
   ====  ============  ============

Coefficients
------------

Coefficient k is (qz(w(k).re), qz(w(k).im)) with

   qz(v) = sat16(round-nearest-even(v x 2^scale)),

evaluated exactly, without an intermediate rounding. NaN gives 0, +Inf gives
32,767 and -Inf gives -32,768. The scale is the job context's 6-bit two's
complement value (-32 to 31), 14 by default, so a coefficient of 1.0 reads
16,384 by default.


Clocks, resets and modes
========================

.. table:: Clocks

   ============  ============  =====================================  ==========
   clock         port          functional mode                        shift mode
   ============  ============  =====================================  ==========
   core          ``core_clk``  909 ps (1.1 GHz) or 800 ps (1.25 GHz)  10 ns
   register      ``reg_clk``   5 ns (200 MHz), asynchronous to core   10 ns
   ============  ============  =====================================  ==========

Setup uncertainty is 3% of each period (27.3 ps or 24.0 ps on ``core_clk``,
150 ps and 300 ps) and hold uncertainty is 8 ps. Timing carries 5% OCV. Setup
is met at SS (0.63 V, 100 C), and hold at SS and FF. The constraints take the
core period of the grade in ps (``CORE_PERIOD_PS``) and derive the core setup
uncertainty, the test port budgets and the crossing bounds from it, so the two
grades share one set of constraint files.

Clock paths may have at most 85 ps of transition at any pin of the trees, in
both modes and at every corner (``set_max_transition -clock_path``). The tree
of release 1.1 met this bound at SS (84.1 ps worst), and the tree is built to
meet it at SS.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the ports.
Each enters its own domain through ``reset_sync``, two plain flip-flops, whose
output is the active-high synchronous reset of the domain. Every flip-flop that
needs a reset is reset synchronously, because the ASAP7 scan flip-flops have no
asynchronous reset. Wide data registers whose meaning is qualified by a valid
bit go without reset. Each reset clears only its own domain, and the register
port's bridge sees the other domain's reset through a two-stage synchronizer.
What a reset of one domain does at the ports, and each reset's minimum length,
are given in the interface specification.

Clock gates
-----------

The clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper, one for
each unit's idle state and one for each wide register enable. The wrapper ORs
the domain's synchronous reset into the enable, so the registers behind a
closed gate still see the reset. The gate's test enable is driven from
``scan_en``.

.. table:: Clock gates

   ===========  =======================================  ==============================================
   unit         registers                                enable
   ===========  =======================================  ==============================================
   capture      pair and ``cap_id`` port registers       ``cap_req``
   basis_gen    basis pipeline                           sweep active
   basis_gen    history and target registers             history clear or advance
   crossbar     schedule, candidate and operand          sweep active
                registers of every lane
   mac_lane     lane pipeline                            sweep active
   mac_lane     bank port registers                      lane busy, an external operation for the lane,
                                                         or an enable still set
   solver       control, requests and coefficient port   solve busy or solve start
   solver       each word of the word file               a write of that word
   solver       read buffers and factor register         their load
   solver       each FMA stage                           the valid bit ahead of the stage
   job_arbiter  external write address and data          a granted write
   job_arbiter  job context of each half                 a capture request into that half
   reg_bridge   request address, data and direction      the request taken
   reg_file     setup registers                          a write to one of them
   ===========  =======================================  ==============================================

The ``cap_valid`` and ``cap_first`` port registers, the solver's status
outputs and the small control registers are not gated.

Each SRAM clock pin has a gate of its own inside the SRAM wrapper. The capture
RAM's clock is gated on its enable, and each bank's read and write clocks on
the read and write enables of the bank port. These gates take the access
enables that the macro pins also see, with ``test_mode`` already masked in.
A macro clock pin therefore rises at the ``core_clk`` edge that ends a cycle
in which its enable is 1, and at no other edge. The SRAM gates are
larger than the unit gates, because each drives a 25 fF pin: every one is an
``ICGx5`` (release 1.2 had ``ICGx3`` at the capture RAMs, whose output edge
reached 108.3 ps at SS). Their reset input and test
enable are tied low, since no flip-flop sits behind them, so they are the
only gates that ``scan_en`` does not open. The RAMs see no edge while the
synchronous reset holds their enables low, and none in test mode. The first
access after a reset is clocked like any other, since the enable that opens
the gate is the one that the macro samples.

.. table:: SRAM clock gates

   ================  =========================  ======================================
   wrapper           macro pin                  enable
   ================  =========================  ======================================
   capture_ram       ``clk`` of each RAM        RAM enable (write or replay read)
   capture_ram_wide  ``clk`` of each RAM of     RAM enable (word write or replay read)
                     the memory derivative
   bank_ram          ``rclk`` of each bank      bank read enable
   bank_ram          ``wclk`` of each bank      bank write enable
   ================  =========================  ======================================

An ICG latch holds its enable while the clock is high, so an enable that
changes after a rising edge cannot cut that pulse short. The enable must
settle before the next rising edge by the gate's own setup time, which is
timed like any other path into a clock gate. ``test_mode`` reaches the
enables without timing, so it may change only while ``core_rst_n`` is held
low or ``core_clk`` is stopped (interface specification, section Ports).

Modes
-----

.. table:: Modes

   ===================  ====================================  =========================================
   setting              ``func``                              ``shift``
   ===================  ====================================  =========================================
   ``test_mode``        0                                     1
   ``scan_en``          0                                     1
   clocks               909 or 800 ps, and 5 ns               10 ns on both
   reset synchronizers  in use                                bypassed, reset is the inverted port
   clock gates          by enable and reset                   open through the test enable
   RAM enables          by the design                         held low
   SRAM clocks          one edge in each access cycle         no edge
   port budgets         by edge (interface specification)     30% of the period each way
   ===================  ====================================  =========================================

The design has full scan in 12 chains, with chains 0 to 10 on ``core_clk`` and
chain 11 on ``reg_clk``. No chain crosses a clock domain, and no chain ends on
the first stage of a synchronizer. The chains are stitched in the layout, so
the RTL leaves ``scan_in`` unused and ties ``scan_out`` to 0. Because the ASAP7
scan flip-flop has only a QN output, the chains invert.


RTL freeze
==========

The RTL is frozen as it stands at commit de5281c, the first version at six
lanes. Every later change to the RTL needs a reason from a report, a review or
a failing test, and its commit message gives that reason. A change to the
architecture is reviewed again, as described in the plan review.

Release 1.1 changed the RTL by a patch and its layout by a functional ECO on
the routed 1.0 database. Release 1.2 takes the 1.1 RTL into ``rtl/`` and
gates the SRAM clocks, because the workload's power report showed the ungated
SRAM clock pins as the largest share of the block's power. It is a new
implementation from synthesis on the same outline and pins. Commit 382ad91
rebuilds releases 1.0 and 1.1.

Release 1.3 adds the 1.25 GHz grade and changes the coefficient port,
because at 800 ps the path from ``coef_ready`` through the sequencer's
next-state logic missed by 28.8 ps in the 1.2 layout (runs/grade-1250.rst).
``coef_ready`` now drives only registers of the port, which stands beside the
east pins, and the rest of the core takes a transfer from registered copies
with every pin and register cycle unchanged (section Coefficient port). Both
grades are implemented from this RTL. Commit fcd69be rebuilds release 1.2.

Outline
-------

The outline is fixed at RTL freeze from the first synthesis at six lanes
(run 5). It is a rectangle 1.5 times as wide as it is high, sized for 46%
starting utilization, where utilization counts the standard cells and the
macros over the core area. The height is rounded to a whole number of row
pairs (0.54 um, two 0.27 um rows of opposite orientation), so the top row ends
on the same rail as the bottom one. The width is 1.5 times the rounded height.

.. table:: Outline derivation

   ==========================================  ==============
   item                                        figure
   ==========================================  ==============
   synthesized cells                           6,544.6 um2
   capture RAMs, 4 x 16.72 x 42.0 um           2,809.0 um2
   lane banks, 6 x 8.36 x 33.6 um              1,685.4 um2
   cells and macros                            11,038.9 um2
   core area at 46%, 11,038.9 / 0.46           23,997.6 um2
   height at 1.5 : 1, sqrt(23,997.6 / 1.5)     126.48 um
   height in row pairs, 234 x 0.54             126.36 um
   width, 1.5 x 126.36                         189.54 um
   starting utilization, 11,038.9 / 23,950.3   46.1%
   ==========================================  ==============

.. table:: Outline

   =====  ==========  ===========  ============
   area   width (um)  height (um)  area (um2)
   =====  ==========  ===========  ============
   die    189.54      126.36       23,950.3
   core   189.54      126.36       23,950.3
   =====  ==========  ===========  ============

The macro sizes come from the kit's abstract views, for which no layout
exists, so the macro part of the derivation is an estimate. From the freeze
on, the outline stays at these figures, even where a later synthesis moves the
cell area.


Floorplan
=========

Both speed grades use this floorplan, with the macros, pins, grid and reserved
tracks in the same places. Only the cells, the clock tree and the routing
differ, so the two grades' abstract LEFs are equal. The compact derivative has
a floorplan of its own, from the same script (section Compact outline).

The floorplan follows the data flow from west to east. Samples enter at the
west edge, the term bus runs east beside the bank row, and the coefficients
leave at the east edge. The floorplan script places the macros, the keep-outs,
the rows, the pins and the M7 blockages by query, and leaves the standard
cells to the placer. The figures below are those of the frozen outline
(run 5).

Regions
-------

.. table:: Regions at 189.54 x 126.36 um

   ==============  ===================  ==================  ============================================
   region          x (um)               y (um)              contents
   ==============  ===================  ==================  ============================================
   capture RAMs    0 to 53.656          19.44 to 107.472    two columns of two capture RAMs, 16.72 um
                                                            wide, with a 20.216 um channel between them
   lane banks      75.224 to 167.224    45.36 to 78.96      six banks at a 15 um pitch from
                                                            x = 81.864 um, each with a 6.64 um pin
                                                            channel on its west side
   term-bus band   75.224 to 167.224    23.36 to 43.36      kept free of cells for the term bus
   east strip      167.224 to 189.54    0 to 126.36         rows for the solver and the ``coef_*`` port
                                                            registers
   ==============  ===================  ==================  ============================================

The placer is given no regions. In run 5 it put the basis generator over and
north of the capture RAM stack, the crossbar in the south-west, the solver
east of about x = 134 um, the arbiter and the register units in the middle of
the north edge, lanes 0 to 2 north-west of the bank row and lanes 3 to 5 south
of the term-bus band.

Macros
------

Macros are placed R0 or MY only, because their pins are horizontal M4 shapes on
one edge (the west edge in R0). The west column of capture RAMs is flush with
the west edge and mirrored (MY), and the east column is R0, so both columns
face the channel between them with their pins. The two levels of the stack
start at y = 19.44 and 65.472 um, 4.032 um apart, so the stack is centred
vertically. The banks are R0, with their pins to the west, in one row centred
vertically and centred between the capture RAMs and the east edge.

Each macro has a 2 um halo. A channel or strip beside a macro narrower than
14 um gets no rows, because such rows would get no tap cells, and carries
routing only. This applies to the 6.64 um channel west of every bank (the first
bank gets the same channel) and to the gap between the two levels of capture
RAMs. Tap cells are placed every 25 um.

Every macro edge is kept 0.1 um clear of the M9 straps, because a strap that
only partly covers a macro's supply pins lands its one-column via stack off
the free M7 track. Each macro is therefore moved east from its nominal place in
0.054 um steps until both of its edges are clear. The capture channel was
planned at 16 um, but there the west edge of the east column lies under a VDD
strap. Both edges of that column clear the straps only with a channel below
13.9 um, which would have no rows, or of at least 20.2 um, so the channel is
20.216 um. The capture region, with its halo, still ends at 55.7 um. The bank
row moves from its centred position at 79.92 um to 81.864 um for the same
reason. The 15 um bank pitch differs from two strap pitches by only 24 nm, so
one position clears all six banks.

The 15 um pitch is 312.5 M5 tracks, so every second bank has an M5 track
across its pins. A via landed on such a pin puts its M4 cover next to the
macro's M4 supply pin, so the router is kept off every M5 track that crosses a
macro signal pin, along the pin edge, and the pins are reached on M4.

Term bus
--------

The 504-bit term bus runs east in its own band of 20 um south of the bank row,
from y = 23.36 to 43.36 um, on M4 and M6. The band spans the bank row from the
west end of the first pin channel to the east halo of the last bank. A soft
placement blockage keeps global placement out of it, so that M4 and M6 stay
free for the bus. A density limit would do the same, but it would leave the
band's tap cells under a blockage. The bus crosses the bank row only
vertically, on M5 over the banks and on M3 and M5 in the gaps between them.
Over a macro only M5 and M6 carry signals, so no bus runs east over the bank
row.

Reserved M7 tracks
------------------

The top level takes every third M7 track across the whole block for the
sample trunk between the front end and the SerDes. M7 is vertical with a 64 nm pitch and a 16 nm
offset, so the reserved tracks lie at x = 0.016 + 0.192k um from the west edge
of the die (k = 0, 1, 2 and so on), which is 988 tracks at 189.54 um. A routing
blockage of the wire width (32 nm) covers each of them. No shape of any net,
signal or supply, lies on them, and the abstract LEF leaves them open. A
script on the routed database counts the signal and supply shapes on these
tracks, and the count must be zero.

Signals route on M2 to M6, and clock wires on M4 to M6, although the
requirements allow M7. Every free M7 track lies beside a reserved one, so in
the SoC every M7 wire of the block would have a switching trunk wire as its
neighbour, whose coupling the block's own extraction cannot see. Routed up to
M7, the block missed setup at SS by 70 ps and hold at FF by 8 ps once a
switching wire was timed on every reserved track. With no wire on M7 it meets
both, and the same timing run stays part of sign-off. M7 keeps only the
supply via landings between the reserved tracks.

Power grid
----------

Every row has M1 and M2 rails. Horizontal M8 straps and vertical M9 straps
carry the supply across the block, and the M9 straps are also the supply pins.
No supply strap runs on M3 to M7.

.. table:: Supply straps

   =====  ===========  ===========  ========  =============================
   layer  direction    width (um)   pitch     first centre
   =====  ===========  ===========  ========  =============================
   M8     horizontal   0.1          10.8 um   y = 5.805 um (VDD), VSS
                                              0.81 um above each VDD
   M9     vertical     1.6          7.488 um  x = 3.344 um (VDD), VSS
                                              2.688 um east of each VDD
   =====  ===========  ===========  ========  =============================

The outline holds 25 M9 straps of each net. Every M9 centre lies on the first
free M7 track after a reserved one, at x = 0.080 + 0.192k um, and the M9 pitch is
39 reserved-track pitches. Each M8 strap lies between two rails, because one
laid over a rail stops the via stacks of the rails beside it. The via stacks
from M2 to M9, and from the macros' M4 supply pins up to M9, use one column of
cuts, so their M7 landing shapes stay on that free track. The macro grids
connect each macro within its 2 um halo. The grid builder gives up on every
layer that a blockage crosses, so the M7 blockages are lifted while the grid
is built and put back after it.

Pins and clock entry
--------------------

The capture bus pins are on the west edge, outside the height of the capture
RAM stack and its halo (y = 17.44 to 109.472 um), and the coefficient bus pins
are on the east edge, both on M4. The register port pins, ``reg_rst_n``
included, are on M5 in the middle half of the north edge. ``core_rst_n``,
``test_mode`` and ``scan_en`` are on M5 within 20 um of the middle of the south
edge. The scan pins of chain k (k = 0 to 10) sit under the k-th eleventh of the
block's width, where that chain is stitched, and those of chain 11 sit 3 um
either side of ``core_clk``.

The pins were placed by these rules for release 1.0 and kept in 1.1. From
release 1.2 on, the block must drop into the chip in place of 1.1, so the
floorplan places every signal pin at the layer, centre and size that the 1.1
LEF gives it, from a pin map written from that LEF
(``scripts/pin_map.py``), and stops on a port that the map lacks.

``core_clk`` enters at the middle of the south edge and ``reg_clk`` at the
middle of the north edge, both on M5. The core tree is built from LVT buffers
over the register sinks, and every unit clock gate is moved next to its
registers before the tree is built. Each SRAM clock gate is placed at the
legal site nearest to the clock pin that it drives, outside the macro's halo,
and is kept off the tree. For a capture RAM that site lies in the capture
channel beside the pin. A bank's pins face a channel without rows, so its
two gates stand together in the first row north of the bank row. After the
tree is built, each of these gates is fed from the net of the ungated tree
that drives the register leaf nearest to it, so the macro is clocked at the
depth of the registers without loading a leaf with its 25 fF pin. Each gate
is fed through a ``BUFx4`` of its own placed beside that leaf's buffer, and
the driver of the feeding net takes the root's ``BUFx16f``, so the extra loads
keep the net under the clock-path limit. No clock gate lies between
``core_clk`` and an SRAM gate.


Compact outline
===============

The compact derivative ``quarto_ace_compact`` is the 1.1 GHz grade on a
smaller outline: the same RTL, testbench, constraints, modes, clocks and port
budgets, with a floorplan, pins, grid and clock tree of its own. The SoC
arrays eight copies of the block, so its outline is the cost that integration
sees eight times. The floorplan script builds both floorplans, selected by
the make variable ``CONFIG`` (``FLOORPLAN=compact`` in the layout scripts),
and derives every position from the outline and the macros' abstract views.
The figures below are the plan, made before the first placement from the
layout of the 1.1 GHz grade in run 30. The runs are recorded in
``runs/compact.rst``.

Outline
-------

The outline follows the derivation of section Outline at 60% starting
utilization.

.. table:: Compact outline derivation

   ==========================================  ==============
   item                                        figure
   ==========================================  ==============
   cells and macros at the freeze              11,038.9 um2
   core area at 60%, 11,038.9 / 0.60           18,398.2 um2
   height in row pairs, 205 x 0.54             110.70 um
   width, 1.5 x 110.70                         166.05 um
   core area                                   18,381.7 um2
   starting utilization                        60.05%
   against the 1.1 GHz grade's 23,950.3 um2    23.3% less
   ==========================================  ==============

The floorplan of the two grades would fit in width only with a narrower
capture channel, and its rows would not hold the cells. Its bank row spends
1,774 um2 on halos and six rowless pin channels, and its term-bus band
another 1,840 um2. On the compact outline that arrangement leaves about
11,300 um2 of rows, 73% for the placed cells of run 30 and 87% with the band
kept.

Macros
------

The data flow still runs from west to east. The capture RAMs stand at the west
edge as in the two grades, the basis generator and the crossbar west and south
of the bank row, the six lanes round their banks, the solver north and east of
them, and the coefficient port at the east edge.

The capture RAMs keep their arrangement: two columns of two, the west column
flush with the west edge and mirrored (MY), the east column R0, both facing
the capture channel with their pins. The channel is planned at 14.2 um, since
14 um is the narrowest that holds rows and the 0.216 um grid would round 14.0
under it, and is 15.950 um once the east column's edges clear the straps. The
stack is centred vertically on the 2.16 um grid, at y = 10.8 and 56.832 um.

The lane banks stand in one row across the middle, y = 38.88 to 72.48 um, in
three back-to-back pairs. In each pair the west bank is R0, with its pins to
the west, and the east bank MY, with its pins to the east, and the two abut.
Every bank so faces a gap of rows that holds its own lane's logic, and no
rowless pin channel is needed. The gaps between pairs are planned at 16.5 um
(12.5 um of rows between the halos), and each pair moves east on its own in
0.054 um steps until its three edges clear the straps. The row is centred
between the capture RAMs and the east edge before those steps.

.. table:: Compact macro arrangement

   ===============  ===================  ================  ===============================
   macros           x (um)               orientation       gap to the east
   ===============  ===================  ================  ===============================
   capture, west    0 to 16.72           MY                15.950 um capture channel
   capture, east    32.670 to 49.390     R0                16.706 um of rows to lane 0
   lanes 0 and 1    66.096 to 82.816     R0, MY            16.706 um of rows
   lanes 2 and 3    99.522 to 116.242    R0, MY            16.652 um of rows
   lanes 4 and 5    132.894 to 149.614   R0, MY            16.436 um of rows to the east edge
   ===============  ===================  ================  ===============================

Every macro has a 2 um halo, and no gap between two macros is under 14 um
except the 4.032 um between the levels of the capture stack, which has no
rows. The strips between the capture stack and the south and north edges
(8.8 and 9.868 um of rows beyond the halo) hold rows that run on across the
block, with their taps. The banks of a pair abut with no gap, so their shared
edge has no halo and no rows. The floorplan check holds the compact outline
to 60% starting utilization, to back-to-back pairs of R0 and MY banks, and to
gaps of at least 14 um between pairs.

Strap clearance
---------------

The compact grid has its M9 straps at a 5.568 um pitch (section Compact power
grid). Every macro edge clears the nearest strap edge by at least 0.1 um.

.. table:: Clearance of each macro edge from the nearest M9 strap

   ===================  ================  ================
   macros               west edge (um)    east edge (um)
   ===================  ================  ================
   capture, west        3.120             0.224
   capture, east        0.110             0.126
   lanes 0 and 1        0.128             0.144
   lanes 2 and 3        0.146             0.162
   lanes 4 and 5        0.110             0.126
   ===================  ================  ================

The edge shared by the two banks of a pair clears by 0.232, 0.250 and 0.214 um.
At the 5.568 um pitch a 16.72 um capture RAM and a bank pair both have over 30
clear positions in each pitch. At 6.144 um, the pitch first tried, the
capture RAM has none, so that pitch was dropped.

The halo edges cannot all clear the straps as well. Where the rows end inside
a strap, at the halo edge of a macro, the grid lands the rails' via stacks in
the middle of the part of the strap that the rows cover, and that is off the
free M7 track: in the first layout 57 stacks beside lanes 2 and 3 stood on a
reserved track. On the compact outline such a row end is cut back past the
strap and 0.1 um more. Eight row ends are cut, 133.3 um2 of rows. The two
grades keep the rows that they were signed off with, in which no stack landed
so.

Row area and cell density
-------------------------

.. table:: Row area against the 1.1 GHz grade

   ==========================================  =============  =============
   item                                        1.1 GHz grade  compact
   ==========================================  =============  =============
   core                                        23,950.3 um2   18,381.7 um2
   macros                                      4,494.3 um2    4,494.3 um2
   halos, rowless channels, row ends           2,633.9 um2    1,646.6 um2
   rows                                        16,822.1 um2   12,240.8 um2
   kept-out band (soft, south of the banks)    1,840.0 um2    none
   placed cells of run 30, taps included       8,221.2 um2    8,221.2 um2
   cells over the rows                         48.9%          67.2%
   cells over the rows outside the band        54.9%          67.2%
   cells and macros over the core              53.1%          69.2%
   ==========================================  =============  =============

The compact outline saves rows mainly at the banks: their halos and pin
channels take 1,774 um2 in the two grades and 652 um2 in pairs. The term-bus
band of the grades is not kept (section Compact term bus), so global placement
sees the whole row area. The cell density in the rows rises from 55% (49% with
the band counted) to 67% at the placed cell area of run 30. That area holds
the tree and the hold buffers of run 30, about 750 um2.

Routing supply
--------------

Signals stay on M2 to M6 and the clock on M4 to M6, as in the two grades,
because every free M7 track lies beside a switching trunk wire. Signals on M7
would need the trunk timing check to show that they hold, and they are not
planned.

.. table:: Global-route supply and demand, M2 to M6

   ===================  ===============  ====================  ==================
   item                 run 30 (1100)    compact, planned      per layer, run 30
   ===================  ===============  ====================  ==================
   supply (tracks)      2,845,903        2,184,000             M2 17.98%
   demand (tracks)      694,775          608,600               M3 30.58%
   usage                24.4%            27.9%                 M4 25.13%
   wire length          509,301 um       446,100 um            M5 25.65%
                                                               M6 18.46%
   ===================  ===============  ====================  ==================

The supply scales with the core (0.7675), and the demand with the wire length,
which scales with the side of the outline (0.876). The busiest layer, M3 at
30.6% in run 30, is then planned at 34.9%. In run 30 the hot spot was the pin
edge of the middle banks, where the bank row is crossed on M5 alone (109% of
what detailed routing can fill). In pairs every bank's pins face 12.5 um of
rows, and the row can be crossed on M3 and M5 in every gap.

Compact term bus
----------------

The crossbar feeds the lane input registers (address, operands, valid and
first, 57 bits a lane). In run 30 these are 839 nets with 13,373 um of
half-perimeter wire, and the farthest lane, 5, sits 122.9 um from the
crossbar's centre. The compact bank row spans 83.4 um, as the grades' row
does, from x = 66.1 um, so the bus is planned no longer than in run 30. The
band south of the bank row that the grades keep free of cells for the bus is
left out, because the rows cannot be spared and the bus no longer runs along
one pin edge. The first placement is judged for it at global route.

Compact power grid
------------------

The rails, the M8 straps and the via stacks are those of section Power grid.
The M9 straps stand closer, at 5.568 um (29 reserved-track pitches) from
x = 3.920 um, VSS 2.688 um east of each VDD, so the outline holds 29 straps of
each net. The first strap starts 3.12 um from the west edge and the last ends
2.738 um from the east edge, as in the grades (2.544 and 2.996 um), so that
copies placed side by side keep about 5.9 um between their straps. An offset
of 1.040 um, the first tried, put 30 straps of each net between 0.24 um and
166.0 um, 0.05 um from the east edge.

The static drop of the 1.1 GHz grade in run 30 is 2.06% on VDD and 2.50% on
VSS, with the SRAMs at 4 mW each (40 mW of 91.7 mW). The power stays about
the same in 23% less area, so the cells' current per unit area rises by about
30% on average and by 36% in the rows (49% to 66% density), while the SRAMs'
currents stay as they were. The drop from an M9 strap to a cell is the drop
along the rail to the nearest stack and in the stack, which grow with the
current per unit area and with the strap pitch, between its first and its
second power. At the 1.1 GHz grade's pitch the estimate reaches 3.4% on VSS,
over the 3% limit. At 5.568 um the pitch falls by 0.744, and the estimate,
with the drop taken as linear in the pitch, is 2.06 x 1.36 x 0.744 = 2.08% on
VDD and 2.50 x 1.36 x 0.744 = 2.53% on VSS. The first routed layout's drop is
read before anything else is spent.

Compact pins
------------

Every pin keeps the edge, the order along the edge, the layer and the size
that the 1.1 LEF gives it, and moves only along its edge by whole tracks. The
west and east pins, on M4, move with the capture stack, 8.64 um down
(180 M4 tracks), so the capture pins stay clear of the stack's halo below and
above it. On the south and north edges, on M5, the pins form groups, a pin
joining its neighbour's group within 1 um, and each group moves by the share
that the edge shrinks (0.876), taken at its centre and rounded to the 48 nm
M5 track. ``core_clk`` stays at the middle of the south edge and ``reg_clk``
at the middle of the north edge. The register pins span 50.0% to 75.5% of the
north edge, just past the middle half that the grades keep, and the scan pins
of chain 11 sit 2.6 um either side of ``core_clk``. Every pin is fixed, so
that the grid leaves out the supply vias beside it: with the pins only placed,
the first layout left five router faults between north pins and supply vias. The floorplan stops on a pin that is off its
layer's tracks, under one track from its neighbour, in a macro's halo, or out
of the pin map's order.

.. table:: Pins on each edge, compact against the 1.1 GHz grade

   =====  ====  =====  ===================  ===================  =============
   edge   pins  layer  span (um)            span, 1.1 GHz (um)   least pitch
   =====  ====  =====  ===================  ===================  =============
   west   76    M4     5.868 to 105.132     14.508 to 113.772    0.096 um
   east   41    M4     68.652 to 98.604     77.292 to 107.244    0.096 um
   south  28    M5     6.636 to 159.372     7.596 to 181.932     0.768 um
   north  80    M5     83.004 to 125.292    94.764 to 142.092    0.096 um
   =====  ====  =====  ===================  ===================  =============

The least pitch is two tracks of the pin layer (48 nm) on every edge but the
south, where it is 16 tracks. The reserved M7 tracks stay every third track
from x = 0.016 um, 865 of them across 166.05 um, with a blockage in the layout
and an opening in the LEF, as in the two grades.

Compact clock tree
------------------

The tree is built by the same stage as the grades'. Each SRAM clock gate
stands beside its pin, and a bank's pins now face rows, so its two gates
stand in the gap in front of the bank rather than north of the bank row.


Memory derivative
=================

The memory derivative ``quarto_ace_ram128`` is the 1.1 GHz grade with the
capture memory in two 256x128 single-port SRAMs (``fakeram_256x128``, 16.72 x
84.0 um, one enable, one write enable and no write mask) instead of four
256x64. It has eight SRAMs instead of ten, two fewer instances for the chip's
memory test and repair, as the SoC's memory list asks. The requirements' four
256x64 capture SRAMs stand for the two grades and the compact derivative, and
only this derivative departs from them. Ports, pins, outline, period, modes,
constraints and testbench are the 1.1 GHz grade's, and in functional use
every port and register behaves as in that grade in every cycle. The scan
chains hold 64 fewer flip-flops, so in shift a chain's length differs, as it
does between any two layouts. Only the capture unit and its RAM
wrapper differ, selected by the parameter ``CAPTURE_WORD`` of ``quarto_ace``
(64 or 128 bits a capture RAM word), which the configuration sets as it sets
``LANES``. The make variable ``CONFIG=ram128`` sets it to 128 for synthesis and
equivalence, and the Verilog macro ``QUARTO_ACE_CAPTURE_WORD``, which gives the
parameter its default, does so for the simulations and for sign-off's view of
the RTL. At 64 the capture unit elaborates to the logic of release 1.4, so the
netlists of the other three configurations do not change.

Capture words at 128 bits
-------------------------

Pair n is stored in capture RAM n div 512 at word (n mod 512) div 2, in bits
[63:0] when n is even and in bits [127:64] when n is odd. Each half holds the
pair as a 64-bit capture word does (section Capture words). RAM 0 holds pairs
0 to 511 and RAM 1 pairs 512 to 1,023.

Held pair
---------

A word is written whole, so an even pair waits for its odd partner. The pair
counting, the request, the drops, the restarts and ``capture_done`` are those
of the grade; only the write differs.

- An accepted pair with an even number n is loaded into the hold register (64
  flip-flops) and is not written. Its clock gate opens in the cycle of such a
  store and in scan shift. Unlike the unit gates it takes no reset, so a core
  reset does not load it.
- An accepted pair with an odd number n + 1 is written, with the held pair in
  bits [63:0], as word (n mod 512) div 2 of RAM n div 512, at the end of the
  cycle in which it is stored. That is the cycle in which the grade writes pair
  n + 1, and pair n is stored in the RAM one or more cycles later than in the
  grade.
- The pair count changes only by a store (to the stored number plus 1), by a
  capture start or by a core reset (both to 0), and a pair is stored as number
  0 or as the count. A pair is therefore stored with an odd number 2k + 1 only
  when the last store before it, in the same capture, was pair 2k, and the
  hold register holds that pair. The hold register needs no valid bit and no
  reset.
- Pair 1,023 is odd, so no pair is held when ``capture_done`` rises.

Where a held pair goes:

.. table:: The held pair at the end of a capture

   ===================  ========================================================
   event                held pair
   ===================  ========================================================
   capture abort        Never written. The capture buffer is freed and is not
                        replayed, as in the grade, so no read sees the word it
                        would have completed. It stays in the hold register
                        until the next even pair replaces it.
   job disable          The disable reaches the capture as an abort in cycle
                        c + 1 (interface specification, section Enables and
                        job stages), so as for an abort.
   core reset           Never written. The count returns to 0, the hold
                        register keeps its value (it has no reset), and the
                        first pair of the next capture, pair 0, replaces it.
   restart              A matching ``cap_first`` is stored as pair 0, which is
                        even and replaces the held pair at once. In the grade
                        the old pair would have been written and then
                        overwritten by the new burst's pair of the same number
                        before the buffer could be replayed, so the words that
                        a replay reads are the same.
   capture start        The count returns to 0. A held pair is possible only
                        in a capture that was aborted or reset, and the new
                        capture's pair 0 replaces it.
   ===================  ========================================================

None of these is seen at a port or in a register. After each of them the next
core cycle serves register accesses as in the grade, since the capture unit
drives no register other than through the counts and the status bits, which
do not depend on the word layout.

Replay read at 128 bits
-----------------------

In both organizations the capture unit registers the basis generator's replay
request, so a request for pair n in cycle t issues the RAM read (section
Memories) in cycle t + 1. At 128 bits it enables RAM n div 512 in cycle t + 1
with word (n mod 512) div 2, and the half n mod 2 goes with it. The address,
half and RAM select registers load only on a replay request. The wrapper registers the addressed half (64 flip-flops a RAM)
at the end of cycle t + 2, and the capture unit selects the RAM by the bit n
div 512 registered in cycle t. The pair is on ``replay_pair`` from cycle
t + 3, as in the grade, so the basis generator sees every pair in the same
cycle. Each pair is read on its own, 1,024 reads a replay as in the grade, so
a RAM's clock has an edge only in the cycles of a word write or a pair read.

Scan and test mode
------------------

As in the grade, ``test_mode`` holds every capture RAM enable low inside the
wrapper, so scan shift neither writes nor reads a RAM, and the RAM clock
gates pass no edge in test mode. The hold register and the wrappers' output
registers are scan flip-flops like every other, and their clock gates pass
the shift clock with ``scan_en``. After shift the hold register holds scan
data. The stored words are kept through shift. Scan leaves every register of
the block in an arbitrary state, the pair count and the request included, so
in both organizations a core reset must precede functional use after scan
(interface specification, section Ports). After that reset the next even pair
replaces the scanned hold register before any word write.

Memory derivative floorplan
---------------------------

The derivative keeps the 1.1 GHz grade's outline, pins, bank row, term-bus
band, grid and reserved tracks. The floorplan script finds the capture RAMs by
their master and builds the capture stack from their count: two columns of
two 256x64 RAMs in the grades, or two columns of one 256x128 RAM here. The
figures below are the plan, made before the first placement from the routed
layout of the 1.1 GHz grade in run 30 and from the derivative's floorplan.

.. table:: Capture stack, 1.1 GHz grade and memory derivative

   ===========================  =========================  =========================
   item                         1.1 GHz grade              memory derivative
   ===========================  =========================  =========================
   RAMs a column                two 256x64, 42.0 um tall,  one 256x128, 84.0 um tall
                                4.032 um apart
   west column                  x = 0, MY, pins east       x = 0, MY, pins east
   east column                  x = 36.936 um, R0, pins    x = 36.936 um, R0, pins
                                west                       west
   capture channel              20.216 um                  20.216 um
   stack, y                     19.44 to 107.472 um        21.6 to 105.6 um
   signal pins facing the       4 x 139 = 556              2 x 267 = 534
   channel
   capture keep-out, y          17.44 to 109.472 um        17.44 to 109.472 um
   row area of the block        16,822.1 um2               16,822.1 um2
   ===========================  =========================  =========================

The stack is centred vertically on whole steps of 2.16 um, which hold whole
rows and whole M4 tracks, so the macro pins stay on the track grid. The column
positions, and so the channel, are those of the grade. Both edges of each
column clear the M9 straps there, and a narrower channel that clears them
would be under 14 um and get no rows. The single 84 um macro closes the
rowless 4.032 um gap between the two levels of a column, and the stack is
4.032 um shorter. The strips above and below it (2.16 and 1.872 um with the
halo) would hold 160.0 um2 of rows, whose rails and one M8 strap would reach
the west edge and add 31 supply pin shapes to the abstract (run 36). The
derivative must take the grade's place with the grade's pins, so the capture
RAMs' keep-out spans the grade's stack: the rows in the strips are cut, the
halo grows to 4.16 um below and 3.872 um above the stack, and the grid takes
that keep-out for the capture RAMs. The rows, rails and straps outside the
stack are then those of the grade.

A 256x128 RAM has 267 signal pins on its 84 um edge at a 0.288 um pitch, the
pitch of the 256x64 RAM's pins, so the pin density along the channel is that
of the grade. The two columns are mirrored, so pin k of the west RAM faces pin
k of the east RAM at the same height. A write data or address bit, which goes
to both RAMs, then crosses the channel straight on M4. In the grade the 64
write data bits and the 8 address bits also ran between the two levels of a
column, about 46 um each.

.. table:: Capture channel, routing supply against the routed demand of run 30

   =====  ==========  ==============  ============  ===========
   layer  direction   supply (um)     run 30 (um)   share
   =====  ==========  ==============  ============  ===========
   M2     horizontal  46,137          4,302         9%
   M3     vertical    49,406          12,285        25%
   M4     horizontal  37,076          7,461         20%
   M5     vertical    37,077          12,949        35%
   M6     horizontal  27,802          2,690         10%
   all                197,498         39,686        20%
   =====  ==========  ==============  ============  ===========

The supply is the track length of each layer inside the channel (20.216 x
88.032 um, the height of the grade's stack), and the demand is the length of
the routed signal and clock wires of run 30 inside it. The derivative's stack
is 84 um tall, which gives 188,420 um of supply (M5 35,364 um). Its channel
loses the vertical runs between levels and gains three kinds of net: each
wrapper's half select joins ``rd_out[k]`` and ``rd_out[k+64]``, 18.432 um
apart on the pin edge (at least 2,359 um over both RAMs), the write data come
from two registers (the pair port register and the hold register), and the
64 hold register inputs. With all of the new wire put on M5, and 64 more feed
nets over the whole 84 um, M5 would reach 58% of its supply, so the channel is
not expected to bind. Global routing decides it before detailed routing.

Memory derivative grid and clock tree
-------------------------------------

The grid is the grade's, with the straps, rails and pins of the grade. Only
the macro grid of the capture RAMs differs: it takes their stretched keep-out,
so the core straps stop at the grade's stack height, and it joins the RAMs'
M4 supply pins up to M9 as in the grade. The tree is built by the grade's
stage. Each of the two capture RAM clock gates (``ICGx5``) stands beside its
pin in the capture channel and is fed from the ungated tree, as in the grade,
so the derivative has 14 SRAM clock pins, two capture RAM clocks and the two
clocks of each bank. The hold register's gate and the two wrappers' output
gates are unit gates on the register tree.

Power and drop estimate
-----------------------

The power figure is sign-off's: the workload's power of every cell and macro
from its Liberty view, with each SRAM's 4 mW added on top. The 87 mW limit of
the derivative is counted the same way (the 1.1 GHz grade's 91.7 mW less 8 mW),
so the two capture RAMs take 8 mW instead of 16. The capture RAMs' Liberty views of both sizes give the same
energy a clock edge and the same leakage (128.9 uW) a macro, so the Liberty
part of the capture RAMs falls with the macro count and with the 512 word
writes of a capture in place of 1,024 pair writes. The wrappers' output
registers shrink from 256 to 128 flip-flops and the hold register adds 64, 64
fewer in all. All of them are clocked only in the cycles of a read or an even
store, 2.4% and 1.2% of the cycles of a set on the workload.

.. table:: Power by part, run 30 and the derivative's estimate (mW)

   ==============================  ========  ==========
   part                            run 30    estimate
   ==============================  ========  ==========
   SRAMs at 4 mW                   40.00     32.00
   lane banks (Liberty)            30.88     30.88
   flip-flops                      8.69      8.69
   other cells                     7.76      7.76
   clock buffers                   3.37      3.37
   capture RAMs (Liberty)          0.65      0.40
   clock gates                     0.34      0.34
   total                           91.68     83.43
   ==============================  ========  ==========

The limit is 87 mW. In run 30 the worst drop points of both rails lie at the
supply pins of lane banks 1 and 0 (VDD 2.06%, VSS 2.50%), 28 to 52 um east of
the capture stack, and the grid is unchanged. The current drawn by the capture
stack falls by half, and that of every other part is unchanged, so the
estimate is at most the grade's drop on both rails: VDD 2.06% and VSS 2.50%
against the limit of 3%. The drop near the capture stack falls.

Budgets
=======

.. table:: Budgets

   ==============================  ==============================================================
   item                            figure
   ==============================  ==============================================================
   core period                     909 ps, less 27.3 ps setup uncertainty, or 800 ps, less
                                   24.0 ps, and a 5% derate on each path
   west edge ports                 320 ps outside the block each way, which leaves about 560 ps
                                   (450 ps at 800 ps) inside for a registered port
   ``coef_ready``                  410 ps outside, which leaves about 470 ps (365 ps at
                                   800 ps) from the pin to the registers of the coefficient port
   other east edge ports           410 ps outside
   register port                   2.0 ns outside each way, in a 5 ns period
   scan and test ports             30% of the period each way
   crossings                       every ``set_max_delay`` at most one core period, 0.909 ns
                                   or 0.800 ns
   clock paths                     at most 85 ps of transition at every pin of the trees
   expected worst paths            crossbar cycles 2 and 3 across the bank row, the lane
                                   multipliers behind the operand registers, the order-7 term
                                   product, the FMA's partial products and add, and the bank
                                   and capture RAM reads (218 ps clock to output, 240 ps
                                   derated, estimates)
   SLVT                            at most 32% of cells, spent first on the FMA and the RAM
                                   read paths
   static IR drop                  3% of the supply on each rail, from the M9 pins at TT, with
                                   each SRAM counted at 4 mW
   cells                           about 53,000 placed, planned; at six lanes 42,865
                                   synthesized and 48,179 after detailed placement (run 5);
                                   synthesized logic cells up to 1.5 x 70,700 allowed by
                                   the limits
   set interval                    1,024 x ceil(230/LANES) + 9,000 cycles at most, 48,936
                                   at six lanes
   ==============================  ==============================================================

Every port but ``coef_ready`` is registered at the edge, and port budgets count
from the mean clock arrival at the port registers. ``coef_ready`` is the
exception because a registered ready makes the port repeat or lose
coefficients. It drives only the registers of the coefficient port, which
stand beside the east pins, so its paths are short and fit the 365 ps of the
1.25 GHz grade. Up to release 1.2 it also reached the sequencer's state and,
through the abandon logic, the ABANDONED flip-flops across the block.

The SRAMs have only a typical model, so every timing figure through them is
an estimate. The static drop counts each SRAM at a fixed 4 mW instead of its
model's power, and is an estimate as well.

Throughput
----------

With both job types alternating, the block must deliver one coefficient set
per accumulation time plus 9,000 cycles. Accumulation costs S = ceil(230/LANES)
cycles per sample, so the target interval between sets is
1,024 x ceil(230/LANES) + 9,000 cycles.

.. table:: Set interval target

   =====  ==  ============  ===============
   LANES  S   accumulation  target interval
   =====  ==  ============  ===============
   4      58  59,392        68,392
   5      46  47,104        56,104
   6      39  39,936        48,936
   =====  ==  ============  ===============

The capture of the next job can start only when replay has requested the last
pair of the current one, so captures and accumulations follow each other while
the solve of the previous job overlaps both. The testbench's sustained workload
run measures the longest interval between the last coefficients of any two
successive sets, together with LANES read from the CAPABILITY
register. At six lanes it measured 42,731 cycles (commit de5281c), 6,205
under the target. The interval is made of:

* the capture, about 2,290 cycles (1,024 pairs with the front end at
  491.52 Msps), less the 82 cycles by which it overlaps the end of the
  previous sweep,
* the sweep, 39,960 cycles,
* about 560 cycles of bubbles for the solver's bank accesses that fall during
  the sweep, and the hand-over between the capture, the lanes and the solver.

At five lanes the same run measured 49,901 cycles against 56,104 (run record
"Lane count").

The sign-off goal on the interval subtracts the accumulation time from the
measured interval and holds the rest to 9,000 cycles. Because its formulas
have no ceiling function, the goal writes S as the quadratic through the
three points of the table above, 2.5 x LANES^2 - 34.5 x LANES + 156, which is
exact for four to six lanes.


Verification
============

The self-checking top-level testbench drives the block at its ports only. Its
jobs come from vector files that the vector generator writes with the
reference model. A file holds the setup (load and scale), the 1,024 capture
pairs and the expected outcome, so every coefficient, error column and
saturation flag is compared bit for bit. Each run of the bench is one plusarg
entry of the design description. The numeric run holds solver rounding cases
that random captures never meet.

A job is uncontended when, between its 1,024th pair on the capture bus and its
first ``coef_valid``, it meets no sweep, solve or set output of another job and
no register read of a stored coefficient window. An uncontended job takes
exactly the number of core cycles in the table below over that span, whatever
its data. The single and numeric runs check the figure to the cycle.

.. table:: Uncontended job latency

   =====  ==============================
   LANES  1,024th pair to ``coef_valid``
   =====  ==============================
   4      71,296 cycles
   5      58,849 cycles
   6      51,661 cycles
   =====  ==============================

The held pair of the memory derivative is tested by a bench of its own beside
the sign-off bench (``tb/capture_cases_tb.sv``, ``make capture-cases``). It
builds the block at both capture words side by side, drives both with the same
capture bursts and register accesses, and compares every port and register of
the two in every cycle. It also keeps its own account of the capture bus from
the pins alone, by the rules of the interface specification (section Capture
bus), and holds the pair count to it in every cycle, and DROPPED and RESTARTS
after every strike and job.

Four runs strike each case of the table "The held pair at the end of a
capture" with 1, 3, 511, 513 and 1,023 pairs stored, and read a register in
the first cycle that the register port allows after the strike. Four more runs
strike in mid-burst. There the front end answers each request in its first
cycle and sends six pairs in every eight cycles, so that a strike can act in
each cycle position of a capture word with a pair on the bus in that cycle and
the next. The positions are the store of an even pair, the store of an odd
pair (the cycle of its word write), the cycle after the word write, and a
cycle in which a pair is held and nothing is stored. The position is read from
the pins and must agree with what the 128-bit copy does in that cycle, and
every position must be struck.

.. list-table:: Mid-burst runs of the capture-path bench
   :header-rows: 1
   :widths: 16 28 28 28

   * - run
     - strike
     - next request
     - outcome checked
   * - abort_word
     - the capturing type's enable cleared and the other type's set in one
       write
     - the other type's burst in the first cycle of its ``cap_req``, and a
       register read in the first cycle after ``reg_ack`` falls
     - ``cap_req`` is 0 from cycle c + 2 before ``reg_ack`` rises, the pair
       of cycle c is stored, and later pairs are dropped and counted
   * - disable_word
     - both enables cleared
     - a read of STATUS in the first cycle after ``reg_ack`` falls, then the
       next type enabled
     - as for the abort, with STATUS 0
   * - reset_word
     - core reset at its minimum length
     - a write first sampled at register edge 2 after the rise, and eight
       pairs from the first core cycle after it
     - ``cap_req`` and ``coef_valid`` are 0 until an enable, the write ends
       with an error and no effect or is served, and the next request carries
       1
   * - reg_reset_word
     - register reset at its minimum length during the complete capture, with
       a read acknowledged and its request held in half of the trials
     - a read raised at once after the rise, or the held request
     - the port's outputs are 0 during the reset, the read is served one or
       two edges late, and the core and the capture are not affected

Every run ends with a complete capture and a job whose coefficients must be
bit-exact against a vector. Ten bad inputs must fail the bench. Four are for
the held pair: the halves of a word swapped, the hold register loaded on odd
pairs, the last word not written, and the hold register loaded by the parity
of the count. Six are for the mid-burst runs, and each must give its own
failure message: the pair of an abort's cycle dropped, ``cap_req`` kept up by
an abort that meets a store, ``cap_req`` kept through a core reset, the core
reset taken also from ``reg_rst_n``, ``reg_ack`` kept through a register reset,
and a third synchronizer stage, with which the aimed core resets miss two
positions.

The lockstep of the memory derivative against release 1.4 also runs the abort
and disable cases of this bench, with each capture organization in lockstep
with the reference, because no run of the sign-off bench meets a held pair at
an abort or a disable. It counts the aborts, disables, restarts, capture starts
and core resets that meet a held pair, and fails when the count of aborts,
disables or core resets is zero.

The stages run of the sign-off bench (``+test=stages``) drives the capture bus
and the register pins itself, one core cycle at a time, and reaches the limits
and stage ends that the other runs leave out. It checks, cycle-exact where the
interface specification gives the cycle:

* a disable in each cycle from the one before the 1,024th pair to six after
  it, with pairs on the bus after the 1,024th, the fall of ``cap_req`` and the
  DROPPED count,
* a disable in accumulation, in the wait for the solver, in the cycle of the
  first store write and in the cycle before it,
* a disable in the cycle after a capture of the same type is decided,
* the request number's wrap from 15 to 0, with a late burst of request 15,
* a pair in the first cycle of ``cap_req`` and ``cap_first`` without
  ``cap_valid``,
* STATUS.capture stalled after a larger STALL_LIMIT,
* a register request raised in a register reset or held across one,
* core resets during a solve and between its store writes,
* error responses and the reserved word while a set is held and a sweep runs,
* the abandon of coefficient 0.

Every write of every run must return ``reg_rdata`` 0. Thirteen bad inputs of
the RTL (``make bench-cases``, in ``make check-cases``) must each fail a run of
the bench with their own message. The twelve runs take about 22 s together.

The figures were measured in the testbench on commit a0c59dc, at four and five
lanes in a build with the parameter changed. They include the sweep of
1,024 S + 24 cycles.

Release 1.1 adds the abandon of a stalled set. Its testbench must check at
the ports and registers the abandon rule and every row of the table Abandon
cases in the interface specification (section Stalls, aborts and errors):

* a coefficient other than the last, taken in the cycle of the abandon,
* the last coefficient taken in that cycle,
* the type enabled again before STATUS.output stalled is set,
* the type enabled again after STATUS.output stalled is set,
* STALL_LIMIT = 0, with the abandon in the third cycle of the offer, and
  larger values,
* a core reset while a set waits and in the cycle of an abandon,
* a write to CONTROL close to the cycle of the abandon,
* a write to ABANDONED close to the cycle of the abandon,
* a write to STALL_LIMIT while a coefficient waits,
* a job of the other type behind the stalled set, also with jobs waiting in
  both halves,
* a set of the other type on the bus.

It must also check the store, SET_SEQ(J), SEQUENCE and the set stored bits
after an abandon. A register write cannot be aimed at one core cycle from the
ports, so for the register writes the testbench checks the outcomes of a write
acknowledged before the cycle of the abandon and of a write requested after
it, and accepts either outcome for a write whose acting edge falls within its
latency window.

Release 1.2 must keep the function of release 1.1 at every port and
register, so every run of the 1.1 testbench must pass unchanged on the RTL
and on the final netlist, the job latency included. Nothing at the ports
shows a macro clock that runs in a cycle without an access, so an own check
counts, over the workload run, the rising edges at each of the 16 SRAM clock
pins (14 in the memory derivative, found by their masters) and the core
cycles in which that pin's enable is 1, and requires the two to be equal. It runs on the RTL in CI, on the final netlist in
``make signoff``, and must refuse an RTL with one gate held open. The
equivalence check compares the final netlist with the 1.2 RTL, macros at
their pins.

Surviving mutants
-----------------

Sign-off draws 30 mutants over all modules and 20 more in control logic. A
mutant that no run catches, and that the sign-off proof does not show
equivalent within its limit of about a minute, is a survivor. Each survivor is
answered by a test that catches it, by a proof that no input at the ports
shows it, or by a reason. A reason that rests on an argument alone is marked
"argued". The default draw is the one that sign-off and CI run. Seeds 2 to 6
are probes, run outside CI for both capture words by ``make mutant-draws``,
which gives each draw its own output folder and writes the table of draws with
``scripts/draw_table.py``.

A proof is run by ``make proofs`` (in ``make signoff``). For each
``proofs/NAME.sby`` the edit ``tests/cases/mutant_NAME.sed`` makes the
survivor in a copy of the RTL, and SBY with abc pdr proves the mutated module,
or the smallest cone that holds the change, equal to the original at every
output in every cycle, or where the cone ends at a register that its reader
samples only on a strobe, at that register in the cycles of the strobe. Inputs
of the cone are free, which makes a proof stronger, and each proof states its
start state. The proofs ``caught_control_reset_stage`` and
``caught_solver_sequencer_start_part`` take mutants that the bench catches and
must end with a counterexample, which ``make check-cases`` requires. A proof
explains a survivor and does not change the count of the sign-off check.

.. list-table:: Mutant draws
   :header-rows: 1
   :widths: 10 22 38 15 15

   * - draw
     - configuration
     - bench
     - all modules
     - control logic
   * - default
     - quarto_ace
     - commit 572c2dc
     - 26 of 30
     - 18 of 20
   * - default
     - quarto_ace
     - commit a0c59dc
     - 27 of 30
     - 18 of 20
   * - seed 2
     - quarto_ace
     - commit f270b22
     - 24 of 30
     - 20 of 20
   * - seed 2
     - quarto_ace
     - commit a0c59dc
     - 25 of 30
     - 20 of 20
   * - default
     - quarto_ace
     - commit d0453fe (release 1.2)
     - 27 of 30
     - 18 of 20
   * - seed 2
     - quarto_ace
     - commit d0453fe (release 1.2)
     - 25 of 30
     - 20 of 20
   * - default
     - quarto_ace
     - commit e581bd8 (release 1.3)
     - 27 of 30
     - 18 of 20
   * - seed 2
     - quarto_ace
     - commit e581bd8 (release 1.3)
     - 25 of 30
     - 20 of 20
   * - default
     - quarto_ace
     - commit 42a5128 (release 1.5)
     - 27 of 30
     - 18 of 20
   * - seed 2
     - quarto_ace
     - commit 42a5128 (release 1.5)
     - 25 of 30
     - 20 of 20
   * - seed 3
     - quarto_ace
     - commit 2f82f55 (the 1.5 bench)
     - 25 of 30
     - 17 of 20
   * - seed 4
     - quarto_ace
     - commit 2f82f55 (the 1.5 bench)
     - 23 of 30
     - 16 of 20
   * - seed 5
     - quarto_ace
     - commit 2f82f55 (the 1.5 bench)
     - 27 of 30
     - 16 of 20
   * - seed 6
     - quarto_ace
     - commit 2f82f55 (the 1.5 bench)
     - 24 of 30
     - 15 of 20
   * - default
     - quarto_ace_ram128
     - commit 42a5128 (release 1.5)
     - 28 of 30
     - 17 of 20
   * - seed 2
     - quarto_ace_ram128
     - commit 42a5128 (release 1.5)
     - 26 of 30
     - 20 of 20
   * - seed 3
     - quarto_ace_ram128
     - commit 42a5128 (release 1.5)
     - 26 of 30
     - 17 of 20
   * - seed 4
     - quarto_ace_ram128
     - commit 42a5128 (release 1.5)
     - 23 of 30
     - 16 of 20
   * - seed 5
     - quarto_ace_ram128
     - commit 42a5128 (release 1.5)
     - 28 of 30
     - 16 of 20
   * - seed 6
     - quarto_ace_ram128
     - commit 2f82f55 (the 1.5 bench)
     - 25 of 30
     - 14 of 20
   * - default
     - quarto_ace
     - commit 87e0071 (the 1.6 bench)
     - 27 of 30
     - 18 of 20
   * - seed 2
     - quarto_ace
     - commit 87e0071 (the 1.6 bench)
     - 25 of 30
     - 20 of 20
   * - seed 3
     - quarto_ace
     - commit 87e0071 (the 1.6 bench)
     - 26 of 30
     - 17 of 20
   * - seed 4
     - quarto_ace
     - commit 87e0071 (the 1.6 bench)
     - 26 of 30
     - 16 of 20
   * - seed 5
     - quarto_ace
     - commit 87e0071 (the 1.6 bench)
     - 27 of 30
     - 16 of 20
   * - seed 6
     - quarto_ace
     - commit 87e0071 (the 1.6 bench)
     - 25 of 30
     - 16 of 20
   * - default
     - quarto_ace_ram128
     - commit 87e0071 (the 1.6 bench)
     - 28 of 30
     - 17 of 20
   * - seed 2
     - quarto_ace_ram128
     - commit 87e0071 (the 1.6 bench)
     - 26 of 30
     - 20 of 20
   * - seed 3
     - quarto_ace_ram128
     - commit 87e0071 (the 1.6 bench)
     - 27 of 30
     - 17 of 20
   * - seed 4
     - quarto_ace_ram128
     - commit 87e0071 (the 1.6 bench)
     - 26 of 30
     - 16 of 20
   * - seed 5
     - quarto_ace_ram128
     - commit 87e0071 (the 1.6 bench)
     - 28 of 30
     - 16 of 20
   * - seed 6
     - quarto_ace_ram128
     - commit 87e0071 (the 1.6 bench)
     - 26 of 30
     - 15 of 20

Every draw of ``quarto_ace_ram128`` draws two to five mutants into the capture
unit. The 1.6 bench has the same RTL as release 1.5, so the draws at commit
87e0071 are those of the release. Its new cases catch six survivors of the
1.5 bench, in both configurations: the stages run catches the sweep abort that is never raised
(``job_arbiter.v:255``, seed 4) and the bit 27 of the capture stall count
(``job_arbiter.v:435``, seed 4), the quadrature vector the clip of lane 2
(``mac_lane.v:124``, seed 4), the held register request the early fall of
``reg_ack`` (``reg_port.v:73``, seed 3), and the abort run's new checks the
RESTARTS clear by another register (``reg_file.v:235``, seed 6) and the solve
abort raised only in reset (``job_arbiter.v:255``, seed 6).

The bars are 26 of 30 and 14 of 20. Every draw meets the second. Two draws of
``quarto_ace`` catch 25 of 30, one under the first bar: seed 2, whose five
survivors are two proved and three argued, and seed 6, whose nine survivors
are six proved and three argued. The table below gives each
survivor of the 1.6 draws, and the draws in which it survives (Q for
``quarto_ace``, R for ``quarto_ace_ram128``, with the mutant's number). The
line numbers are those of release 1.5, which are those of 1.6.

.. list-table:: Survivors of the 1.6 draws
   :header-rows: 1
   :widths: 52 24 24

   * - mutant
     - draws
     - disposition
   * - ``capture_ram.v:42``, RAM 2 wrapper loads after an idle cycle instead
       of after a read
     - Q default 13
     - argued (Capture RAM read register)
   * - ``capture_ram.v:42``, read register of RAM 2 or RAM 0 also loaded
       after a write
     - Q2 6, Q5 15
     - proof ``capture_read_after_write``
   * - ``capture_ram.v:41``, read register of RAM 3 loaded in every cycle
     - Q6 17
     - proof ``capture_read_every_cycle``
   * - ``capture_ram.v:19``, RAM 2 enabled in test mode
     - Q3 12
     - proof ``capture_test_mode`` (functional mode)
   * - ``capture_ram_wide.v:23``, wide RAM 0 enabled in every functional
       cycle
     - R default 106
     - caught by the SRAM clock edge check (``make macro-clock``), argued at
       the ports
   * - ``capture_ram_wide.v:44``, wide RAM 0 read register also loaded after
       a write
     - R6 94
     - argued (Wide capture RAM read register)
   * - ``bank_ram.v:21``, bank read enable of lane 3 kept in test mode
     - Q3 14, R3 13
     - proof ``control_bank_test_mode`` (functional mode)
   * - ``bank_ram.v:55``, bank read register of lane 2 loaded in every cycle
     - Q6 15, R6 15
     - proof ``control_bank_read_every_cycle``
   * - ``reset_sync.v:21``, core reset select ignores ``core_rst_n`` in test
       mode
     - Q5 16, R5 16
     - proof ``control_reset_select`` (functional mode)
   * - ``reset_sync.v:19``, core reset select always takes the synchronizer
     - Q6 94, R6 93
     - proof ``control_reset_functional``
   * - ``reset_sync.v:29``, register reset lost at the bridge's core-side
       synchronizer
     - Q3 13, R3 12
     - argued (Register reset at the bridge)
   * - ``reg_bridge.v:124``, reply registers loaded in every cycle but the
       done cycle
     - Q2 10, R2 10, Q5 108, R5 109, Q6 7, R6 7
     - proof ``control_bridge_reply``
   * - ``reg_bridge.v:84``, bridge idle instead of waiting for the request to
       fall after a core reset
     - Q3 104, R3 104
     - argued (Bridge state after a core reset)
   * - ``reg_file.v:273``, register-port bank request without its core reset
     - Q default 98, R default 98
     - argued (Register-port bank request)
   * - ``job_arbiter.v:308``, error job and column loaded in every cycle but
       the error cycle
     - Q3 95, R3 95
     - argued (Error column of the arbiter)
   * - ``job_arbiter.v:330``, register bank read left out of the write hazard
       check
     - Q3 100, Q5 95, R3 100, R5 95
     - not reached, open (Register read hazard)
   * - ``job_arbiter.v:347``, bank operation pending without its core reset
     - Q4 113, Q6 95, R4 112, R6 95
     - argued (Pending bank operation)
   * - ``job_arbiter.v:185``, half 1 taken as solving in SOLVE_WAIT
     - Q5 29, R5 29
     - not reachable, argued (Half 1 in the wait for the solver)
   * - ``job_arbiter.v:355``, sweep hold raised at every commit, also outside
       a sweep
     - Q6 107, R6 107
     - argued (Sweep hold outside a sweep)
   * - ``solver_words.v:28``, write enable of word 30 (default) or 37 (seed
       2) stuck at 1
     - Q default 16, R default 16, Q2 14, R2 14
     - argued (Operand file write enable)
   * - ``solver_words.v:28``, words 44 and 45 loaded by every valid FMA write
     - Q4 14 and 106, R4 13 and 105
     - argued (Newton words)
   * - ``solver_fma.v:91``, Inf - Inf taken as an infinity and Inf + Inf as
       NaN
     - Q default 27, R default 27
     - needs an overflow in a passing solve, argued (Inf - Inf in the FMA)
   * - ``solver_fma.v:75``, A operand with exponent 254 read as special and
       255 as finite
     - Q2 9, R2 9
     - not reachable, argued (A operand exponent)
   * - ``solver_fma.v:81``, infinite A operand read as finite
     - Q4 3, R4 3
     - not reachable, argued (Infinite and tiny operands)
   * - ``solver_fma.v:73``, B operand with exponent 4 read as zero
     - Q6 0, R6 0
     - no input found, argued (Infinite and tiny operands)
   * - ``solver_round.v:11``, NaN coefficient word read as a number
       (``round_c``, ``round_b``)
     - Q3 20, R3 20, Q4 13, R4 12
     - needs an overflow, argued (Infinite and tiny operands)
   * - ``solver.v:603``, error column loaded in every cycle
     - Q default 95, R default 95
     - argued (Error column)
   * - ``solver_fetch.v:57``, segment-first flag stuck at 1
     - Q4 8, R4 8
     - argued (Segment-first flag)
   * - ``solver_sequencer.v:411``, ``part`` cleared in the states that hold
       it
     - Q4 91, R4 91
     - proof ``solver_sequencer_part_hold``
   * - ``solver_sequencer.v:235``, offset bit 1 flipped in the forward
       substitution
     - Q4 95, R4 94
     - proof ``solver_sequencer_forward_offset``
   * - ``solver_sequencer.v:135``, ``op_part`` not held in reset
     - Q5 100, R5 100
     - proof ``solver_sequencer_reset_part``
   * - ``solver_sequencer.v:135``, ``op_b_select`` not held in reset
     - Q6 108, R6 108
     - proof ``solver_sequencer_reset_b_select``
   * - ``mac_lane.v:129``, saturation flag of lane 1 stuck at 0
     - Q2 8, R2 8
     - not reachable, argued (Saturation flag of lane 1)
   * - ``crossbar.v:61``, abort flag of the sweep cleared outside reset
     - Q5 106, R5 106
     - argued (Abort flag of the crossbar)
   * - ``basis_gen.v:215``, bit 3 of the low part of \|x\|^6 lost
     - Q6 10, R6 10
     - proof ``basis_power6_bit3``

Two survivors of releases 1.1 to 1.3 are caught: the FMA's trailing-one index
(``solver_fma.v:127``) by the vector ``dpd_sticky_tie`` in the numeric run,
and the C-word wait of write operations (``solver.v:330``) by the job latency
check.

Sticky tie in the FMA
   The mutant drops the sticky bit of an addend whose last set bit is bit 8
   of its significand, when the FMA's sum grid of ulp(A) ulp(B) cuts off one
   to four of its bits. A result changes only in a subtraction where the
   product less the addend cut to the grid lands exactly on a rounding tie
   with an odd lower neighbour. The diagonal load (a product by one), the
   conversions and the coefficient rounding cannot give that pattern, so the
   vector ``dpd_sticky_tie`` builds it in the forward substitution of term 4.
   Its load brings the first pivot to exactly 2^24, so that R(0,4) =
   G(0,4) 2^-12 and y(0) = C0 2^-12 are exact, and C0 and C4 are chosen so
   that the second update of t(4) meets the tie. At scale 21 coefficient 0
   reads I = -22216, and -22215 with the mutant.

Inf - Inf in the FMA
   The mutant exchanges NaN and infinity in a result whose product and addend
   are both infinite, and changes nothing else. Every value is therefore
   finite in both designs or in neither, every pivot check has the same
   outcome, and a failed solve reports the same column. In a solve that
   passes all 20 checks every element of R and every D(k) is at most about
   2^50 in magnitude, because each square subtracted from a pivot must stay
   below the loaded diagonal entry, which is below about 2^100. The product
   is infinite only for an infinite operand, and in such a solve that can
   only be an infinite y or w, which needs an overflow in the forward or
   back substitution. The checks do not bound y
   and w, so this is not excluded, but it needs growth from cross entries
   below 2^31 to 2^128 through small pivots. No vector takes any y or w above
   2^15, and no input that overflows was found. The mutant stays a survivor.

Capture RAM read register
   With the mutant of the default draw the wrapper of capture RAM 2 loads the
   macro's read data in the cycle after the first idle cycle that follows a
   read. (The mutants that also load after a write, or in every cycle, are
   proved.) The macro's read data holds from one read to the next and a write
   leaves it unchanged, so the wrapper never holds a value that the design
   would not hold, and during replay it holds it at most one cycle late. Replay issues one read per sample, and the
   terms of a pair enter the history at least S cycles after its read, of
   which the read, the wrapper register and the basis pipeline need sixteen.
   One more cycle fits at every lane count. Pair 0, whose margin is set by the priming at
   the start of a sweep, is in RAM 0. Capture writes to RAM 2 never fall
   inside the replay of its pairs.

Operand file write enable
   A stuck write enable loads the word whenever the FMA's output tag names
   it, valid or not. The FMA's output registers and its tag change only when
   a valid operation enters the last stage, or during a core reset, so an
   extra load rewrites the value of the last valid write to that word. A
   value loaded after a reset is never read, because every solve writes
   words 30 and 37 (columns 15 and 18 of row 0) in its first conversion
   before any operation reads them.

Error column
   With the mutant the column register follows the word index of the
   operation in issue in every cycle. The job arbiter reads it only in the
   cycle of ``solve_error``. After a pivot error the sequencer stops with the
   index of the failing seed operation in place and keeps it until the solve
   ends, so the arbiter reads the same column.

Register-port bank request
   Without its reset the request survives a core reset, or starts at a
   random value. The arbiter then grants one read two cycles after the reset
   ends. Its data returns while no register access waits for it, so it is
   dropped, and the grant leaves the arbiter's turn at its reset value. The
   first register access after a core reset reaches the core later than
   that, because the register side sees the end of the reset through a
   two-stage synchronizer on the register clock and the bridge then waits for
   a new request.

Saturation flag of lane 1
   A job's saturation flag is the OR of the lanes' flags. At six lanes lane 1
   holds no diagonal Gram entry, and of the cross entries only those of terms
   1, 7, 13 and 19, which are of order 3 or 7. Up to the first clip of a job
   every partial sum is exact. An off-diagonal Gram entry is bounded by the
   larger of its two diagonal entries. For every 12-bit sample x and its term
   u of order 3, 5 or 7, 2048 (\|u.i\| + \|u.q\|) is at most \|x\|^2, with
   equality only at x = (-2048, -2048), as a check of all 2^24 samples shows.
   No target component exceeds 2048 in magnitude, so each component of such
   a cross entry is bounded by the first-order diagonal entry of the same
   delay. A lane-1 entry can therefore clip only in a sample where a diagonal
   entry in another lane also clips, and that lane sets the flag.

A operand exponent
   The mutant reads an A operand with biased exponent 254 as infinity or NaN,
   and one with exponent 255 as a finite number. In a solve that passes all
   its checks every A operand is below 2^51 in magnitude. These are elements
   of R and D, the Newton words of a checked pivot, 2^scale and the constants
   of the conversion and the rounding. In a solve that fails, the first such
   operand is an element R(m,k) of a row whose pivot then fails in both
   designs, because its square enters that pivot, and all earlier checks see
   the same values.

Reply registers of the register bridge
   The proof takes the bridge and the register file of each copy, with every
   core-side input of the register file free. The register clock is tied to
   the core clock, because the bridge passes ``core_ack`` and the core reset
   only through two-stage synchronizers on that clock, and those are equal at
   any clock when their inputs are. The reply is compared from the second
   core cycle after a done cycle until the next access is taken, because the
   register side loads it only after the acknowledge has passed its
   synchronizer and never once a new access has started. Every other output
   of the bridge is compared in every cycle. The start state is all zeros,
   and both resets are free.

C-word wait of write operations
   With the mutant the write of D(k) waits until the imaginary part of y(k)
   is written, which makes a solve 80 cycles longer at six lanes. The job
   latency check catches it.

Quadrature tone
   The vector ``dpd_quadrature`` is a full-scale tone at a quarter of the
   sample rate. Every Gram entry of an odd tap distance is then purely
   imaginary and clips in its imaginary part (entry 86 in lane 2 at six
   lanes). The load of 2^33 keeps every pivot, so the clipped entries reach
   the coefficients.

Sequencer proofs
   The mutated sequencer is proved against the original with the inputs that
   the solver drives left free and ``advance`` held at 1 while no op is
   valid, as the solver drives it. Each copy starts from an arbitrary state
   and is reset once. Op fields count only in the cycles in which the solver
   reads them. The proof of a mutant that loads an op field in reset lets that
   field take any value there, which covers the value that the drawn mutant
   loads.

Newton words
   Words 44 and 45 hold the square and the correction of a Newton step. Each
   is read by the next op of the chain, which issues as soon as the write
   lands. The FMA has a fixed latency and issues in order, so no other result
   is written between, and every later read of these words follows a new
   write.

Infinite and tiny operands
   An infinite A operand, a NaN coefficient word and Inf - Inf all need an
   overflow. In a solve that passes every pivot check no element of R or D
   exceeds about 2^50. In a failing solve the first infinite value lies in
   the row whose pivot fails, and that pivot fails in both designs. A B
   operand below 2^-122 changes a result only where its product is not
   rounded away, which needs a tiny update and a pivot near 2^-100 in the same
   row, and no input that does this was found.

Segment-first flag
   The flag only lets the first buffer of an update segment load R(m,k) while
   the factor register is empty. The register is emptied only at the row's
   load step and at the end of each forward step, and the next buffer is then
   always the first of a segment.

Abort flag of the crossbar
   With the mutant ``sweep_done`` also pulses seven cycles after an aborted
   sweep. The aborted half has been free since the abort, and no sweep starts
   while ``sweep_active`` is 1, so the pulse meets no half in accumulation and
   the arbiter ignores it. A proof of the crossbar with the arbiter did not
   finish within 15 minutes of CPU time.

Low part of \|x\|^6
   The proof gives both copies one free \|x\|^2, held for a whole sample as
   the replay pair holds it, and compares their rounded \|x\|^6 six pipeline
   edges later for every 16-bit value, from any start state, by k-induction
   on z3. The history loads order 7 only after thirteen edges of a held pair,
   so no output can differ.

Test mode
   Three proved mutants change only what a wrapper or the core reset select
   does while ``test_mode`` is 1. Their proofs hold ``test_mode`` at 0, as the
   functional mode requires. In test mode the reset comes from the port and
   the RAMs are not written, and no functional run enters it, so that part of
   these mutants is not checked.

SRAM wrapper proofs
   The proofs of the SRAM wrappers include the project's SRAM models. Both
   copies of a RAM start with the same contents, at zero. The read registers
   start from any state and are compared from the edge at which the first read
   loads them, because until then neither holds a word of the RAM.

Wide capture RAM enable and read register
   With the enable stuck at 1 the wide RAM's clock gate is open in every
   functional cycle, which the SRAM clock edge check refuses (its bad input
   with the capture RAM gates held open is the same change). At the ports the
   RAM reads its address in every cycle without a write, and its read
   register loads in every cycle. Between two replay reads the address and
   the half do not change, and no capture writes while a replay runs, so the
   register reloads the same half of the same word. With the write stuck the
   register also loads after a capture write, with the half from the replay
   address, which changes only at a replay read. The wrapper alone is not
   equivalent for this mutant (with a free half input a proof finds a
   counterexample in 7 steps), so it is argued at the capture unit.

Register reset at the bridge
   The mutant removes the register reset only from the bridge's core-side
   synchronizer, so the bridge can take a request that reaches it in the same
   core cycle as the register reset. The register port is still reset and
   drops the request two register clock edges later, and the bridge then
   drops the reply. The interface specification leaves it free whether a
   write that meets the start of a register reset is done, so no outcome at
   the ports tells the two apart.

Bridge state after a core reset
   With the mutant the bridge leaves a core reset in IDLE instead of REPLY, so
   it would serve a request that is still high when the reset ends. At the
   minimum core reset length this cannot happen. By the core chain of the
   interface specification (Resets, Minimum reset length) the register side
   drops its request 24.55 ns after ``core_rst_n`` falls, the bridge sees the
   fall three core periods later, at 27.3 ns, and it leaves its reset two core
   cycles after the 30 ns minimum ends, at about 31.8 ns.

Pending bank operation
   Without its reset ``op_pending`` survives a core reset. ``op_owner`` and
   ``op_wait`` are still reset, so the arbiter counts ``op_wait`` down from 7
   and then grants an operation with no read and no write, because the solver
   and the register file hold no request after the reset. Commits wait for
   that grant, at most eight cycles, which ends long before the first
   register window read or the first sweep after the reset can ask for the
   bank.

Error column of the arbiter
   With the mutant the arbiter loads the job and column in every cycle except
   the cycle of ``solve_error``, so it holds the values of the cycle before.
   The solver sets its column at the pivot error and raises ``solve_error``
   only at the end of the solve, several cycles later, and keeps both until
   the solve ends. The job of a solve does not change during it, and the
   register file samples the column only at the error event. Proofs of this
   mutant and of the solver's error column, with the pivot check and the FMA
   cut to free inputs, did not finish within 15 minutes of CPU time.

Sweep hold outside a sweep
   With the mutant ``sweep_hold`` also rises at a commit outside a sweep. Its
   only reader is the crossbar, which uses it to hold an emit, and the
   crossbar emits only while it runs a sweep.

Register read hazard
   With the mutant a register window read is not held back by a pending
   solver write of the same word. It shows only when the read is granted
   within three core cycles of that write, which the register port cannot aim
   at, and the interface specification accepts the old or the new word for a
   readback that races a solve. A read that met the write at the bank would
   trip the bank model's same-address assertion. No run reaches it.

Half 1 in the wait for the solver
   With the mutant a job of half 1 that waits for the solver is taken as
   solving, so its disable raises the solve abort. A job waits for the solver
   only while the solver delivers the set of the other half, and an abort
   acts on the solver only before the set's first store write. A solve takes
   far fewer cycles than an accumulation, so the other half's solve has
   always reached its store writes when half 1 finishes its accumulation, and
   the abort meets no solve. The stages run disables a job in this wait and
   sees the other set delivered.
