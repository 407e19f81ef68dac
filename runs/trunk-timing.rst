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
