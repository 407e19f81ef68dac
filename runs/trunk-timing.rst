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

Shift mode and the noise bound
==============================

The trunk timing now covers scan shift as well, with setup at SS and hold at FF from the shift
constraints (100 MHz, 8 ps hold uncertainty). Shift hold paths are short, so they are the ones
that the early side, with the trunk coupling removed, could break. Each mode is timed in an
openroad session of its own, because a second read_sdc adds to the constraints already read
instead of replacing them. Every session extracts the same layout again. make trunk-timing
runs four sessions (func and shift, as delivered and with the trunk) and fails when a slack is
negative, when a session ends without its PASS line, when the mode's constraints are missing
or define no clock, when a corner is missing, or when a check finds no path.

The run was made on the routed design of runs 11 and 12 (the same final DEF, checksum
bceb338d) with commit 9d7ceae and the shift and noise changes on top. It took 14 minutes on
four threads:

::

   func delivered: setup ss 29.4 ps, setup ff 253.4 ps, hold ss 14.0 ps, hold ff 5.7 ps
   shift delivered: setup ss 188.8 ps, hold ff 12.3 ps
   shift delivered max ss: 188.8 ps, core_rst_n to u_solver.fetch.entry[6]$_SDFFE_PP0P_/D, M7 nets none
   nets coupled to the trunk: 6809, 1236.6 fF in all, scaled by 2 late and 0 early
   noise: worst victim net1465, 0.96 fF to the trunk of 4.30 fF, 22.3%
   noise: 6809 victims, 168 over 10%, 4 over 20%
   func trunk: setup ss 28.4 ps, setup ff 245.9 ps, hold ss 11.2 ps, hold ff 5.2 ps
   shift trunk: setup ss 167.1 ps, hold ff 12.2 ps
   shift trunk min ff: 12.2 ps, reg_wdata[19] to u_reg_port.request_write_data[19]$_DFF_P_/D, M7 nets none
   PASS trunk timing, shift trunk

.. table::

   ===================  =========  ==========
   check                delivered  with trunk
   ===================  =========  ==========
   func setup SS (ps)   +29.4      +28.4
   func setup FF (ps)   +253.4     +245.9
   func hold SS (ps)    +14.0      +11.2
   func hold FF (ps)    +5.7       +5.2
   shift setup SS (ps)  +188.8     +167.1
   shift hold FF (ps)   +12.3      +12.2
   ===================  =========  ==========

The func figures are those of run 11. In shift, setup at SS is set by the 909 ps bound on the
reset input, not by a scan path, and it loses 21.7 ps to the trunk. Of that, 11.5 ps is in the
input delay, which follows the mean clock arrival at the registers, and 6.9 ps is on the
core_rst_n port net, whose 1.04 fF to the trunk is doubled. Shift hold at FF is set by the
register port input reg_wdata[19] and, on core_clk, by a scan link between two read registers
of the capture SRAM wrappers (+12.5 ps delivered, +12.3 ps with the trunk). No net on either
path couples to the trunk, so the small losses come from the clock trees.

The shift part fails as it should on a shift constraint file whose core_clk runs at 909 ps,
and on one with a hold uncertainty of 25 ps:

::

   TRUNK_WIRES=1 TRUNK_MODE=shift TRUNK_SDC=tests/cases/trunk_shift_fast_clock.sdc \
       openroad -exit -no_splash -threads 4 flow/trunk_timing.tcl
   shift trunk: setup ss -2638.0 ps, hold ff 12.2 ps
   FAIL trunk timing, shift trunk

   ... TRUNK_SDC=tests/cases/trunk_shift_hold_margin.sdc ...
   shift trunk: setup ss 167.1 ps, hold ff -4.8 ps
   FAIL trunk timing, shift trunk

Both commands take the environment that make trunk-timing sets (BUILD_DIR, PLATFORM_DIR,
TRUNK_DEF, TRUNK_DIR). An empty constraint file, a missing one and an unknown mode each stop
the session with an error and exit 1. A missing corner was not tried.

Coupled noise
-------------

The timer has no noise analysis, so no glitch check is made on the block's nets beside the
trunk. The script reports a bound instead. For each victim, the share is its coupling to all
trunk wires divided by its total wire capacitance (ground plus every coupling), both from the
extraction with the trunk. The worst victim, net1465, joins two inverters that timing repair
put into the solver (rebuffer1465 to rebuffer1466). Every victim with its share is listed in
trunk/func/noise.txt in the run folder.

The share bounds the peak of a glitch on a quiet victim as a fraction of the trunk's swing,
whatever the victim's driver and the trunk's edge rate, with every trunk wire beside it
switching the same way. At 22.3% of a 0.63 V swing (the SS supply) that is 0.14 V. The bound errs high,
because the receivers' pin capacitance is left out and every driver pulls its net back. It
says nothing of the glitch's width, of whether a receiving cell passes or latches it, of
glitches from the block's own nets, or of a trunk swing above the block's supply. No limit
applies to the share, so it is reported and never fails the run. An unparsed SPEF, a net
whose capacitors do not add to its stated total, or trunk coupling missing on either side
does fail it.

The layout changed once more after these runs (a buffer at the reset input's pin). Its trunk
timing, with the shift mode and the coupling share, is given with run 13 in closure.rst.
