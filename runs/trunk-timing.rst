==========================
Timing with the M7 trunk
==========================

The SoC routes its sample trunk on every third M7 track across the block. Every other M7
track lies beside one of them, so each M7 wire of the block has a switching neighbour in the
SoC that the block's own extraction never sees. flow/trunk_timing.tcl adds one minimum-width
wire on each of the 988 reserved tracks of a copy of the routed design, extracts with
coupling, and times func mode at SS and FF with each coupling to the trunk doubled on the late
side and removed on the early side. The same script without the wires times the block as
delivered.

First run, on the routed design of run 9 (commit 0a5b597 for the script):

::

   m7 nets: 2330, 117 of them in clock trees
   nets coupled to the trunk: 6554, 6243.9 fF in all, scaled by 2 late and 0 early
   delivered: setup ss 38.5 ps, setup ff 262.7 ps, hold ss 27.4 ps, hold ff 5.6 ps
   trunk: setup ss -70.3 ps, setup ff 254.6 ps, hold ss -1.7 ps, hold ff -8.2 ps
   max ss: -70.3 ps, lanes[3].u_mac_lane.u_bank.read_data[23]$_DFFE_PP_/QN to
     lanes[3].u_mac_lane.bank_write_data[1]$_DFF_P_/D, through five M7 nets of 2 to 13 fF
   FAIL trunk timing

.. table::

   ==============  =========  ==========
   check           delivered  with trunk
   ==============  =========  ==========
   setup SS (ps)   +38.5      -70.3
   setup FF (ps)   +262.7     +254.6
   hold SS (ps)    +27.4      -1.7
   hold FF (ps)    +5.6       -8.2
   ==============  =========  ==========

The block fails with the trunk present. The worst setup path, the lane's read-accumulate-write,
loses on its data wires and on the clock: 117 clock nets run on M7, and the trunk slows one
branch while it speeds the other. The check also fails as it should on a clock cut from 909 to
869 ps and on a missing input. Not checked: shift mode, the trunk's own slew, and glitches on
quiet nets, for which the timer has no noise analysis.

Fix and run 11
==============

The losses come from the M7 wires themselves, on the data paths and in the clock trees, so a
repair that only saw the trunk would buffer around coupling that need not exist. Signals now
route on M2 to M6 and clocks on M4 to M6 (commit 367ba35 and the one before it). The bank row
is then crossed on M5 over the banks and on M3 and M5 in the 6.64 um gaps between them.
Global routing converged with no overflow after three extra passes (hot spot 109% at the pin
edge of bank 3) and detailed routing ended with 0 violations.

.. table::

   ========================================  ============  ============
   figure                                    M2 to M7      M2 to M6
   ========================================  ============  ============
   nets on M7 (clock nets)                   2,330 (117)   0
   coupling to the trunk                     6,243 fF      1,237 fF
   trunk timing, setup SS / hold FF          -70.1 / -7.8  +28.4 / +5.2
   block as delivered, setup SS / hold FF    +38.6 / +6.8  +29.4 / +5.7
   sign-off setup / hold, worst              +37.4 / +9.1  +27.4 / +7.2
   placed cells                              53,249        53,160
   ========================================  ============  ============

Run 11 is the whole sign-off on this layout, recorded in runs/signoff.csv: every check
passed but the locked goal on the set interval, whose formula then used ceil() and could not
be evaluated (the limit has since been corrected, see run 12 in index.rst). The trunk timing is a step of make signoff and passed there:

::

   m7 nets: 0, 0 of them in clock trees
   delivered: setup ss 29.4 ps, setup ff 253.4 ps, hold ss 14.0 ps, hold ff 5.7 ps
   PASS trunk timing

The block costs 10 ps of setup slack by leaving M7, and keeps it with the trunk present. Hold
at FF with the trunk is +5.2 ps, at the low end of what a top level usually takes from a block.
