============================
Quarto-ACE integration notes
============================

Quarto-ACE is the DPD and PIM coefficient engine of one antenna path, hardened
flat in ASAP7 as the macro ``quarto_ace``. The SoC places eight of them. Each
takes sample pairs from the digital front end on its west edge, sends
coefficient sets to the DPD actuator and the PIM canceller on its east edge,
and is set up through a register port on its north edge. The ports, registers
and protocols are given in the interface specification.

These notes describe release 1.2. Their figures come from the layout of
run 25 (commit d54a47c), its views and its whole sign-off run, unless a
figure names another run. The release run, run 26 (commit fcd69be), rebuilt
that layout from a clean checkout, and its final DEF is equal to run 25's byte
for byte. Figures that involve the SRAM macros are estimates,
because the kit has only typical views of them.


Hand-off views
==============

``make views`` builds every view from the final database of the layout flow.
The files are written under ``build/quarto_ace/`` of the checkout.

.. list-table:: Views
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - file
     - content
   * - GDS
     - ``final.gds`` (``make gds``)
     - the routed layout with the kit's cell layouts merged in. The kit has no
       layout of the two SRAM masters, so they are empty cells that the chip
       merge must fill.
   * - abstract LEF
     - ``views/quarto_ace.lef``
     - outline of 189.54 x 126.36 um, signal and supply pins, and obstructions
       over the whole block on M1 to M6, M8 and M9. On M7 the obstruction is
       cut into strips over the two tracks between reserved tracks, so the
       reserved tracks stay open.
   * - Liberty, SS
     - ``views/quarto_ace_ss.lib``
     - timing model at 0.63 V, 100 C, for setup and hold
   * - Liberty, FF
     - ``views/quarto_ace_ff.lib``
     - timing model at 0.77 V, 0 C, for hold
   * - netlist
     - ``final.v``
     - the routed Verilog netlist with the scan chains stitched, without fill
       cells
   * - SPEF
     - ``final.spef``
     - the parasitics extracted from the routed layout
   * - SDC
     - ``views/quarto_ace_func.sdc``, ``views/quarto_ace_shift.sdc``
     - the constraints of each mode as applied to the final netlist, with
       propagated clocks

How the views are made
----------------------

Every view is made from the flow's final checkpoint, which holds the fill
cells, and from the parasitics and the netlist that the last stage writes.
``make views`` runs one router session for each LEF, Liberty and SDC view, and
KLayout for the GDS.

The GDS merge reads the final DEF with the kit's technology LEF and the LEF
views of the three threshold-voltage libraries and of the two SRAM masters.
Every standard cell is then replaced by its layout from the kit's GDS
libraries. Any cell left without a layout stops the merge, except the two SRAM
masters, which are written as empty cells of their own names. The top cell is
``quarto_ace``, and the database unit is 0.25 nm, as in the kit's layer setup.

The abstract LEF is written from the routed layout with every occupied layer
turned into one obstruction over the whole block. The M7 obstruction is then
replaced by strips 0.096 um wide at x = 0.064 + 0.192k um, one over each pair
of free tracks between two reserved tracks. A strip ends at the edges of those
tracks' wires, so a trunk wire keeps its 32 nm spacing on both sides.

Each Liberty view is written in a session that loads only its own corner,
because with both corners loaded the fast view took the slow clock-to-output
times. It is made from the routed layout, the extracted parasitics and the
functional constraints without their ``set_driving_cell`` lines, so no arc
carries the input driver that the block's constraints assume. The kit has only
a typical Liberty view of the SRAM macros, which is read into both corners, so
every arc that passes through a capture RAM or a bank is an estimate.

Each SDC view is the mode's constraints read on the routed layout with its
parasitics and written out again with every object resolved in the final
netlist. The clocks are propagated, and the port delays refer to the clock pin
of one register near the mean clock arrival, as in the block's own
constraints. The views keep the block's input driver (``BUFx2_ASAP7_75t_L``)
and output load (5 fF), which the chip constraints should replace with the
real ones.

The netlist is written by the last stage without the fill cells, which hold no
logic. It contains the tap cells, the stitched scan chains and the ten SRAM
instances. The SPEF is extracted by the same stage with the kit's RC rules,
and one set of rules serves both corners.


Pins
====

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 9 7 7 27 50

   * - edge
     - layer
     - bits
     - pin centres (um)
     - ports
   * - west
     - M4
     - 76
     - y = 14.508 to 17.388 and 109.548 to 113.772
     - ``cap_valid``, ``cap_first``, ``cap_id``, ``cap_basis_i``,
       ``cap_basis_q``, ``cap_target_i``, ``cap_target_q``, ``cap_req``,
       ``cap_job``, ``cap_req_id``
   * - east
     - M4
     - 41
     - y = 77.292 to 107.244
     - ``coef_valid``, ``coef_job``, ``coef_index``, ``coef_last``,
       ``coef_i``, ``coef_q``, ``coef_ready``
   * - north
     - M5
     - 80
     - x = 94.764 to 142.092
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_error``, ``reg_rdata``
   * - south
     - M5
     - 28
     - x = 7.596 to 181.932
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``

Every signal pin is a 24 nm wide shape that reaches 84 nm into the block from
its edge, on the edge's track grid. The LEF gives every signal pin, the clocks
included, as USE SIGNAL. The west pins lie outside the capture RAM stack and
its halo, below y = 17.44 um and above y = 109.472 um. The north pins lie in
the middle half of the edge. ``core_rst_n``, ``scan_en`` and ``test_mode`` lie
within 20 um of the middle of the south edge. The scan pins of chains 0 to 10
are spread along the south edge, each under the strip of the block where its
chain is stitched, and those of chain 11 sit 3 um either side of ``core_clk``.
``core_clk`` enters at the middle of the south edge and ``reg_clk`` at the
middle of the north edge. The block's signal routing uses M2 to M6, and its
clock routing M4 to M6.


Reserved M7 tracks
==================

Every third M7 track across the block is left to the top level for the sample
trunk between the front end and the SerDes. M7 is vertical, and the reserved
tracks lie at x = 0.016 + 0.192k um from the west edge of the macro, for every
k that falls inside it, which is 988 tracks. No shape of the block, signal or
supply, lies on them, and the abstract LEF leaves them open. The trunk can
therefore cross the macro from south to north on these tracks. The block has
no signal or clock wire on M7, only supply via landings between the reserved
tracks, so the trunk meets the block's wires only where M6 crosses under it.

The reserved tracks of every copy must fall on the chip's trunk tracks, which
lie 0.192 um apart. In a copy placed R0 or MX they lie at 0.016 + 0.192k um
from the copy's x origin, and in a copy mirrored in x (MY or R180) at
0.020 + 0.192k um from it, because the tracks do not lie symmetrically about
the middle of the block. Where the chip's M7 tracks lie at 0.016 + 0.064n um,
like the block's, the reserved tracks are on that grid when the x origin is a
multiple of 0.064 um (R0, MX) or 0.060 um above one (MY, R180). Only one in
three of those origins also puts them on the trunk tracks, so the origin of
each copy must be set from the positions of the trunk tracks.

What the block assumes of the trunk
-----------------------------------

The block was timed with the trunk in place (run record "Timing with the M7
trunk"). The timing run adds one minimum-width (32 nm) M7 wire on each of the
988 reserved tracks of a copy of the routed layout, from the south edge to the
north edge, and extracts the copy with coupling. Every coupling to a trunk
wire is then doubled for late paths, as for a neighbour that switches the
other way, and removed for early paths, as for one that switches with the
victim. The functional mode is timed at SS and FF, and the shift mode for
setup at SS and hold at FF.

.. list-table:: Timing with the trunk, run 25 (commit d54a47c)
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - block as delivered
     - with the trunk
   * - setup at SS
     - +52.6 ps
     - +48.0 ps
   * - setup at FF
     - +262.3 ps
     - +253.7 ps
   * - hold at SS
     - +25.6 ps
     - +22.9 ps
   * - hold at FF
     - +9.6 ps
     - +8.0 ps
   * - shift setup at SS
     - +178.7 ps
     - +156.5 ps
   * - shift hold at FF
     - +12.3 ps
     - +11.8 ps

In that run 6,791 nets of the block couple to the trunk, with 1,247.8 fF in
all, about 1.26 fF on each trunk wire. The abstract LEF does not carry this
load, so the chip's own timing of the trunk must allow for it. The result
holds for trunk wires of minimum width on the reserved tracks only. A wider
trunk wire, or a chip wire on any other layer over the block, was not timed.
What else the run leaves out is listed under Not checked.


Power
=====

The supply pins are the block's vertical M9 straps, 25 for VDD and 25 for VSS.
Each runs the full height of the block and ends up to 40 nm beyond the north
and south edges. Positions are given from the west edge of the macro.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 10 10 14 22 22 22

   * - net
     - layer
     - width
     - first centre
     - last centre
     - pitch
   * - VDD
     - M9
     - 1.6 um
     - x = 3.344 um
     - x = 183.056 um
     - 7.488 um
   * - VSS
     - M9
     - 1.6 um
     - x = 6.032 um
     - x = 185.744 um
     - 7.488 um

Every strap centre lies on the second M7 track after a reserved one
(x = 0.080 + 0.192k um), where the block's via stacks land between the
reserved tracks. Below the straps the block's grid has horizontal M8 straps,
0.1 um wide at a 10.8 um pitch (VDD from y = 5.805 um, each VSS 0.81 um above a
VDD), and M1 and M2 rails on every row. No supply strap of the block runs on M3
to M7.

The chip grid must connect every M9 strap of both nets, from the Pad layer
above or with M9 straps of its own that continue the block's straps across the
north and south edges. The abstract LEF also lists the ends of the M8 straps
and of the M1 and M2 rails at the east and west edges as pins of VDD and VSS.
These ends are 40 nm and 18 nm long, and the block's drop was measured with the
supply at the M9 straps alone, so the chip grid should not connect there.

IR drop
-------

The block's limit is a static drop of 3% of the supply on each rail, measured
from its M9 pins at TT with each SRAM counted at 4 mW. The whole sign-off of
run 25 measured the following.

.. list-table:: Static IR drop, run 25 (commit d54a47c)
   :header-rows: 1
   :widths: 10 14 14 42 20

   * - rail
     - drop
     - of 0.70 V
     - worst point
     - limit
   * - VDD
     - 14.4 mV
     - 2.06%
     - bank of lane 1, at (101.044, 62.304) um
     - 3%
   * - VSS
     - 17.5 mV
     - 2.50%
     - bank of lane 0, at (86.044, 61.920) um
     - 3%

The run holds every M9 pin at the ideal supply, so these figures are the
block's share alone. The drop of the chip grid down to the M9 pins of each copy
adds to it. The chip budget should therefore reserve the full 3% per rail for
the block and hold its own drop to the pins within the rest, because the
measured figures rest on the SRAMs' estimated power. VSS keeps 0.50 points
below the limit and VDD 0.94 points.

The same sign-off run gives the block's power in the testbench's sustained
workload at TT as 91.6 mW. The SRAMs' share is 71.5 mW, which is the 4 mW
of each SRAM that the limits add (40 mW) and 31.5 mW from their typical
Liberty views. The activity comes from a simulation without cell
delays, so glitch power is left out.


Clocks and budgets
==================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - functional period
     - shift period
     - setup uncertainty
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - 27.3 ps, 300 ps in shift
   * - ``reg_clk``
     - 5 ns, asynchronous
     - 10 ns
     - 150 ps, 300 ps in shift

Setup is timed at SS (0.63 V, 100 C), and hold at SS and FF (0.77 V, 0 C)
with 8 ps of uncertainty. Cells and wires carry 5% OCV, and the SRAM macros
10%, because their views are typical only. The two clocks are asynchronous in
both modes. Every path between them is bounded to one core period (909 ps)
without clock latency and has no hold check, because the register handshake
holds its data until the synchronized request or acknowledge is seen.

The port budgets are the delays allowed outside the block, counted from the
clock edge at the port registers. The west edge has 320 ps each way, because
the front end abuts the macro. The east edge has 410 ps each way, because the
actuators sit farther along the path. The register port has 2.0 ns each way.
Every other port, and every port in the shift mode, has 30% of the period.
The clock latency inside the macro is given in the Liberty views.


Clock structure
===============

``core_clk`` enters at the middle of the south edge and ``reg_clk`` at the
middle of the north edge. Each drives one tree of LVT buffers over its
registers. The registers of each unit sit behind clock gates that close while
the unit is idle, and each of these unit gates opens through its test enable
while ``scan_en`` is 1.

Each of the 16 SRAM clock pins is driven by a clock gate of its own, an
``ICGx3`` at a capture RAM and an ``ICGx5`` at a bank. A capture RAM is
clocked only in the cycles that write it or read it for replay, and a bank's
read and write clocks only in the cycles with a read or a write. The SRAM
gates have their test enable tied low, so the SRAMs see no clock edge in test
mode, in shift and capture alike. Each SRAM gate is fed from the net of the
ungated tree that drives the register leaf nearest to it, so the macro is
clocked at the depth of the registers. A capture RAM's gate stands in the
capture channel beside its pin. A bank's pins face a channel without rows, so
its read and write gates stand together in the first row north of the bank
row, fed from one net. ``reg_clk`` clocks no SRAM.

``test_mode`` and ``scan_en`` reach the SRAM enables and the clock gates
without timing. The chip must change them only while ``core_rst_n`` is held
low for the minimum reset length, or while ``core_clk`` is stopped, and must
reset the core after leaving test mode, because the enable registers may
hold scan data.

.. list-table:: SRAM clock gates
   :header-rows: 1
   :widths: 50 20 30

   * - gate
     - macro pin
     - enable
   * - ``u_capture.ram[n].u_ram.u_macro_gate.u_icg``, n = 0 to 3
     - ``clk``
     - RAM enable
   * - ``lanes[k].u_mac_lane.u_bank.u_read_gate.u_icg``, k = 0 to 5
     - ``rclk``
     - bank read enable
   * - ``lanes[k].u_mac_lane.u_bank.u_write_gate.u_icg``, k = 0 to 5
     - ``wclk``
     - bank write enable


Clock insertion delay
=====================

The insertion delays below were measured by the clock report that
``make clock-report`` runs, on the routed layout of run 25 (commit d54a47c)
with its extracted parasitics and the 5% derates of the constraints. They
count from the clock edge at the macro's clock pin, which the constraints
drive from a ``BUFx2_ASAP7_75t_L`` cell, so that cell's delay is included.
The minimum is the earliest early arrival and the maximum the latest late
arrival. The skew is the spread of the late arrivals. In the shift mode the
register figures are those of the functional mode, and no SRAM clock pin is
reached, because ``test_mode`` holds every SRAM clock gate closed.

.. list-table:: Clock insertion delay, run 25 (commit d54a47c)
   :header-rows: 1
   :widths: 14 10 26 10 14 14 12

   * - clock
     - corner
     - sinks
     - pins
     - minimum (ps)
     - maximum (ps)
     - skew (ps)
   * - ``core_clk``
     - SS
     - registers
     - 9,085
     - 192.5
     - 277.0
     - 43.4
   * - ``core_clk``
     - SS
     - SRAM clock pins (estimate)
     - 10
     - 221.8
     - 300.8
     - 39.7
   * - ``reg_clk``
     - SS
     - registers
     - 87
     - 63.1
     - 77.1
     - 1.5
   * - ``core_clk``
     - FF
     - registers
     - 9,085
     - 119.2
     - 162.7
     - 21.9
   * - ``core_clk``
     - FF
     - SRAM clock pins (estimate)
     - 10
     - 136.1
     - 176.4
     - 17.6
   * - ``reg_clk``
     - FF
     - registers
     - 87
     - 36.7
     - 44.6
     - 1.3

The report counts 10 of the 16 SRAM clock pins, one on each macro, because it
takes as sinks only the clock pins that the timer lists as register clocks.
The clock of every capture RAM is among them, but only one of the two clocks
of each bank, so the insertion delay of the other six bank clock pins was not
measured.

The same report reads the slew at every pin of both trees, 11,300 pins from
the clock ports through buffers and gates to the register and SRAM clock
pins, all 16 of the latter included. The worst slew is 108.3 ps at SS,
71.0 ps at TT and 51.1 ps at FF, in both modes at the output of the clock gate
of capture RAM 2 (``u_capture.ram[2].u_ram.u_macro_gate.u_icg/GCLK``). No
limit was checked, because the constraints set none on clock slew.

No SRAM is clocked by ``reg_clk``. The SRAM rows are estimates, because the
load of the SRAM clock pins comes from their typical views.

The port budgets count from the clock pin of one register near the mean
arrival, which the constraints pick at each corner. The top must place its
own port delays against the arrivals of that register.

.. list-table:: Registers that the port budgets count from, run 25 (commit d54a47c)
   :header-rows: 1
   :widths: 10 14 48 14 14

   * - corner
     - clock
     - register clock pin
     - early (ps)
     - late (ps)
   * - SS
     - ``core_clk``
     - ``lanes[5].u_mac_lane.product_qq_high[5]$_DFF_P_/CLK``
     - 210.8
     - 247.6
   * - SS
     - ``reg_clk``
     - ``u_reg_port.reg_rdata[25]$_SDFFE_PP0P_/CLK``
     - 63.8
     - 76.4
   * - FF
     - ``core_clk``
     - ``u_basis_gen.order5_product_i[10]$_DFF_P_/CLK``
     - 129.5
     - 151.9
   * - FF
     - ``reg_clk``
     - ``u_reg_port.reg_rdata[12]$_SDFFE_PP0P_/CLK``
     - 37.3
     - 44.0


Interface timing of the Liberty views
=====================================

``make view-timing`` compares the Liberty views with the routed block at SS
and FF. The block is timed from its netlist, its SPEF and the functional
constraints. Each view is timed as the only instance of a top whose ports are
wired straight to the macro's pins, under the same constraints. Every session
loads one corner only. For each port and edge the worst path is taken and
referred to the port. An input gives its setup and hold constraint, counted
from the clock edge at the macro's clock pin, and an output gives its late and
early clock-to-output time. The two sides then differ only by the model.

The views' clock-to-output arcs carry no derate, while their setup and hold
arcs carry the block's own. The chip constraints must therefore apply the 5%
cell derate to the macro as to every other cell, and the comparison does so.
Without that derate the late clock-to-output at SS came out up to 18 ps below
the block's, and the early one up to 19 ps above it.

The router keeps its own forecast of sign-off in the database. At this supply
the forecast scales late data delays by 0.94, and it delays the late edge of a
gate whose other inputs switch near it. The Liberty views are written with the
forecast switched off, so that every arc comes from the cell tables and the
extracted wires as the sign-off timer reads them. Written with it, as in the
views of run 11, the setup arcs of the capture, register and scan inputs were
optimistic, by up to 10.8 ps at SS. The falling setup arc of ``coef_ready``
was 38.9 ps pessimistic, because the gate term fell on the enable of the clock
gate ``u_solver.unit_gate``. With the late-data factor alone set to 1 the
input arcs at SS agreed within 0.8 ps, and ``coef_ready`` agreed once the gate
term was off too.

.. list-table:: Worst setup difference of each port group, layout of run 11, views written before and after commits 545c810 and c514e9f
   :header-rows: 1
   :widths: 10 24 10 16 16

   * - corner
     - port group
     - check
     - before (ps)
     - after (ps)
   * - SS
     - west capture inputs
     - setup
     - -10.8
     - +0.8
   * - SS
     - ``coef_ready``
     - setup
     - +38.9
     - +0.3
   * - SS
     - north inputs
     - setup
     - -4.1
     - +0.2
   * - SS
     - scan and test
     - setup
     - -9.5
     - -0.2
   * - SS
     - resets
     - setup
     - +4.5
     - +8.4
   * - FF
     - west capture inputs
     - setup
     - -5.5
     - +0.9
   * - FF
     - ``coef_ready``
     - setup
     - +20.8
     - +0.1
   * - FF
     - north inputs
     - setup
     - -2.2
     - +0.2
   * - FF
     - scan and test
     - setup
     - -4.8
     - -0.2
   * - FF
     - resets
     - setup
     - +4.0
     - +6.6

From release 1.2 the views are also written with the inputs of a cell that
carry one signal timed one by one. The router times such inputs as switching
together, which read an ``AO32x1`` on the path of ``coef_ready`` 3.4 ps
slower than the sign-off timer, and in the views of run 23 it put the rising
setup arc of ``coef_ready`` 5.8 ps above the block's.

The check fails where an arc differs from the block by more than 5 ps.
Where the view is right, the residue comes from the port driver loading the
pin capacitance of the view in place of the extracted port net, and from table
interpolation. Every setup, hold and clock-to-output arc shows that residue.
In run 25 it is at most 1.8 ps at SS and 0.9 ps at FF, except the rising setup
arc of ``coef_ready``, which the SS view gives 2.6 ps longer than the block,
on the pessimistic side. The limit of 5 ps lies above all of these, and it
stays below the 8 ps hold uncertainty, so an error that passes cannot use up
the hold margin at the top. A check also fails where an arc has no
counterpart on the other side, or where the view's arc together with the
outside budget does not fit the period.

Every input whose first load lies more than 50 um from its pin has a buffer
placed at the pin. A Liberty pin can give a long input wire only as a lumped
capacitance, which the driver at the top charges in full, while in the block
the resistance of the wire shields part of it from the driver. On the layout
of run 11 the first buffer of ``core_rst_n`` stood about 110 um from its pin,
with 16.8 fF on the net between them, and the views failed the check on the
setup arcs of that pin, which were up to 8.4 ps pessimistic at SS. In run 25
``core_rst_n`` drives a ``BUFx4_ASAP7_75t_L`` next to its pin on the south
edge, through less than 0.1 fF of wire, and the long wire lies behind that
buffer inside the block. Its setup arcs differ from the block's by at most
0.1 ps at SS and 0.2 ps at FF, those of ``reg_rst_n`` by at most 0.4 ps, and
the views pass the check.

The tables give the largest setup or hold constraint of each port group, the
largest late and the smallest early clock-to-output. The difference is the
view's figure minus the block's, with the largest magnitude in the group. A
negative difference in setup, hold or late clock-to-output, or a positive one
in early clock-to-output, is optimistic. The slacks are the margin that is
left when the outside budget is added, counted from the registers in the table
above, once with the view's arc and once in the block.

.. list-table:: Interface timing at SS, run 25 (commit d54a47c)
   :header-rows: 1
   :widths: 22 10 7 11 11 13 13 13

   * - port group
     - check
     - arcs
     - view (ps)
     - block (ps)
     - difference (ps)
     - slack, view (ps)
     - slack, block (ps)
   * - west capture inputs
     - setup
     - 140
     - -30.6
     - -30.5
     - +0.4
     - 347.4
     - 347.3
   * - west capture inputs
     - hold
     - 140
     - 148.5
     - 148.8
     - -0.3
     - 53.4
     - 53.0
   * - west outputs
     - late
     - 12
     - 407.1
     - 407.0
     - +0.4
     - 392.8
     - 392.9
   * - west outputs
     - early
     - 12
     - 319.9
     - 320.4
     - -1.2
     - 107.9
     - 108.5
   * - east outputs
     - late
     - 80
     - 409.5
     - 409.3
     - +0.3
     - 300.4
     - 300.6
   * - east outputs
     - early
     - 80
     - 301.9
     - 302.2
     - -1.8
     - 90.0
     - 90.3
   * - ``coef_ready``
     - setup
     - 2
     - 154.3
     - 152.5
     - +2.6
     - 75.1
     - 77.0
   * - ``coef_ready``
     - hold
     - 2
     - 151.4
     - 151.2
     - +0.2
     - 43.2
     - 43.4
   * - north inputs
     - setup
     - 88
     - 37.3
     - 36.4
     - +0.9
     - 2,735.7
     - 2,736.2
   * - north inputs
     - hold
     - 88
     - 13.9
     - 13.7
     - -0.6
     - 31.7
     - 31.9
   * - north outputs
     - late
     - 68
     - 213.1
     - 212.6
     - +0.6
     - 2,697.3
     - 2,697.8
   * - north outputs
     - early
     - 68
     - 149.5
     - 149.9
     - -0.9
     - 90.7
     - 91.1
   * - scan and test
     - setup
     - 24
     - 43.1
     - 43.3
     - -0.2
     - 405.1
     - 405.0
   * - scan and test
     - hold
     - 24
     - 143.5
     - 143.4
     - +0.4
     - 34.6
     - 35.0
   * - resets
     - setup
     - 4
     - 15.6
     - 15.9
     - -0.3
     - --
     - --

.. list-table:: Interface timing at FF, run 25 (commit d54a47c)
   :header-rows: 1
   :widths: 22 10 7 11 11 13 13 13

   * - port group
     - check
     - arcs
     - view (ps)
     - block (ps)
     - difference (ps)
     - slack, view (ps)
     - slack, block (ps)
   * - west capture inputs
     - setup
     - 140
     - -36.2
     - -36.0
     - +0.3
     - 447.4
     - 447.3
   * - west capture inputs
     - hold
     - 140
     - 97.2
     - 97.4
     - +0.3
     - 23.8
     - 23.6
   * - west outputs
     - late
     - 12
     - 227.9
     - 227.7
     - +0.4
     - 480.6
     - 480.8
   * - west outputs
     - early
     - 12
     - 182.7
     - 183.0
     - -0.6
     - 49.1
     - 49.4
   * - east outputs
     - late
     - 80
     - 230.6
     - 230.4
     - +0.3
     - 388.0
     - 388.2
   * - east outputs
     - early
     - 80
     - 177.6
     - 177.7
     - -0.9
     - 44.0
     - 44.1
   * - ``coef_ready``
     - setup
     - 2
     - 64.7
     - 64.1
     - +0.6
     - 258.0
     - 258.6
   * - ``coef_ready``
     - hold
     - 2
     - 100.0
     - 99.7
     - +0.2
     - 17.1
     - 17.3
   * - north inputs
     - setup
     - 88
     - 18.1
     - 17.6
     - +0.8
     - 2,787.0
     - 2,787.6
   * - north inputs
     - hold
     - 88
     - 14.3
     - 14.3
     - -0.5
     - 11.4
     - 11.7
   * - north outputs
     - late
     - 68
     - 112.2
     - 111.6
     - +0.7
     - 2,773.5
     - 2,774.1
   * - north outputs
     - early
     - 68
     - 83.0
     - 83.1
     - -0.4
     - 44.4
     - 44.5
   * - scan and test
     - setup
     - 24
     - 28.5
     - 28.8
     - -0.3
     - 496.6
     - 496.4
   * - scan and test
     - hold
     - 24
     - 95.9
     - 95.6
     - +0.5
     - 20.4
     - 20.9
   * - resets
     - setup
     - 4
     - 5.1
     - 5.4
     - -0.4
     - --
     - --

The scan outputs, ``scan_en`` and ``test_mode`` have no arc in the functional
mode on either side, because ``scan_en`` and ``test_mode`` are held at 0. No
port has a timing path into or out of an SRAM in the functional mode, so no
figure in these tables rests on the SRAM models. The reset pins are bounded in
the block by a 909 ps maximum delay without clock latency, which no Liberty
arc can express. Their setup arcs are compared with that bound removed on both
sides, as ordinary checks against the clock, and they have no budget.

``make view-timing-case`` shows that the check fails on a bad view. It copies
the SS view with the late clock-to-output of ``coef_valid`` made 30 ps slower
(``tests/cases/view_timing_slow_coef_valid.py``). On the views of run 13 the
check reported that arc 33.0 ps off, which is the 30 ps with the 5% derate on
top of the arc's own difference of 1.5 ps. The case was not run on the views
of run 25.


Neighbours
==========

Front end
---------

The front end abuts the west edge and drives the capture bus from a flip-flop.
It must answer a request (``cap_req``, ``cap_job``, ``cap_req_id``) with
1,024 pairs of the requested job type, and return the request number on
``cap_id`` with the first pair, marked by ``cap_first``. A burst whose
``cap_id`` does not match is discarded, so a late burst for an aborted request
is never stored as data of a new job. The pairs may be spread over any number
of cycles, and the specification assumes 491.52 Msps.

Coefficient consumers
---------------------

The DPD actuator and the PIM canceller share the coefficient bus and must
select their sets by ``coef_job``. ``coef_ready`` goes from the pin to the
load enable of the coefficient output registers without a flip-flop, so the
consumer must drive it from a flip-flop within the 410 ps budget. A consumer
that holds ``coef_ready`` low for a long time stalls both job types while its
type is enabled. From release 1.1 a stalled set of a disabled type is
abandoned, as the interface specification gives (Coefficient bus, Stalls,
aborts and errors). ``coef_valid`` stays 1 within a set, so a fall of
``coef_valid`` before ``coef_last`` means that the set was abandoned or cut by
a core reset, and the consumer must discard it.

Register master
---------------

The register master must follow the four-phase protocol and wait for
``reg_ack`` after every request. An access that meets a core reset ends with
``reg_error`` = 1. From release 1.1, software that disables a job type whose
consumer may have stopped reads ABANDONED (0x00D) to learn whether a set was
abandoned, and SET_SEQ of that type, before it enables the type again, to
learn the set's number.


Resets and test mode
====================

``core_rst_n`` and ``reg_rst_n`` are active low and can be asserted
asynchronously. Each clears only its own clock domain, which it enters
through a two-stage synchronizer whose output resets the domain's flip-flops
synchronously. Each reset must be held for the minimum length given
in the interface specification (section Minimum reset length), with both
clocks running. The reset pins need no timing relation to either clock. Inside
the block each is timed to settle within one core period.

In functional use the chip must hold ``test_mode`` and ``scan_en`` at 0. While
``scan_en`` is 0, every ``scan_out`` pin reads 0, because the last flip-flop
of each chain passes to its pin through a gate enabled by ``scan_en``. While
``test_mode`` is 1, the reset synchronizers are bypassed, so each reset pin
acts directly, and the SRAM enables are held low, so scan never writes an
SRAM. The SRAM clock gates close with those enables, so the SRAMs see no
clock edge in test mode. ``scan_en`` opens every other clock gate through its
test enable.


Scan
====

The block has full scan in 12 chains, and all 9,172 flip-flops are on them.
Chains 0 to 10 take the ``core_clk`` flip-flops in eleven strips of equal
count from west to east, and chain 11 takes the ``reg_clk`` flip-flops of the
register port. No chain crosses between the clocks, and no chain ends on the
first stage of a synchronizer. The chains are stitched in the layout, so the
RTL has no chains and the routed netlist is the reference for test.

.. list-table:: Scan chains, run 25 (commit d54a47c)
   :header-rows: 1
   :widths: 10 16 16 19 19 20

   * - chain
     - clock
     - flip-flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - end to end
   * - 0
     - ``core_clk``
     - 825
     - 7.596
     - 9.612
     - inverted
   * - 1
     - ``core_clk``
     - 826
     - 24.828
     - 26.844
     - true
   * - 2
     - ``core_clk``
     - 826
     - 42.060
     - 44.076
     - true
   * - 3
     - ``core_clk``
     - 826
     - 59.292
     - 61.308
     - true
   * - 4
     - ``core_clk``
     - 826
     - 76.524
     - 78.540
     - true
   * - 5
     - ``core_clk``
     - 826
     - 93.756
     - 95.772
     - true
   * - 6
     - ``core_clk``
     - 826
     - 110.988
     - 113.004
     - true
   * - 7
     - ``core_clk``
     - 826
     - 128.220
     - 130.236
     - true
   * - 8
     - ``core_clk``
     - 826
     - 145.452
     - 147.468
     - true
   * - 9
     - ``core_clk``
     - 826
     - 162.684
     - 164.700
     - true
   * - 10
     - ``core_clk``
     - 826
     - 179.916
     - 181.932
     - true
   * - 11
     - ``reg_clk``
     - 87
     - 91.788
     - 97.788
     - inverted

To shift, ``test_mode`` and ``scan_en`` are set to 1 and both clocks run at
100 MHz (10 ns). Every scan port then has 30% of the period, 3 ns, each way.
The reset pins must be held steady around the shift edges, because hold is
not checked from them. The longest chain has 826 flip-flops, so a full load
takes 826 shift cycles, 8.26 us. In run 25 the shift mode met setup by
173.0 ps at SS and hold by 10.1 ps at FF.

The ASAP7 scan flip-flop has only a QN output, so every stage inverts. Whether
a chain inverts from ``scan_in`` to ``scan_out`` depends on its length and on
the inverters that the layout placed between stages, so a new layout can
change the last column. The scan shift check of ``make signoff``
traces every chain in the routed netlist, reports its length and polarity,
and shifts 96 random bits through it, one clock domain at a time with the
other clock stopped. On the netlist of run 25 no bit was wrong in any chain.


SRAM macros
===========

The block holds ten SRAM macros from the kit, four capture RAMs and one bank
for each of the six lanes.

.. list-table:: SRAM instances, lower-left corners from the block's origin
   :header-rows: 1
   :widths: 42 22 14 22

   * - instance
     - master, size (um)
     - orientation
     - corner (um)
   * - ``u_capture.ram[0].u_ram.u_macro``
     - ``fakeram_256x64``, 16.72 x 42.0
     - MY
     - (0, 19.440)
   * - ``u_capture.ram[1].u_ram.u_macro``
     - ``fakeram_256x64``
     - MY
     - (0, 65.472)
   * - ``u_capture.ram[2].u_ram.u_macro``
     - ``fakeram_256x64``
     - R0
     - (36.936, 19.440)
   * - ``u_capture.ram[3].u_ram.u_macro``
     - ``fakeram_256x64``
     - R0
     - (36.936, 65.472)
   * - ``lanes[k].u_mac_lane.u_bank.u_macro``, k = 0 to 5
     - ``fakeregfile_128x64``, 8.36 x 33.6
     - R0
     - (81.864 + 15k, 45.360)

The kit gives both masters as an abstract LEF and a typical Liberty view,
without a layout. The block's GDS therefore holds each master as an empty cell
of its own name, placed as in the table. The chip's GDS merge must fill these
two cells with the real macro layouts, whose pins must match the LEF that the
block was routed to. The block's DRC and LVS took the macros as black boxes at
their LEF pins.

The typical Liberty view is read into every corner with a 10% derate, so every
timing figure through a macro is an estimate, in the block's sign-off and in
its Liberty views. The static drop counts each macro at 4 mW, and the power
figure takes the typical view's power, so both are estimates as well.

The kit's simulation models of the two masters are not used, because its RAM
model ORs a write into the stored word and its register-file model does not
match the LEF pins. The block is simulated with its own models in ``sim/``,
which have the same module names and pins. In them a write replaces the word
and read data holds until the next read. A chip simulation of the netlist
needs these models, or models of the real macros that behave the same way.


Release 1.2
===========

Release 1.2 is a new implementation of release 1.1 from synthesis, on the
same outline and with the same pins, and with the function of 1.1 at every
port and register. Each SRAM clock pin is driven by a clock gate of its own
(section Clock structure), and the output registers of the capture RAMs are
clocked only in the cycle after a read. ``make views`` writes the views of
1.2 under ``build/quarto_ace/``. In this section the figures of 1.1 come from
the views and view timing of its release build (commit 382ad91), and those of
1.2 from run 25.

Nothing changed at the pins. The abstract LEF of 1.2 is equal to that of 1.1
byte for byte, and ``make lef-compare`` with the 1.1 LEF as ``LEF_REFERENCE``
reports the outline, pin order, direction, use, layers and shapes as
identical. The SDC views differ from those of 1.1 only in the register that
the port delays refer to. The Liberty views were written again from the new
layout, so their arcs and pin capacitances moved.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1
   :widths: 22 78

   * - view
     - change
   * - GDS
     - a new layout on the same outline, with the SRAM macros where they
       stood in 1.1
   * - abstract LEF
     - none: the file is equal to that of 1.1 byte for byte.
   * - Liberty, SS and FF
     - written again from the new layout. The arcs that moved by more than
       5 ps are given below. The ``core_clk`` pin takes 3.06 fF at SS and
       3.52 fF at FF, against 7.24 and 7.69 fF in 1.1, because the root
       buffer of the core tree now stands on the south edge 8.5 um from the
       pin, where in 1.1 it stood about 43 um inside the block.
   * - netlist
     - a new netlist with the 16 SRAM clock gates. The 9,172 flip-flops are
       on 12 chains as in 1.1, and the longest chain has 826 of them, against
       827 in 1.1.
   * - SPEF
     - extracted from the new layout
   * - SDC, functional and shift
     - equal to those of 1.1 except the ``-reference_pin`` register of each
       clock, as the table below gives

.. list-table:: Port delay reference of the SDC views, both modes
   :header-rows: 1
   :widths: 14 43 43

   * - clock
     - 1.1
     - 1.2
   * - ``core_clk``
     - ``u_crossbar.lane_path[0].candidates_a2[16]$_DFF_P_/CLK``
     - ``u_solver.request_write_address[1]$_DFFE_PP_/CLK``
   * - ``reg_clk``
     - ``u_reg_port.reg_rdata[10]$_SDFFE_PP0P_/CLK``
     - ``u_reg_port.request_write_data[11]$_DFF_P_/CLK``

The session that writes the SDC views picks its own register near the mean
arrival, so it need not be the register that the view timing picks at SS or
FF (section Clock insertion delay).

Interface arcs
--------------

``make view-arcs-change``, with ``VIEW_REFERENCE`` set to the view timing of
1.1, compares every arc of the 1.2 views with the same arc of the 1.1 views at
SS and FF. An arc is one bit, one check and one edge, so each corner has 832
of them. At SS 559 arcs moved by more than 5 ps, and at FF 393. Every one of
them lies in a row of the table below, which gives for each port and check
the number of arcs, how many of them moved by more than 5 ps, and the range of
the change over all the arcs of the row. A positive change is a longer arc.
A bus stands for all its bits. The arcs of ``reg_req`` (setup and hold) and
``reg_rst_n`` (setup) moved by at most 4.4 ps and are left out.

.. table:: Arcs of the 1.2 views that moved by more than 5 ps from 1.1

   ================  =====  ====  =====  ==============  =====  ==============
   \                              SS                     FF
   ----------------  -----  ----  ---------------------  ---------------------
   port              check  arcs  moved  change (ps)     moved  change (ps)
   ================  =====  ====  =====  ==============  =====  ==============
   ``cap_basis_i``   hold   32    30     -24.6 to +1.6   15     -8.5 to +1.8
   ``cap_basis_i``   setup  32    31     -0.9 to +28.5   21     -0.5 to +11.1
   ``cap_basis_q``   hold   32    23     -22.6 to +2.8   12     -7.4 to +4.2
   ``cap_basis_q``   setup  32    25     -0.5 to +26.4   18     -2.5 to +10.0
   ``cap_first``     hold   2     1      +2.7 to +7.2    0      -1.0 to -0.2
   ``cap_first``     setup  2     1      +4.0 to +8.0    2      +5.2 to +5.3
   ``cap_id``        hold   8     2      -5.8 to +2.6    0      0.0 to +2.4
   ``cap_id``        setup  8     5      -1.3 to +9.4    0      -1.0 to +2.3
   ``cap_job``       early  2     2      +9.9 to +10.7   0      +4.6 to +4.7
   ``cap_job``       late   2     2      +18.3 to +19.6  2      +8.4 to +8.6
   ``cap_req``       early  2     2      +23.9 to +24.3  2      +12.4 to +12.5
   ``cap_req``       late   2     2      +34.4 to +34.6  2      +17.0 to +17.1
   ``cap_req_id``    early  8     8      +8.0 to +30.4   6      +3.9 to +14.0
   ``cap_req_id``    late   8     8      +16.6 to +41.6  8      +8.2 to +19.3
   ``cap_target_i``  hold   32    21     -21.6 to +2.7   15     -7.8 to +2.5
   ``cap_target_i``  setup  32    22     -1.5 to +25.7   18     -1.1 to +10.4
   ``cap_target_q``  hold   32    19     -21.7 to +9.0   14     -8.1 to +6.9
   ``cap_target_q``  setup  32    26     -6.5 to +26.0   13     -5.2 to +10.7
   ``cap_valid``     hold   2     1      +3.7 to +8.6    0      +0.8 to +1.3
   ``cap_valid``     setup  2     1      +4.1 to +9.4    0      +4.4 to +4.5
   ``coef_i``        early  32    32     +12.5 to +35.7  32     +8.0 to +20.8
   ``coef_i``        late   32    32     +13.3 to +37.1  32     +8.6 to +21.9
   ``coef_index``    early  10    9      +4.2 to +16.5   4      +3.2 to +9.2
   ``coef_index``    late   10    9      +4.4 to +18.0   8      +3.5 to +10.1
   ``coef_job``      early  2     2      +7.5 to +7.7    0      +4.3 to +4.4
   ``coef_job``      late   2     2      +9.4 to +10.5   2      +5.9 to +5.9
   ``coef_last``     early  2     2      +5.9 to +8.4    0      +3.5 to +3.8
   ``coef_last``     late   2     1      +4.0 to +7.3    0      +2.4 to +3.0
   ``coef_q``        early  32    32     +19.7 to +45.7  32     +15.8 to +25.7
   ``coef_q``        late   32    32     +20.9 to +49.4  32     +17.0 to +28.1
   ``coef_ready``    hold   2     2      +9.0 to +14.4   2      +10.0 to +14.2
   ``coef_ready``    setup  2     1      -28.9 to +2.6   1      -19.5 to -0.1
   ``coef_valid``    early  2     2      -11.3 to -11.2  0      -4.6 to -4.0
   ``coef_valid``    late   2     2      -13.6 to -12.5  0      -5.0 to -4.7
   ``core_rst_n``    setup  2     2      -23.8 to -21.9  2      -20.3 to -19.8
   ``reg_ack``       early  2     2      +5.4 to +6.8    0      +2.5 to +2.8
   ``reg_ack``       late   2     2      +5.6 to +7.1    0      +2.6 to +3.0
   ``reg_addr``      hold   20    2      -5.7 to +0.6    0      -3.8 to 0.0
   ``reg_addr``      setup  20    2      -0.6 to +6.7    0      -0.1 to +4.4
   ``reg_error``     early  2     2      +15.9 to +16.1  2      +6.8 to +7.7
   ``reg_error``     late   2     2      +18.6 to +18.7  2      +8.5 to +9.1
   ``reg_rdata``     early  64    45     -20.2 to +10.4  36     -10.5 to +1.3
   ``reg_rdata``     late   64    44     -21.0 to +12.9  34     -11.0 to +2.1
   ``reg_wdata``     hold   64    9      -2.8 to +19.3   4      -1.8 to +9.9
   ``reg_wdata``     setup  64    12     -20.8 to +3.5   6      -10.6 to +1.9
   ``reg_write``     hold   2     1      +3.5 to +5.3    0      +2.2 to +2.6
   ``reg_write``     setup  2     1      -5.7 to -3.5    0      -2.7 to -2.3
   ``scan_in``       hold   24    19     -31.5 to -1.3   5      -10.6 to +1.8
   ``scan_in``       setup  24    22     +0.1 to +41.5   9      +1.5 to +16.9
   ================  =====  ====  =====  ==============  =====  ==============

The budget slack of every port group stays positive at both corners. The
table gives the smallest slack of each group with the view's arc, each release
counted from the registers that its own view timing picks. The smallest in
1.2 is the hold slack of the north inputs at FF, 11.4 ps against 12.1 ps in
1.1.

.. list-table:: Budget slack of each port group with the view's arc (ps)
   :header-rows: 1
   :widths: 24 10 14 14 14 14

   * - port group
     - check
     - SS 1.1
     - SS 1.2
     - FF 1.1
     - FF 1.2
   * - west capture inputs
     - setup
     - 385.5
     - 347.4
     - 469.1
     - 447.4
   * - west capture inputs
     - hold
     - 46.6
     - 53.4
     - 15.8
     - 23.8
   * - west outputs
     - late
     - 412.1
     - 392.8
     - 483.7
     - 480.6
   * - west outputs
     - early
     - 104.8
     - 107.9
     - 51.4
     - 49.1
   * - east outputs
     - late
     - 297.5
     - 300.4
     - 381.5
     - 388.0
   * - east outputs
     - early
     - 88.7
     - 90.0
     - 46.3
     - 44.0
   * - ``coef_ready``
     - setup
     - 60.6
     - 75.1
     - 252.0
     - 258.0
   * - ``coef_ready``
     - hold
     - 37.5
     - 43.2
     - 16.0
     - 17.1
   * - north inputs
     - setup
     - 2,724.2
     - 2,735.7
     - 2,782.6
     - 2,787.0
   * - north inputs
     - hold
     - 36.4
     - 31.7
     - 12.1
     - 11.4
   * - north outputs
     - late
     - 2,694.4
     - 2,697.3
     - 2,772.8
     - 2,773.5
   * - north outputs
     - early
     - 93.9
     - 90.7
     - 46.8
     - 44.4
   * - scan and test
     - setup
     - 443.4
     - 405.1
     - 520.0
     - 496.6
   * - scan and test
     - hold
     - 28.9
     - 34.6
     - 9.7
     - 20.4

Among the east outputs, the clock-to-output of the coefficient words grew
most. Each output register of ``coef_i`` and ``coef_q``
(``u_solver.coef_port``) drives its pin through one ``INVx1``, whose output
net also returns to the register's load-enable logic. At SS the late arcs of
``coef_q`` grew by 20.9 to 49.4 ps and those of ``coef_i`` by 13.3 to 37.1 ps.
The largest growth is at ``coef_q[1]``, whose rising arc went from 353.1 to
402.5 ps at SS and from 199.9 to 228.0 ps at FF. Its register and inverter
stand within 3 um of where they stood in 1.1, and the extracted pin net
carries 5.35 fF against 3.51 fF. The growth was not split between that wire,
the inverter and the clock arrival at the register. The worst late arc of the
east outputs is now that of ``coef_i[8]``, 409.5 ps at SS, which leaves a
budget slack of 300.4 ps at SS and 388.0 ps at FF. In 1.1 ``coef_valid`` set
these figures at 297.5 and 381.5 ps, and its late arc at SS is 12.5 to 13.6 ps
shorter in 1.2.

Release 1.1
-----------

Release 1.1 was a functional ECO on the routed database of release 1.0. A
stalled set of a disabled job type is abandoned and recorded in the register
ABANDONED (interface specification, Coefficient bus, Stalls, aborts and
errors). Releases 1.0 and 1.1 are both built by ``make signoff`` on a
checkout of commit 382ad91. Release 1.2 keeps that function.


Not checked
===========

The following was not checked for the block, with the reason for each.

.. list-table:: Unchecked items
   :header-rows: 1
   :widths: 34 66

   * - item
     - reason
   * - crosstalk glitch noise, from the trunk or inside the block
     - The timer has no noise analysis. The trunk timing covers only the
       delay that coupling to the trunk adds or removes. As a bound, it
       reports each net's coupling to the trunk as a share of the net's wire
       capacitance, which limits the peak of a glitch on a quiet net to that
       share of the trunk's swing. In run 25 the worst is 23.9%
       (``u_basis_gen._05914_``, 1.61 of 6.75 fF), and of the 6,791 coupled
       nets 209 are over 10% and 11 over 20%.
   * - delay and slew of the trunk itself
     - The block does not drive the trunk. The trunk's coupling to the block
       is given above for the chip's own timing.
   * - flat timing across a hierarchy
     - Does not apply. The block is flat, holds no hardened partition of its
       own, and is the only level of this project, so no boundary inside it
       is timed through an abstract. The eight copies in the chip are timed
       by the chip, from the Liberty views or from the netlist and SPEF.
   * - timing, power and IR drop of the SRAMs
     - Estimates, because the kit has typical views alone and no layout.
   * - SRAM layouts in DRC and LVS
     - The kit has no layout of them, so they were black boxes.
   * - devices in LVS
     - The kit has no LVS deck. Sign-off traced the metal and vias of the GDS
       to the cells' pins and extracted no device.
   * - DRC of the whole die
     - The deck ran on 50 of the die's 247 windows. In run 25, 24,662
       markers in 15 rules that stock blocks break too were not judged.
   * - antennas
     - The kit has no antenna rules.
   * - scan capture (``test_mode`` 1, ``scan_en`` 0) and test patterns
     - Sign-off times the functional and the shift mode only, and no test
       patterns were generated.
   * - the SRAM clock gates under scan test
     - The SRAMs get no clock edge in shift or capture, so a gate stuck open
       or stuck closed is not seen by scan. The functional bench sees a gate
       stuck closed, and the macro clock check of ``make signoff`` a gate held
       open. No memory test covers them.
   * - equivalence in test mode
     - Equivalence was proved with ``scan_en`` at 0 and without the scan
       outputs. The chains are covered by the scan shift check instead.
   * - part of the equivalence with the RTL
     - In run 25, 1,305 of 28,788 compare points rest on 20,000 random
       cycles, not on a proof.
   * - clock-domain crossings beyond structure
     - The crossing check reads structure only, and the shift mode was not
       searched. Gray coding, pulse widths and data stability are left to the
       testbench.
   * - glitch power
     - The activity comes from a simulation without cell delays.
   * - separate RC rules for SS and FF
     - One set of RC rules serves both corners.
