============================
Quarto-ACE integration notes
============================

Quarto-ACE is the DPD and PIM coefficient engine of one antenna path, hardened
flat in ASAP7. Release 1.3 comes in two speed grades, ``quarto_ace`` for a core
clock of 1.1 GHz (909 ps) and ``quarto_ace_1250`` for 1.25 GHz (800 ps). Both
are built from the same RTL, constraints and flow, on the same outline and with
the same pins, and they behave the same at every port and register. Release
1.4 adds the compact derivative ``quarto_ace_compact``, the 1.1 GHz grade on an
outline 23% smaller (section Compact derivative), and release 1.5 the memory
derivative ``quarto_ace_ram128``, the 1.1 GHz grade with eight SRAMs (section
Memory derivative). The SoC
places eight of them. Each takes sample pairs from the digital front end on its
west edge, sends coefficient sets to the DPD actuator and the PIM canceller on
its east edge, and is set up through a register port on its north edge. The
ports, registers and protocols are given in the interface specification.

These notes describe releases 1.3 to 1.6 and call the grades by their clock,
1100 and 1250. Release 1.6 changes the benches and checks only, so its views
are those of 1.5. The grades' layouts are those of 1.3 in releases 1.4 to 1.6
as well (the release runs of 1.4, 1.5 and 1.6 rebuilt them equal byte for
byte). Their figures come from
the layouts of run 29 (commit 8cca7f0), their
views and the whole sign-off run of each grade, unless a figure names another
run. The release run, run 30 (commit e7879d6), rebuilt both layouts from a
clean checkout, and its final DEFs are equal to those of run 29 byte for
byte. Where the grades differ, the figures of both are given. Figures that
involve the SRAM macros are estimates, because the kit has only typical views
of them.


Hand-off views
==============

``make views`` builds every view of one grade from the final database of its
layout flow. ``GRADE`` selects the grade, 1100 by default. The files of the
1100 grade are written under ``build/quarto_ace/`` of the checkout and those
of the 1250 grade under ``build/quarto_ace_1250/``, with the same file names.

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
     - the constraints of each mode at the grade's core period, as applied to
       the final netlist, with propagated clocks

The abstract LEFs of the two grades are equal byte for byte (``cmp``), and
both are equal to the LEF of release 1.2 (run 26). ``make lef-compare`` with the 1.2 LEF as
``LEF_REFERENCE`` reports "LEF PINS PASS: outline, pin order, direction, use,
layers and shapes are identical" for all 227 pins, and ``make signoff``
compares the LEF of the 1250 grade with that of the 1100 grade in the same
way. At the pins either grade can therefore take the place of the other, or
of 1.2.

Both grades name the macro ``quarto_ace`` in every view, in the LEF, the
Liberty cell, the netlist module, the SPEF and the GDS top cell. A chip netlist
can therefore hold copies of one grade only.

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
setup at SS and hold at FF. Each grade is timed at its own period.

.. list-table:: Timing with the trunk, run 29 (commit 8cca7f0)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - check
     - 1100, as delivered
     - 1100, with the trunk
     - 1250, as delivered
     - 1250, with the trunk
   * - setup at SS
     - +32.8 ps
     - +31.3 ps
     - +36.8 ps
     - +35.0 ps
   * - setup at FF
     - +298.4 ps
     - +292.1 ps
     - +200.8 ps
     - +195.1 ps
   * - hold at SS
     - +23.9 ps
     - +22.5 ps
     - +20.2 ps
     - +17.6 ps
   * - hold at FF
     - +9.3 ps
     - +7.1 ps
     - +9.5 ps
     - +8.2 ps
   * - shift setup at SS
     - +240.0 ps
     - +222.3 ps
     - +192.5 ps
     - +177.4 ps
   * - shift hold at FF
     - +11.8 ps
     - +10.2 ps
     - +11.0 ps
     - +10.8 ps

In the 1100 grade 6,921 nets of the block couple to the trunk, with 1,320.9 fF
in all, about 1.34 fF on each trunk wire. In the 1250 grade 6,696 nets couple
to it, with 1,279.2 fF, about 1.29 fF on each wire. The abstract LEF does not
carry this load, so the chip's own timing of the trunk must allow for it. The
result holds for trunk wires of minimum width on the reserved tracks only. A
wider trunk wire, or a chip wire on any other layer over the block, was not
timed. What else the run leaves out is listed under Not checked.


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
from its M9 pins at TT with each SRAM counted at 4 mW. The whole sign-off run
of each grade measured the following.

.. list-table:: Static IR drop, run 29 (commit 8cca7f0)
   :header-rows: 1
   :widths: 8 8 11 11 42 10

   * - grade
     - rail
     - drop
     - of 0.70 V
     - worst point
     - limit
   * - 1100
     - VDD
     - 14.4 mV
     - 2.06%
     - bank of lane 1, at (101.044, 62.304) um
     - 3%
   * - 1100
     - VSS
     - 17.5 mV
     - 2.50%
     - bank of lane 0, at (86.044, 61.920) um
     - 3%
   * - 1250
     - VDD
     - 15.5 mV
     - 2.22%
     - bank of lane 1, at (101.044, 62.304) um
     - 3%
   * - 1250
     - VSS
     - 18.8 mV
     - 2.68%
     - bank of lane 0, at (86.044, 61.920) um
     - 3%

The runs hold every M9 pin at the ideal supply, so these figures are the
block's share alone. The drop of the chip grid down to the M9 pins of each copy
adds to it. The chip budget should therefore reserve the full 3% per rail for
the block and hold its own drop to the pins within the rest, because the
measured figures rest on the SRAMs' estimated power. VSS keeps 0.50 points
below the limit in the 1100 grade and 0.32 points in the 1250 grade, and VDD
0.94 and 0.78 points.

The same sign-off runs give the block's power in the testbench's sustained
workload at TT as 91.68 mW in the 1100 grade, with the core clock at 909 ps,
and 99.13 mW in the 1250 grade, with the core clock at 800 ps. The SRAMs'
share is 71.5 and 75.6 mW. Of that, 40 mW is the 4 mW of each SRAM that the
limits add, and 31.5 and 35.6 mW come from their typical Liberty views. The
activity comes from a simulation without cell delays, so glitch power is left
out.


Clocks and budgets
==================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 26 14 46

   * - clock
     - functional period
     - shift period
     - setup uncertainty
   * - ``core_clk``
     - 909 ps (1100), 800 ps (1250)
     - 10 ns
     - 27.3 ps (1100), 24.0 ps (1250), 300 ps in shift
   * - ``reg_clk``
     - 5 ns, asynchronous
     - 10 ns
     - 150 ps, 300 ps in shift

Setup is timed at SS (0.63 V, 100 C), and hold at SS and FF (0.77 V, 0 C)
with 8 ps of uncertainty. Cells and wires carry 5% OCV, and the SRAM macros
10%, because their views are typical only. The two clocks are asynchronous in
both modes. Every path between them is bounded to one core period (909 or
800 ps) without clock latency and has no hold check, because the register
handshake holds its data until the synchronized request or acknowledge is
seen. Clock paths may have at most 85 ps of transition at any pin of either
tree, in both modes and at every corner (``set_max_transition -clock_path``),
and the SDC views carry this limit.

The port budgets are the delays allowed outside the block, counted from the
clock edge at the port registers. They are absolute delays, the same in both
grades. The west edge has 320 ps each way, because the front end abuts the
macro. The east edge has 410 ps each way, because the actuators sit farther
along the path. The register port has 2.0 ns each way. The scan and test
ports have 30% of the period each way, which on ``core_clk`` is 272.7 ps in
the 1100 grade and 240.0 ps in the 1250 grade, and on ``reg_clk`` 1.5 ns. In
the shift mode every port has 30% of the 10 ns period. The clock latency
inside the macro is given in the Liberty views.


Clock structure
===============

``core_clk`` enters at the middle of the south edge and ``reg_clk`` at the
middle of the north edge. Each drives one tree of LVT buffers over its
registers. The trees are built with a slew aim of 70 ps, so that every pin
stays under the 85 ps limit at SS once the SRAM gates hang on the core tree
and the wires are routed. The registers of each unit sit behind clock gates
that close while the unit is idle, and each of these unit gates opens through
its test enable while ``scan_en`` is 1.

Each of the 16 SRAM clock pins is driven by a clock gate of its own, and every
one of these gates is an ``ICGx5``. A capture RAM is clocked only in the
cycles that write it or read it for replay, and a bank's read and write clocks
only in the cycles with a read or a write. The SRAM gates have their test
enable tied low, so the SRAMs see no clock edge in test mode, in shift and
capture alike. Each SRAM gate is fed from the net of the ungated tree that
drives the register leaf nearest to it, so the macro is clocked at the depth
of the registers. A ``BUFx4`` of its own, placed beside the buffer of that
leaf, stands between the net and the gate, and the net is driven by a
``BUFx16f``, the cell of the tree's root, which keeps its edges within the
limit with the added loads. A capture RAM's gate stands in the capture channel
beside its pin. A bank's pins face a channel without rows, so its read and
write gates stand together in the first row north of the bank row.
``reg_clk`` clocks no SRAM.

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
``make clock-report`` runs, on the routed layout of each grade in run 29 with
its extracted parasitics and the 5% derates of the constraints. They count
from the clock edge at the macro's clock pin, which the constraints drive from
a ``BUFx2_ASAP7_75t_L`` cell, so that cell's delay is included. The minimum is
the earliest early arrival and the maximum the latest late arrival. The skew
is the spread of the late arrivals. In the shift mode the register figures are
those of the functional mode, and no SRAM clock pin is reached, because
``test_mode`` holds every SRAM clock gate closed.

.. list-table:: Clock insertion delay, 1100 grade, run 29 (commit 8cca7f0)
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
     - 9,088
     - 197.0
     - 267.0
     - 37.5
   * - ``core_clk``
     - SS
     - SRAM clock pins (estimate)
     - 10
     - 248.5
     - 311.3
     - 22.6
   * - ``reg_clk``
     - SS
     - registers
     - 87
     - 64.3
     - 79.7
     - 2.8
   * - ``core_clk``
     - TT
     - registers
     - 9,088
     - 147.9
     - 199.9
     - 28.0
   * - ``core_clk``
     - TT
     - SRAM clock pins (estimate)
     - 10
     - 186.2
     - 235.7
     - 19.7
   * - ``reg_clk``
     - TT
     - registers
     - 87
     - 47.0
     - 58.1
     - 2.3
   * - ``core_clk``
     - FF
     - registers
     - 9,088
     - 120.2
     - 164.1
     - 24.9
   * - ``core_clk``
     - FF
     - SRAM clock pins (estimate)
     - 10
     - 151.4
     - 193.1
     - 18.1
   * - ``reg_clk``
     - FF
     - registers
     - 87
     - 37.4
     - 46.2
     - 2.1

.. list-table:: Clock insertion delay, 1250 grade, run 29 (commit 8cca7f0)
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
     - 9,088
     - 209.4
     - 269.6
     - 22.4
   * - ``core_clk``
     - SS
     - SRAM clock pins (estimate)
     - 10
     - 265.3
     - 323.4
     - 15.2
   * - ``reg_clk``
     - SS
     - registers
     - 87
     - 60.8
     - 75.5
     - 2.4
   * - ``core_clk``
     - TT
     - registers
     - 9,088
     - 157.7
     - 203.1
     - 17.8
   * - ``core_clk``
     - TT
     - SRAM clock pins (estimate)
     - 10
     - 198.1
     - 240.2
     - 11.3
   * - ``reg_clk``
     - TT
     - registers
     - 87
     - 44.7
     - 54.9
     - 1.7
   * - ``core_clk``
     - FF
     - registers
     - 9,088
     - 126.5
     - 165.7
     - 17.9
   * - ``core_clk``
     - FF
     - SRAM clock pins (estimate)
     - 10
     - 159.7
     - 192.8
     - 8.7
   * - ``reg_clk``
     - FF
     - registers
     - 87
     - 35.4
     - 43.3
     - 1.5

In release 1.3 the report counted 10 of the 16 SRAM clock pins, one on each
macro, because it took as sinks only the clock pins that the timer lists as
register clocks, and a bank's write clock has only setup and hold checks.
From release 1.4 on it takes every clock pin of every SRAM from the macros'
libraries. On the 1100 layout of run 30 the 16 pins see 248.5 to 311.3 ps at
SS (mean 299.8 ps, skew 22.6 ps) and 151.4 to 193.1 ps at FF (mean 182.4 ps,
skew 18.1 ps). No SRAM is clocked by ``reg_clk``. The SRAM rows are estimates,
because the load of the SRAM clock pins comes from their typical views.

The same report reads the slew at every pin of both trees, from the clock
ports through buffers and gates to the register and SRAM clock pins, all 16 of
the latter included, and fails where a pin is over the limit of the
constraints. The table gives the worst pin of each grade and corner. The shift
mode gives the same figures, and in neither mode of either grade is any pin
over the 85 ps limit.

.. list-table:: Worst clock slew, both trees, run 29 (commit 8cca7f0)
   :header-rows: 1
   :widths: 8 8 10 10 48 16

   * - grade
     - corner
     - pins
     - worst slew
     - pin
     - pins over 85 ps
   * - 1100
     - SS
     - 11,312
     - 74.1 ps
     - ``lanes[4].u_mac_lane.u_bank.u_read_gate.u_icg/GCLK``
     - 0
   * - 1100
     - TT
     - 11,312
     - 49.6 ps
     - ``lanes[4].u_mac_lane.u_bank.u_read_gate.u_icg/GCLK``
     - 0
   * - 1100
     - FF
     - 11,312
     - 45.0 ps
     - ``clkbuf_leaf_12_lanes_2__u_mac_lane__0432_/A``
     - 0
   * - 1250
     - SS
     - 11,192
     - 73.8 ps
     - ``lanes[0].u_mac_lane.u_bank.u_write_gate.u_icg/GCLK``
     - 0
   * - 1250
     - TT
     - 11,192
     - 49.5 ps
     - ``lanes[0].u_mac_lane.u_bank.u_write_gate.u_icg/GCLK``
     - 0
   * - 1250
     - FF
     - 11,192
     - 46.6 ps
     - ``clkbuf_leaf_0_lanes_3__u_mac_lane__0432_/A``
     - 0

The port budgets count from the clock pin of one register near the mean
arrival, which the constraints pick for each grade and corner. The top must
place its own port delays against the arrivals of that register.

.. list-table:: Registers that the port budgets count from, run 29 (commit 8cca7f0)
   :header-rows: 1
   :widths: 8 8 12 48 12 12

   * - grade
     - corner
     - clock
     - register clock pin
     - early (ps)
     - late (ps)
   * - 1100
     - SS
     - ``core_clk``
     - ``u_solver.buffer_1[290]$_DFF_P_/CLK``
     - 211.5
     - 250.1
   * - 1100
     - SS
     - ``reg_clk``
     - ``u_reg_reset.stage[1]$_DFF_P_/CLK``
     - 65.0
     - 77.8
   * - 1100
     - FF
     - ``core_clk``
     - ``lanes[1].u_mac_lane.product_re[3]$_DFF_P_/CLK``
     - 132.3
     - 154.1
   * - 1100
     - FF
     - ``reg_clk``
     - ``u_reg_port.request_write_data[11]$_DFF_P_/CLK``
     - 38.2
     - 45.0
   * - 1250
     - SS
     - ``core_clk``
     - ``u_solver.words.word[37].value[1]$_DFF_P_/CLK``
     - 217.8
     - 260.1
   * - 1250
     - SS
     - ``reg_clk``
     - ``u_reg_port.request_write_data[10]$_DFF_P_/CLK``
     - 61.7
     - 74.4
   * - 1250
     - FF
     - ``core_clk``
     - ``u_reg_bridge.reply_read_data[29]$_DFFE_PP_/CLK``
     - 135.4
     - 157.0
   * - 1250
     - FF
     - ``reg_clk``
     - ``u_reg_port.state[1]$_SDFFE_PP0P_/CLK``
     - 36.1
     - 42.7


Interface timing of the Liberty views
=====================================

``make view-timing`` compares the Liberty views of a grade with its routed
block at SS and FF. The block is timed from its netlist, its SPEF and the
functional constraints. Each view is timed as the only instance of a top whose
ports are wired straight to the macro's pins, under the same constraints.
Every session loads one corner only. For each port and edge the worst path is
taken and referred to the port. An input gives its setup and hold constraint,
counted from the clock edge at the macro's clock pin, and an output gives its
late and early clock-to-output time. The two sides then differ only by the
model.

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
In run 29 it is at most 3.0 ps at SS and 2.0 ps at FF in the 1100 grade, and
2.2 ps and 1.2 ps in the 1250 grade. The largest are early clock-to-output
arcs of the west and east outputs (``cap_req`` and ``coef_job`` in the 1100
grade, ``coef_last`` in the 1250 grade), which the views give shorter than the
block, and the setup arcs of ``core_rst_n`` at FF, which they give longer.
Both lie on the pessimistic side. The limit of 5 ps lies above all of these,
and it stays below the 8 ps hold uncertainty, so an error that passes cannot
use up the hold margin at the top. A check also fails where an arc has no
counterpart on the other side, or where the view's arc together with the
outside budget does not fit the period.

Every input whose first load lies more than 50 um from its pin is given a
buffer at the pin during placement. A Liberty pin can give a long input wire
only as a lumped capacitance, which the driver at the top charges in full,
while in the block the resistance of the wire shields part of it from the
driver. On the layout of run 11 the first buffer of ``core_rst_n`` stood about
110 um from its pin, with 16.8 fF on the net between them, and the views
failed the check on the setup arcs of that pin, which were up to 8.4 ps
pessimistic at SS. In run 29 ``core_rst_n`` no longer drives a buffer at its
pin. It drives an inverter placed by the timing repair, 9 um west and 43 um
north of the pin in the 1100 grade (``rebuffer3556``, with 7.5 fF on the net
from the pin), and 1 um west and 27 um north of it in the 1250 grade
(``rebuffer4030``, with 4.3 fF). Its setup arcs still differ from the block's
by at most 1.7 ps at SS and 2.0 ps at FF in the 1100 grade, and by 1.0 and
1.2 ps in the 1250 grade. Those of ``reg_rst_n`` differ by at most 0.4 ps, and
the views of both grades pass the check.

The tables give the largest setup or hold constraint of each port group, the
largest late and the smallest early clock-to-output. The difference is the
view's figure minus the block's, with the largest magnitude in the group. A
negative difference in setup, hold or late clock-to-output, or a positive one
in early clock-to-output, is optimistic. The slacks are the margin that is
left when the outside budget is added, counted from the registers in the table
above, once with the view's arc and once in the block.

.. list-table:: Interface timing at SS, 1100 grade, run 29 (commit 8cca7f0)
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
     - -43.7
     - -43.7
     - +0.6
     - 358.6
     - 358.5
   * - west capture inputs
     - hold
     - 140
     - 161.6
     - 161.9
     - -0.4
     - 42.2
     - 41.9
   * - west outputs
     - late
     - 12
     - 428.6
     - 428.4
     - +0.4
     - 374.4
     - 374.6
   * - west outputs
     - early
     - 12
     - 315.6
     - 316.1
     - -3.0
     - 102.3
     - 102.8
   * - east outputs
     - late
     - 80
     - 391.2
     - 391.0
     - +0.4
     - 321.8
     - 322.0
   * - east outputs
     - early
     - 80
     - 298.8
     - 299.2
     - -2.6
     - 85.5
     - 85.9
   * - ``coef_ready``
     - setup
     - 2
     - 73.9
     - 73.4
     - +0.5
     - 152.5
     - 153.0
   * - ``coef_ready``
     - hold
     - 2
     - 162.0
     - 161.8
     - +0.3
     - 33.8
     - 34.0
   * - north inputs
     - setup
     - 88
     - 55.8
     - 56.0
     - +0.4
     - 2,726.5
     - 2,726.3
   * - north inputs
     - hold
     - 88
     - 15.3
     - 15.3
     - +0.4
     - 33.4
     - 33.7
   * - north outputs
     - late
     - 68
     - 226.9
     - 226.6
     - +0.5
     - 2,684.8
     - 2,685.2
   * - north outputs
     - early
     - 68
     - 151.0
     - 151.4
     - -0.8
     - 91.0
     - 91.4
   * - scan and test
     - setup
     - 24
     - 54.0
     - 54.3
     - -0.3
     - 412.0
     - 411.9
   * - scan and test
     - hold
     - 24
     - 151.8
     - 151.5
     - +0.4
     - 42.4
     - 42.8
   * - resets
     - setup
     - 4
     - 20.1
     - 20.4
     - +1.7
     - --
     - --

.. list-table:: Interface timing at FF, 1100 grade, run 29 (commit 8cca7f0)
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
     - -46.8
     - -46.6
     - +0.6
     - 456.3
     - 456.1
   * - west capture inputs
     - hold
     - 140
     - 110.7
     - 110.9
     - -0.4
     - 13.7
     - 13.5
   * - west outputs
     - late
     - 12
     - 243.5
     - 243.2
     - +0.4
     - 467.5
     - 467.7
   * - west outputs
     - early
     - 12
     - 186.8
     - 187.1
     - -1.4
     - 50.1
     - 50.4
   * - east outputs
     - late
     - 80
     - 222.2
     - 221.9
     - +0.4
     - 398.7
     - 399.1
   * - east outputs
     - early
     - 80
     - 176.5
     - 176.5
     - -1.5
     - 39.7
     - 39.8
   * - ``coef_ready``
     - setup
     - 2
     - 25.3
     - 25.5
     - +0.2
     - 295.0
     - 294.8
   * - ``coef_ready``
     - hold
     - 2
     - 103.8
     - 103.5
     - +0.3
     - 16.3
     - 16.6
   * - north inputs
     - setup
     - 88
     - 26.0
     - 26.3
     - +0.4
     - 2,784.1
     - 2,783.7
   * - north inputs
     - hold
     - 88
     - 14.9
     - 14.8
     - +0.5
     - 11.9
     - 12.1
   * - north outputs
     - late
     - 68
     - 118.3
     - 117.8
     - +0.6
     - 2,768.4
     - 2,768.9
   * - north outputs
     - early
     - 68
     - 84.5
     - 84.6
     - -0.3
     - 45.1
     - 45.2
   * - scan and test
     - setup
     - 24
     - 35.2
     - 35.6
     - -0.4
     - 505.7
     - 505.5
   * - scan and test
     - hold
     - 24
     - 108.0
     - 107.8
     - +0.5
     - 12.1
     - 12.4
   * - resets
     - setup
     - 4
     - 6.0
     - 6.4
     - +2.0
     - --
     - --

.. list-table:: Interface timing at SS, 1250 grade, run 29 (commit 8cca7f0)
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
     - -47.3
     - -47.4
     - +1.0
     - 243.3
     - 243.4
   * - west capture inputs
     - hold
     - 140
     - 175.8
     - 176.5
     - -0.8
     - 41.0
     - 40.2
   * - west outputs
     - late
     - 12
     - 423.0
     - 423.7
     - -0.7
     - 285.9
     - 285.2
   * - west outputs
     - early
     - 12
     - 323.2
     - 323.9
     - -1.2
     - 102.2
     - 102.9
   * - east outputs
     - late
     - 80
     - 394.3
     - 394.2
     - -0.3
     - 224.6
     - 224.6
   * - east outputs
     - early
     - 80
     - 309.3
     - 309.7
     - -2.2
     - 88.3
     - 88.7
   * - ``coef_ready``
     - setup
     - 2
     - 36.5
     - 36.2
     - +0.9
     - 72.5
     - 72.8
   * - ``coef_ready``
     - hold
     - 2
     - 160.5
     - 160.4
     - +0.1
     - 43.1
     - 43.2
   * - north inputs
     - setup
     - 88
     - 35.9
     - 36.2
     - -0.4
     - 2,743.4
     - 2,743.1
   * - north inputs
     - hold
     - 88
     - 16.8
     - 16.8
     - +0.5
     - 28.6
     - 29.1
   * - north outputs
     - late
     - 68
     - 197.8
     - 197.1
     - +0.7
     - 2,712.9
     - 2,713.6
   * - north outputs
     - early
     - 68
     - 135.3
     - 135.5
     - -0.8
     - 76.4
     - 76.6
   * - scan and test
     - setup
     - 24
     - 57.1
     - 57.4
     - -0.4
     - 338.6
     - 338.6
   * - scan and test
     - hold
     - 24
     - 156.1
     - 156.1
     - +0.5
     - 46.1
     - 46.6
   * - resets
     - setup
     - 4
     - 14.4
     - 14.8
     - +1.0
     - --
     - --

.. list-table:: Interface timing at FF, 1250 grade, run 29 (commit 8cca7f0)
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
     - -46.7
     - -46.7
     - +1.1
     - 345.9
     - 345.9
   * - west capture inputs
     - hold
     - 140
     - 113.8
     - 114.7
     - -0.9
     - 16.9
     - 16.1
   * - west outputs
     - late
     - 12
     - 243.1
     - 243.5
     - -0.3
     - 365.8
     - 365.4
   * - west outputs
     - early
     - 12
     - 189.5
     - 189.9
     - -0.7
     - 48.9
     - 49.3
   * - east outputs
     - late
     - 80
     - 222.6
     - 222.4
     - +0.3
     - 296.3
     - 296.5
   * - east outputs
     - early
     - 80
     - 182.5
     - 183.0
     - -1.1
     - 42.0
     - 42.4
   * - ``coef_ready``
     - setup
     - 2
     - 12.7
     - 12.7
     - +0.1
     - 198.3
     - 198.2
   * - ``coef_ready``
     - hold
     - 2
     - 106.8
     - 106.7
     - +0.2
     - 17.1
     - 17.3
   * - north inputs
     - setup
     - 88
     - 16.6
     - 16.9
     - -0.4
     - 2,791.1
     - 2,791.2
   * - north inputs
     - hold
     - 88
     - 12.4
     - 12.2
     - +0.6
     - 11.1
     - 11.7
   * - north outputs
     - late
     - 68
     - 106.7
     - 106.0
     - +0.8
     - 2,778.8
     - 2,779.5
   * - north outputs
     - early
     - 68
     - 77.5
     - 77.5
     - -0.3
     - 39.1
     - 39.1
   * - scan and test
     - setup
     - 24
     - 37.3
     - 37.7
     - -0.4
     - 432.6
     - 432.6
   * - scan and test
     - hold
     - 24
     - 105.5
     - 105.4
     - +0.6
     - 18.5
     - 18.6
   * - resets
     - setup
     - 4
     - 6.8
     - 7.3
     - +1.2
     - --
     - --

The scan outputs, ``scan_en`` and ``test_mode`` have no arc in the functional
mode on either side, because ``scan_en`` and ``test_mode`` are held at 0. No
port has a timing path into or out of an SRAM in the functional mode, so no
figure in these tables rests on the SRAM models. The reset pins are bounded in
the block by a maximum delay of one core period without clock latency, which
no Liberty arc can express. Their setup arcs are compared with that bound
removed on both sides, as ordinary checks against the clock, and they have no
budget.

``make view-timing-case`` shows that the check fails on a bad view. It copies
the SS view with the late clock-to-output of ``coef_valid`` made 30 ps slower
(``tests/cases/view_timing_slow_coef_valid.py``). On the views of run 13 the
check reported that arc 33.0 ps off, which is the 30 ps with the 5% derate on
top of the arc's own difference of 1.5 ps. The case was not run on the views
of run 29.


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
registers of the coefficient port beside the east pins without a flip-flop,
so the consumer must drive it from a flip-flop within the 410 ps budget. A
consumer that holds ``coef_ready`` low for a long time stalls both job types
while its type is enabled. From release 1.1 a stalled set of a disabled type
is abandoned, as the interface specification gives (Coefficient bus, Stalls,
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

The block has full scan in 12 chains, and all 9,175 flip-flops are on them.
Chains 0 to 10 take the ``core_clk`` flip-flops in eleven strips of equal
count from west to east, and chain 11 takes the ``reg_clk`` flip-flops of the
register port. No chain crosses between the clocks, and no chain ends on the
first stage of a synchronizer. The chains are stitched in the layout, so the
RTL has no chains and the routed netlist is the reference for test. In run 29
the two grades have the same chain lengths and the same polarities.

.. list-table:: Scan chains, both grades, run 29 (commit 8cca7f0)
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
     - 826
     - 7.596
     - 9.612
     - true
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
     - 827
     - 93.756
     - 95.772
     - inverted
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
     - 827
     - 179.916
     - 181.932
     - inverted
   * - 11
     - ``reg_clk``
     - 87
     - 91.788
     - 97.788
     - inverted

To shift, ``test_mode`` and ``scan_en`` are set to 1 and both clocks run at
100 MHz (10 ns). Every scan port then has 30% of the period, 3 ns, each way.
The reset pins must be held steady around the shift edges, because hold is
not checked from them. The longest chain has 827 flip-flops, so a full load
takes 827 shift cycles, 8.27 us. In run 29 the shift mode met setup by
226.6 ps at SS and hold by 9.7 ps at FF in the 1100 grade, and by 184.4 ps and
8.5 ps in the 1250 grade.

The ASAP7 scan flip-flop has only a QN output, so every stage inverts. Whether
a chain inverts from ``scan_in`` to ``scan_out`` depends on its length and on
the inverters that the layout placed between stages, so a new layout can
change the last column. The scan shift check of ``make signoff``
traces every chain in the routed netlist, reports its length and polarity,
and shifts 96 random bits through it, one clock domain at a time with the
other clock stopped. On the netlists of both grades in run 29 no bit was wrong
in any chain.


SRAM macros
===========

The block holds ten SRAM macros from the kit, four capture RAMs and one bank
for each of the six lanes. The memory derivative holds eight, with two
capture RAMs (section Memory derivative).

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


Compact derivative
==================

Release 1.4 adds ``quarto_ace_compact``, the 1.1 GHz grade on a smaller
outline. It has the ports, registers, constraints and budgets of the 1100
grade, and every pin on the same edge, in the same order, on the same layer
and of the same size. Only the positions along the edges differ, so a chip
that takes the compact macro needs its own placement and pin access, and a
chip netlist can hold copies of one configuration only, since all three name
the macro ``quarto_ace``. ``make CONFIG=compact`` builds it into
``build/quarto_ace_compact/``, with the views under the same file names as
the grades'. The figures below come from the record run of the compact
configuration, run 33 (commit e22470c), and the 1100 figures from run 30.

.. table:: Footprint

   ==================  =======================  =======================
   item                1100 and 1250 grades     compact
   ==================  =======================  =======================
   outline             189.54 x 126.36 um       166.05 x 110.70 um
   area                23,950.3 um2             18,381.7 um2
   M9 straps           25 of each net, 7.488    29 of each net, 5.568
                       um pitch                 um pitch
   first strap         x = 2.544 um             x = 3.12 um
   last strap ends     2.996 um from the east   2.738 um from the east
                       edge                     edge
   reserved M7 tracks  988                      865
   ==================  =======================  =======================

The reserved tracks lie at x = 0.016 + 0.192k um from the west edge, as in
the grades, with the LEF's M7 obstruction cut into strips between them.
Copies of the compact macro side by side keep about 5.9 um between their M9
straps.

.. table:: Pins of the compact macro

   =====  =====  ====  ========================  ========================
   edge   layer  bits  pin centres (um)          1100 grade (um)
   =====  =====  ====  ========================  ========================
   west   M4     76    y = 5.868 to 8.748        y = 14.508 to 17.388
                       and 100.908 to 105.132    and 109.548 to 113.772
   east   M4     41    y = 68.652 to 98.604      y = 77.292 to 107.244
   north  M5     80    x = 83.004 to 125.292     x = 94.764 to 142.092
   south  M5     28    x = 6.636 to 159.372      x = 7.596 to 181.932
   =====  =====  ====  ========================  ========================

The west and east pins lie 8.64 um lower than in the grades, so the capture
pins stay below and above the capture RAM stack and its halo (y = 8.8 to
100.832 um). The south and north pins move in groups by the share that the
edge shrinks (0.876), ``core_clk`` and ``reg_clk`` to the middle of their
edges (x = 83.004 um). ``make lef-compare LEF_COMPARE_MODE=positions`` against
the 1.3 LEF passes: the same 227 pins on the same edges in the same order,
with the same shapes, moved by at most 25.0 um (``coef_i[0]``).

The clocks are those of the 1100 grade. At SS the ``core_clk`` registers see
191.3 to 249.7 ps of insertion delay (skew 22.3 ps) and the 16 SRAM clock
pins 244.8 to 302.7 ps (skew 18.7 ps), and at FF 113.1 to 154.6 ps and 145.8
to 179.4 ps. The worst clock-path transition is 70.2 ps at SS and 56.0 ps at
FF. The static drop is 2.68% on VDD and 2.50% on VSS with the SRAMs at 4 mW,
at 91.7 mW on the workload.

The Liberty views agree with the block within 2.7 ps on every port group at SS
and FF. Against the 1100 grade's views of run 30, 581 of the 832 arcs moved
by more than 5 ps at SS and 506 at FF. The table gives each port and check
with an arc that moved by more than 5 ps, the number of arcs, how many moved
and the range of the change over all the arcs of the row, a positive change
being a longer arc. ``reg_req`` and ``reg_rst_n`` moved by at most 2.3 ps.

.. table:: Arcs of the compact macro that moved by more than 5 ps from the 1100 grade

   ================  =======  ====  =====  ================  =====  ================
   port              check    arcs  moved  SS change (ps)    moved  FF change (ps)
   ================  =======  ====  =====  ================  =====  ================
   ``cap_basis_i``   hold     32    22     -40.8 to +6.0     27     -22.9 to -2.9
   ``cap_basis_i``   setup    32    25     -11.1 to +43.7    20     -0.9 to +23.4
   ``cap_basis_q``   hold     32    24     -17.4 to +8.5     22     -13.8 to -1.3
   ``cap_basis_q``   setup    32    26     -13.8 to +15.6    20     -2.6 to +11.3
   ``cap_first``     hold     2     2      -24.1 to -20.2    2      -17.0 to -16.4
   ``cap_first``     setup    2     2      +13.0 to +18.0    2      +13.0 to +13.2
   ``cap_id``        hold     8     8      -16.4 to -9.0     8      -11.1 to -9.7
   ``cap_id``        setup    8     8      +5.6 to +15.5     8      +7.3 to +8.8
   ``cap_job``       early    2     2      -19.4 to -17.7    2      -14.5 to -14.2
   ``cap_job``       late     2     2      -24.7 to -22.7    2      -18.0 to -17.7
   ``cap_req``       early    2     2      -36.8 to -30.3    2      -21.9 to -20.3
   ``cap_req``       late     2     2      -46.3 to -39.7    2      -27.5 to -26.1
   ``cap_req_id``    early    8     8      -19.4 to -13.8    8      -14.2 to -11.7
   ``cap_req_id``    late     8     8      -24.5 to -19.5    8      -17.7 to -15.5
   ``cap_target_i``  hold     32    32     -24.6 to -8.6     32     -18.1 to -9.4
   ``cap_target_i``  setup    32    32     +5.4 to +22.0     32     +7.1 to +15.6
   ``cap_target_q``  hold     32    32     -20.7 to -8.4     32     -15.2 to -9.0
   ``cap_target_q``  setup    32    31     +5.0 to +20.3     32     +6.8 to +12.6
   ``cap_valid``     hold     2     2      -20.0 to -19.2    2      -14.4 to -14.0
   ``cap_valid``     setup    2     2      +13.3 to +13.9    2      +11.0 to +11.0
   ``coef_i``        early    32    17     -18.1 to +5.6     15     -10.8 to -0.4
   ``coef_i``        late     32    20     -22.6 to +3.0     24     -14.3 to -3.1
   ``coef_index``    early    10    7      -1.1 to +11.4     0      -0.4 to +3.4
   ``coef_index``    late     10    4      -4.0 to +10.2     0      -2.6 to +2.3
   ``coef_job``      early    2     2      +16.3 to +19.3    2      +7.8 to +8.5
   ``coef_job``      late     2     2      +16.0 to +19.0    2      +6.7 to +7.5
   ``coef_last``     early    2     2      +39.9 to +42.4    2      +18.8 to +21.9
   ``coef_last``     late     2     2      +44.3 to +47.9    2      +20.0 to +23.6
   ``coef_q``        early    32    19     -18.5 to +13.7    6      -11.0 to +3.7
   ``coef_q``        late     32    19     -22.9 to +12.0    9      -14.5 to +1.4
   ``coef_ready``    hold     2     2      -27.1 to -17.6    2      -18.3 to -15.5
   ``coef_ready``    setup    2     2      +18.5 to +27.2    2      +23.9 to +28.6
   ``coef_valid``    early    2     2      +55.4 to +57.1    2      +25.5 to +25.8
   ``coef_valid``    late     2     2      +60.5 to +61.1    2      +26.3 to +26.5
   ``core_rst_n``    setup    2     2      +9.1 to +9.9      2      +8.0 to +8.6
   ``reg_ack``       early    2     2      +14.4 to +15.4    2      +7.1 to +7.6
   ``reg_ack``       late     2     2      +15.7 to +16.9    2      +7.7 to +8.2
   ``reg_addr``      hold     20    6      -4.0 to +11.5     3      -1.0 to +5.8
   ``reg_addr``      setup    20    6      -12.2 to +2.3     3      -6.1 to +1.6
   ``reg_error``     early    2     2      +17.4 to +19.7    2      +9.6 to +10.4
   ``reg_error``     late     2     2      +19.3 to +21.7    2      +10.5 to +11.5
   ``reg_rdata``     early    64    51     -20.6 to +26.0    43     -5.9 to +13.9
   ``reg_rdata``     late     64    54     -22.0 to +28.5    46     -6.2 to +15.3
   ``reg_wdata``     hold     64    19     -6.7 to +27.0     11     -0.8 to +14.7
   ``reg_wdata``     setup    64    20     -32.0 to +5.5     11     -16.1 to +3.1
   ``reg_write``     hold     2     2      -7.6 to -6.2      0      -3.4 to -3.2
   ``reg_write``     setup    2     2      +6.4 to +8.1      0      +3.6 to +3.7
   ``scan_in``       hold     24    18     -29.5 to +20.8    24     -17.2 to +17.7
   ``scan_in``       setup    24    19     -23.5 to +33.4    20     -19.9 to +17.9
   ================  =======  ====  =====  ================  =====  ================

The largest changes are the capture inputs' setup arcs, up to 43.7 ps longer
at SS, and the coefficient outputs, up to 61.1 ps longer (``coef_valid``).
Every arc keeps its budget: at SS the west inputs have +374.1 ps of setup
slack, the east outputs +251.2 ps and ``coef_ready`` +143.9 ps.


Memory derivative
=================

Release 1.5 adds ``quarto_ace_ram128``, the 1100 grade with the capture memory
in two 256x128 SRAMs instead of four 256x64. It has the 1100 grade's ports,
registers, constraints, budgets, outline and pins, and in functional use it
behaves as the 1100 grade at every port and register in every cycle, so it
takes the 1100 grade's place in the SoC floorplan. A chip netlist can hold
copies of one configuration only, since all four name the macro
``quarto_ace``. ``make CONFIG=ram128`` builds it into
``build/quarto_ace_ram128/``, with the views under the grades' file names.
The figures below come from its record run, run 37 (commit acb179d), and the
1100 figures from run 30.

.. table:: Footprint

   ==================  =======================  =======================
   item                1100 grade               memory derivative
   ==================  =======================  =======================
   outline             189.54 x 126.36 um       189.54 x 126.36 um
   SRAM macros         10                       8
   capture RAMs        4 x ``fakeram_256x64``   2 x ``fakeram_256x128``
   scan flip-flops     9,175 in 12 chains       9,111 in 12 chains
   M9 straps, M7       as in the grades         as in the grades
   reserved tracks
   pins                those of release 1.2     equal to the 1100 LEF
   ==================  =======================  =======================

``make lef-compare`` in the equal mode passes against the 1.4 LEF of the
1100 grade: the same 227 pins with the same shapes, supply pins included, and
the same outline. The capture RAMs keep the grade's keep-out (y = 17.44 to
109.472 um), so the rows and rails at the west edge are the grade's.

.. list-table:: Capture RAM instances of the memory derivative
   :header-rows: 1
   :widths: 42 22 14 22

   * - instance
     - master, size (um)
     - orientation
     - corner (um)
   * - ``u_capture.ram_wide[0].u_ram.u_macro``
     - ``fakeram_256x128``, 16.72 x 84.0
     - MY
     - (0, 21.600)
   * - ``u_capture.ram_wide[1].u_ram.u_macro``
     - ``fakeram_256x128``
     - R0
     - (36.936, 21.600)

The banks stand as in the grades. The GDS holds ``fakeram_256x128`` as an
empty cell of its own name, which the chip's GDS merge must fill, and the
block is simulated with its own model ``sim/fakeram_256x128.v``, in which a
write replaces the whole word and read data holds until the next read. The
macro has no write mask, so the block writes a word only when both of its
pairs are in (specification, section Memory derivative).

The clocks are those of the 1100 grade. At SS the ``core_clk`` registers see
214.9 to 280.7 ps of insertion delay (skew 26.7 ps) and the 14 SRAM clock pins
264.3 to 321.2 ps (skew 14.3 ps), and at FF 130.8 to 172.4 ps and 158.5 to
191.1 ps. The worst clock-path transition is 73.6 ps at SS and 45.7 ps at FF.
The static drop is 2.06% on VDD and 2.50% on VSS with the SRAMs at 4 mW, at
83.3 mW on the workload, 8.4 mW less than the 1100 grade.

The Liberty views agree with the block within 2.1 ps on every port group at SS
and FF. Against the 1100 grade's views of run 30, 570 of the 832 arcs moved by
more than 5 ps at SS and 344 at FF, because the layout is new. The table gives
each port and check with an arc that moved by more than 5 ps, the number of
arcs, how many moved and the range of the change over all the arcs of the
row, a positive change being a longer arc (``make view-arcs-change``).
``cap_first`` setup and ``reg_rst_n`` moved by at most 4.7 ps.

.. table:: Arcs of the memory derivative that moved by more than 5 ps from the 1100 grade

   ================  =======  ====  =====  ================  =====  ================
   port              check    arcs  moved  SS change (ps)    moved  FF change (ps)
   ================  =======  ====  =====  ================  =====  ================
   ``cap_basis_i``   hold     32    32     -29.4 to +36.5    22     -20.6 to +8.9
   ``cap_basis_i``   setup    32    32     -39.2 to +37.2    22     -12.0 to +23.8
   ``cap_basis_q``   hold     32    29     -9.2 to +40.7     12     -10.4 to +11.8
   ``cap_basis_q``   setup    32    29     -43.2 to +10.4    18     -14.7 to +8.9
   ``cap_first``     hold     2     1      -5.8 to -3.6      0      -4.3 to -3.0
   ``cap_id``        hold     8     3      -2.1 to +11.2     2      -5.7 to -0.5
   ``cap_id``        setup    8     2      -10.7 to +4.2     0      -0.7 to +4.8
   ``cap_job``       early    2     2      +9.8 to +10.2     0      +3.8 to +4.1
   ``cap_job``       late     2     2      +8.3 to +9.2      0      +2.6 to +2.9
   ``cap_req``       early    2     2      -16.1 to -13.5    2      -7.0 to -6.1
   ``cap_req``       late     2     2      -23.1 to -20.3    2      -10.7 to -9.9
   ``cap_req_id``    early    8     4      -4.8 to +8.7      0      -2.8 to +3.5
   ``cap_req_id``    late     8     5      -7.2 to +7.3      0      -4.5 to +1.9
   ``cap_target_i``  hold     32    10     -14.2 to +5.4     18     -12.6 to -2.4
   ``cap_target_i``  setup    32    15     -3.8 to +17.4     16     +2.0 to +13.0
   ``cap_target_q``  hold     32    10     -13.4 to +6.6     10     -12.5 to -1.3
   ``cap_target_q``  setup    32    10     -4.1 to +16.1     9      +1.4 to +12.3
   ``cap_valid``     hold     2     2      -22.5 to -17.6    2      -12.3 to -10.6
   ``cap_valid``     setup    2     2      +17.8 to +23.7    2      +11.6 to +12.5
   ``coef_i``        early    32    32     +5.4 to +37.8     24     +2.8 to +15.9
   ``coef_i``        late     32    26     +2.7 to +39.5     22     +0.3 to +14.7
   ``coef_index``    early    10    10     +6.6 to +23.6     6      +4.6 to +12.2
   ``coef_index``    late     10    8      +4.4 to +23.5     6      +2.6 to +10.8
   ``coef_job``      early    2     2      +9.9 to +12.9     1      +5.0 to +5.4
   ``coef_job``      late     2     2      +7.0 to +10.8     0      +2.4 to +2.8
   ``coef_last``     early    2     2      +13.6 to +15.6    2      +8.3 to +8.5
   ``coef_last``     late     2     2      +12.4 to +14.6    2      +6.7 to +7.1
   ``coef_q``        early    32    30     +0.5 to +18.5     18     +0.6 to +9.2
   ``coef_q``        late     32    26     -2.2 to +17.1     8      -2.2 to +7.1
   ``coef_ready``    hold     2     2      -18.0 to +23.0    2      -5.5 to +5.8
   ``coef_ready``    setup    2     0      +0.3 to +3.4      1      -0.2 to +7.4
   ``coef_valid``    early    2     2      +16.2 to +21.1    2      +11.2 to +11.4
   ``coef_valid``    late     2     2      +13.9 to +20.5    2      +8.9 to +9.7
   ``core_rst_n``    setup    2     2      +12.7 to +16.2    2      +6.5 to +8.1
   ``reg_ack``       early    2     1      -6.5 to -4.0      1      -5.1 to -4.5
   ``reg_ack``       late     2     1      -7.3 to -4.6      2      -6.0 to -5.4
   ``reg_addr``      hold     20    13     -11.1 to -2.4     4      -6.7 to +0.6
   ``reg_addr``      setup    20    13     +1.5 to +13.4     8      -0.4 to +7.3
   ``reg_error``     early    2     2      -10.9 to -8.6     2      -6.8 to -6.3
   ``reg_error``     late     2     2      -12.6 to -9.7     2      -8.0 to -7.5
   ``reg_rdata``     early    64    22     -31.1 to +12.3    2      -12.4 to +4.7
   ``reg_rdata``     late     64    25     -34.7 to +12.5    2      -13.8 to +4.6
   ``reg_req``       hold     2     2      -15.4 to -14.5    2      -9.4 to -9.1
   ``reg_req``       setup    2     2      +15.3 to +17.2    2      +9.8 to +10.0
   ``reg_wdata``     hold     64    50     -14.5 to +14.2    15     -7.0 to +9.2
   ``reg_wdata``     setup    64    49     -17.7 to +14.0    26     -10.2 to +9.7
   ``reg_write``     hold     2     2      -10.8 to -9.7     2      -6.4 to -5.8
   ``reg_write``     setup    2     2      +10.8 to +13.1    2      +6.8 to +7.0
   ``scan_in``       hold     24    22     -30.1 to +23.2    17     -17.2 to +7.1
   ``scan_in``       setup    24    20     -24.5 to +39.6    20     -8.0 to +18.1
   ================  =======  ====  =====  ================  =====  ================

Every arc keeps its budget: at SS the west inputs have +353.6 ps of setup
slack, the east outputs +311.7 ps and ``coef_ready`` +139.1 ps.


Release 1.3
===========

Release 1.3 adds the 1250 grade and builds both grades anew from the 1.3 RTL,
on the outline and with the pins of release 1.2. In this section the figures
of 1.2 come from its release run, run 26 (commit fcd69be), whose layout is
that of run 25, and those of 1.3 from run 29.

The one change of the RTL lies in the coefficient port (specification,
section Coefficient port). ``coef_ready`` now
reaches only the registers of the port beside the east pins, and three new
registers of the port pass the last transfer of a set, a wait cycle and an
abandon on to the rest of the core one cycle later. Every pin and register
keeps the cycle that it had in 1.2 (interface specification, Ports).
``make lockstep`` runs every testbench run on the RTL of 1.3 and of 1.2 side
by side and compares every output, and the registers that the port corrects,
in every cycle. In run 29 it passed all 11 runs at 909 ps and at 800 ps
without a mismatch.

The layout changed in the clock trees (section Clock structure). In 1.2 the
capture RAMs had ``ICGx3`` gates, the constraints set no limit on clock slew,
and the worst pin of the tree was the output of the gate of capture RAM 2, at
108.3 ps at SS in run 26. In run 29 the worst pin at SS is 74.1 ps in the 1100
grade and 73.8 ps in the 1250 grade.

.. list-table:: Views of release 1.3 against release 1.2
   :header-rows: 1
   :widths: 22 78

   * - view
     - change
   * - GDS
     - a new layout of each grade on the same outline, with the SRAM macros
       where they stood in 1.2
   * - abstract LEF
     - none: the file of each grade is equal to that of 1.2 byte for byte.
   * - Liberty, SS and FF
     - written again from the new layouts. The arcs that moved by more than
       5 ps are given below. The ``core_clk`` pin takes 2.85 fF at SS and
       3.30 fF at FF in the 1100 grade, and 2.33 and 2.79 fF in the 1250
       grade, against 3.06 and 3.52 fF in 1.2.
   * - netlist
     - a new netlist of each grade, with the three new registers of the
       coefficient port. The 9,175 flip-flops are on 12 chains, and the
       longest chain has 827 of them, against 9,172 and 826 in 1.2.
   * - SPEF
     - extracted from each new layout
   * - SDC, functional and shift
     - equal to those of 1.2 in the 1100 grade, except the
       ``-reference_pin`` register of each clock and the clock-path limit of
       85 ps on both clocks. The functional view of the 1250 grade differs from that of
       the 1100 grade in the core period, the core setup uncertainty, the
       scan and test budgets (240.0 ps) and the bounds on the crossings and
       the resets (800 ps), and its shift view in those bounds only. The
       ``-reference_pin`` registers differ as well, as the table below gives.

.. list-table:: Port delay reference of the SDC views
   :header-rows: 1
   :widths: 11 9 27 27 26

   * - clock
     - mode
     - 1.2
     - 1100
     - 1250
   * - ``core_clk``
     - func
     - ``u_solver.request_write_address[1]$_DFFE_PP_/CLK``
     - ``u_basis_gen.order3_q[10]$_DFF_P_/CLK``
     - ``lanes[5].u_mac_lane.bank_write_data[14]$_DFF_P_/CLK``
   * - ``core_clk``
     - shift
     - ``u_solver.request_write_address[1]$_DFFE_PP_/CLK``
     - ``u_crossbar.lane_path[2].operand_a3[10]$_DFF_P_/CLK``
     - ``lanes[5].u_mac_lane.bank_write_data[14]$_DFF_P_/CLK``
   * - ``reg_clk``
     - both
     - ``u_reg_port.request_write_data[11]$_DFF_P_/CLK``
     - ``u_reg_port.reg_rdata[10]$_SDFFE_PP0P_/CLK``
     - ``u_reg_port.request_write_data[21]$_DFF_P_/CLK``

The session that writes an SDC view picks its own register near the mean
arrival, so it need not be the register that the view timing picks at SS or
FF (section Clock insertion delay).

Interface arcs
--------------

``make view-arcs-change``, with ``VIEW_REFERENCE`` set to the view timing of
1.2, compares every arc of a grade's views with the same arc of the 1.2 views
at SS and FF. An arc is one bit, one check and one edge, so each corner has
832 of them. In the 1100 grade 604 arcs moved by more than 5 ps at SS and 517
at FF, and in the 1250 grade 608 and 479. The tables give for each port and
check the number of arcs, how many of them moved by more than 5 ps, and the
range of the change over all the arcs of the row. A positive change is a
longer arc. A bus stands for all its bits. The rows in which no arc moved by
more than 5 ps are left out. In the 1100 grade these are the arcs of
``coef_job``, ``coef_valid``, ``reg_ack``, ``reg_req``, ``reg_rst_n`` and
``reg_write``, which moved by at most 4.5 ps, and in the 1250 grade those of
``coef_valid``, ``reg_req``, ``reg_rst_n`` and ``reg_write``, which moved by
at most 4.8 ps.

.. table:: Arcs of the 1100 grade that moved by more than 5 ps from 1.2

   ================  =====  ====  =====  ================  =====  ================
   \                              SS                       FF
   ----------------  -----  ----  -----------------------  -----------------------
   port              check  arcs  moved  change (ps)       moved  change (ps)
   ================  =====  ====  =====  ================  =====  ================
   ``cap_basis_i``   hold   32    32     +6.0 to +39.5     32     +7.4 to +21.8
   ``cap_basis_i``   setup  32    31     -44.0 to -4.4     32     -23.1 to -5.8
   ``cap_basis_q``   hold   32    30     +0.4 to +38.2     30     +4.5 to +22.9
   ``cap_basis_q``   setup  32    29     -39.1 to +1.8     30     -22.8 to -2.7
   ``cap_first``     hold   2     2      +11.5 to +16.1    2      +15.3 to +15.4
   ``cap_first``     setup  2     2      -20.4 to -15.9    2      -16.8 to -16.6
   ``cap_id``        hold   8     8      +15.6 to +22.4    8      +11.3 to +13.3
   ``cap_id``        setup  8     8      -23.0 to -14.5    8      -12.8 to -10.5
   ``cap_job``       early  2     2      -5.2 to -5.1      0      +4.0 to +4.1
   ``cap_job``       late   2     2      -8.8 to -8.7      0      +3.1 to +3.2
   ``cap_req``       early  2     2      +19.1 to +22.3    2      +14.3 to +15.2
   ``cap_req``       late   2     2      +17.6 to +21.5    2      +14.6 to +15.5
   ``cap_req_id``    early  8     2      -10.4 to +4.9     4      +1.9 to +8.8
   ``cap_req_id``    late   8     4      -14.6 to +1.9     4      +0.8 to +7.7
   ``cap_target_i``  hold   32    32     +14.7 to +39.7    32     +10.8 to +23.8
   ``cap_target_i``  setup  32    32     -40.9 to -12.5    32     -23.9 to -9.4
   ``cap_target_q``  hold   32    32     +8.4 to +34.4     32     +8.0 to +20.7
   ``cap_target_q``  setup  32    32     -35.1 to -6.0     32     -20.8 to -6.5
   ``cap_valid``     hold   2     0      +1.0 to +3.8      2      +8.4 to +8.5
   ``cap_valid``     setup  2     2      -9.3 to -5.9      2      -10.1 to -9.9
   ``coef_i``        early  32    28     -27.5 to +1.0     27     -13.4 to -1.0
   ``coef_i``        late   32    27     -28.8 to +2.6     27     -13.3 to -0.6
   ``coef_index``    early  10    8      -10.4 to +13.2    1      -4.9 to +5.4
   ``coef_index``    late   10    8      -11.7 to +14.2    3      -5.0 to +6.2
   ``coef_last``     early  2     1      -6.4 to -2.5      0      -2.7 to -2.1
   ``coef_last``     late   2     1      -6.3 to -1.6      0      -1.8 to -1.2
   ``coef_q``        early  32    31     -29.6 to -1.9     30     -15.1 to -3.3
   ``coef_q``        late   32    31     -30.8 to +0.5     30     -15.3 to -1.7
   ``coef_ready``    hold   2     2      -11.0 to +29.6    1      -3.9 to +14.2
   ``coef_ready``    setup  2     2      -80.4 to -75.7    2      -44.6 to -35.8
   ``core_rst_n``    setup  2     2      -34.6 to -28.7    2      -20.8 to -17.1
   ``reg_addr``      hold   20    10     -0.1 to +12.3     3      -2.1 to +7.2
   ``reg_addr``      setup  20    8      -13.3 to +2.6     4      -7.9 to +2.6
   ``reg_error``     early  2     2      -13.5 to -12.7    2      -6.6 to -5.4
   ``reg_error``     late   2     2      -15.4 to -15.4    2      -7.5 to -6.8
   ``reg_rdata``     early  64    36     -14.4 to +33.3    13     -6.3 to +15.6
   ``reg_rdata``     late   64    38     -15.3 to +35.8    19     -6.6 to +16.7
   ``reg_wdata``     hold   64    17     -19.1 to +8.4     10     -12.2 to +1.6
   ``reg_wdata``     setup  64    16     -7.5 to +23.7     10     -3.5 to +13.8
   ``scan_in``       hold   24    24     -8.3 to +29.1     21     -6.0 to +15.3
   ``scan_in``       setup  24    24     -30.2 to +10.9    22     -17.5 to +6.8
   ================  =====  ====  =====  ================  =====  ================

.. table:: Arcs of the 1250 grade that moved by more than 5 ps from 1.2

   ================  =====  ====  =====  ================  =====  ================
   \                              SS                       FF
   ----------------  -----  ----  -----------------------  -----------------------
   port              check  arcs  moved  change (ps)       moved  change (ps)
   ================  =====  ====  =====  ================  =====  ================
   ``cap_basis_i``   hold   32    32     +13.3 to +54.5    32     +9.2 to +25.5
   ``cap_basis_i``   setup  32    32     -55.9 to -7.6     32     -26.7 to -6.4
   ``cap_basis_q``   hold   32    32     +5.4 to +35.2     32     +5.6 to +20.1
   ``cap_basis_q``   setup  32    27     -30.0 to +1.2     30     -17.6 to -2.3
   ``cap_first``     hold   2     2      +17.0 to +18.9    2      +16.0 to +16.2
   ``cap_first``     setup  2     2      -24.7 to -23.8    2      -18.4 to -18.2
   ``cap_id``        hold   8     7      +5.0 to +16.3     7      +4.5 to +7.7
   ``cap_id``        setup  8     3      -11.5 to +1.4     1      -5.0 to -1.5
   ``cap_job``       early  2     0      +2.0 to +2.4      2      +6.5 to +6.8
   ``cap_job``       late   2     0      -1.8 to -1.0      2      +5.1 to +5.3
   ``cap_req``       early  2     2      +20.0 to +24.6    2      +16.8 to +17.4
   ``cap_req``       late   2     2      +15.9 to +21.9    2      +15.2 to +16.4
   ``cap_req_id``    early  8     4      -0.2 to +18.8     8      +5.5 to +14.3
   ``cap_req_id``    late   8     4      -4.3 to +16.4     4      +4.1 to +13.4
   ``cap_target_i``  hold   32    30     +3.3 to +37.0     28     +3.7 to +20.5
   ``cap_target_i``  setup  32    28     -32.1 to +3.4     28     -18.2 to -0.5
   ``cap_target_q``  hold   32    28     -3.2 to +37.2     26     +0.7 to +20.5
   ``cap_target_q``  setup  32    21     -32.3 to +10.2    15     -18.2 to +2.7
   ``cap_valid``     hold   2     2      -15.6 to -9.5     0      -0.5 to +0.3
   ``cap_valid``     setup  2     2      +5.6 to +12.4     0      -0.6 to -0.2
   ``coef_i``        early  32    20     -22.1 to +1.0     17     -9.9 to +0.5
   ``coef_i``        late   32    26     -25.3 to -0.1     23     -11.9 to -1.1
   ``coef_index``    early  10    10     +5.4 to +12.7     4      +2.6 to +6.9
   ``coef_index``    late   10    6      +3.6 to +11.7     2      +0.9 to +6.0
   ``coef_job``      early  2     1      -6.1 to -3.3      0      -2.1 to -1.4
   ``coef_job``      late   2     2      -11.2 to -7.3     0      -4.9 to -4.1
   ``coef_last``     early  2     2      +8.5 to +10.3     2      +5.2 to +5.3
   ``coef_last``     late   2     2      +9.1 to +11.9     2      +5.8 to +6.2
   ``coef_q``        early  32    26     -24.9 to +7.4     23     -11.3 to +1.1
   ``coef_q``        late   32    28     -28.5 to +7.1     27     -13.8 to +0.4
   ``coef_ready``    hold   2     2      +5.3 to +28.1     1      +2.3 to +17.2
   ``coef_ready``    setup  2     2      -118.6 to -107.1  2      -56.9 to -48.4
   ``core_rst_n``    setup  2     2      -65.0 to -61.3    2      -34.4 to -28.9
   ``reg_ack``       early  2     2      -19.7 to -16.6    2      -7.7 to -6.6
   ``reg_ack``       late   2     2      -21.7 to -18.3    2      -8.4 to -7.4
   ``reg_addr``      hold   20    9      -0.2 to +12.4     0      -2.8 to +4.7
   ``reg_addr``      setup  20    8      -11.9 to +2.3     3      -7.3 to +3.2
   ``reg_error``     early  2     2      -29.3 to -25.5    2      -13.0 to -11.0
   ``reg_error``     late   2     2      -34.3 to -30.3    2      -15.2 to -13.7
   ``reg_rdata``     early  64    57     -28.3 to +10.5    28     -11.9 to +7.9
   ``reg_rdata``     late   64    59     -31.3 to +9.7     34     -13.1 to +7.7
   ``reg_wdata``     hold   64    21     -7.6 to +9.0      1      -5.1 to +2.9
   ``reg_wdata``     setup  64    13     -8.6 to +8.5      5      -5.5 to +5.8
   ``scan_in``       hold   24    22     -11.2 to +31.0    20     -8.0 to +21.3
   ``scan_in``       setup  24    22     -31.5 to +15.7    20     -20.9 to +8.8
   ================  =====  ====  =====  ================  =====  ================

The setup arcs of ``coef_ready`` moved most, because of the RTL change. In
1.2 its worst setup path ended at the sequencer's state
(``u_solver.sequencer.state[0]``), and in 1.3 it ends at registers of the
coefficient port (``u_solver.coef_port``). At SS its setup arc is 73.9 ps in
the 1100 grade and 36.5 ps in the 1250 grade, against 154.3 ps in 1.2, and its
budget slack at SS is 152.5 and 72.5 ps, against 75.1 ps.

The setup arcs of the capture inputs became shorter and their hold arcs
longer in both grades, by up to 44.0 and 39.7 ps at SS in the 1100 grade and
55.9 and 54.5 ps in the 1250 grade. The change was not split between the port
wires, the cells and the clock arrival at the capture registers. The hold
slack of the capture inputs at FF is now 13.7 ps in the 1100 grade and 16.9 ps
in the 1250 grade, against 23.8 ps in 1.2, each counted from the register that
its own view timing picks.

The budget slack of every port group stays positive at both corners in both
grades. The smallest is still the hold slack of the north inputs at FF,
11.9 ps in the 1100 grade and 11.1 ps in the 1250 grade, against 11.4 ps in
1.2. At both corners the setup and late slacks of the ``core_clk`` ports are
73 to 115 ps smaller in the 1250 grade than in the 1100 grade, mainly because
its period is 109 ps shorter while the budgets of the functional ports stay
the same.

Release 1.2
-----------

Release 1.2 was a new implementation of release 1.1 from synthesis, on the
same outline and with the same pins, and with the function of 1.1 at every
port and register. It gave each SRAM clock pin a clock gate of its own and
clocked the output registers of the capture RAMs only in the cycle after a
read. Its abstract LEF was equal to that of 1.1 byte for byte. Its release run
was run 26 (commit fcd69be).

Release 1.1
-----------

Release 1.1 was a functional ECO on the routed database of release 1.0. A
stalled set of a disabled job type is abandoned and recorded in the register
ABANDONED (interface specification, Coefficient bus, Stalls, aborts and
errors). Releases 1.0 and 1.1 are both built by ``make signoff`` on a
checkout of commit 382ad91. Releases 1.2 and 1.3 keep that function.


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
       share of the trunk's swing. In run 29 the worst is 20.7% in the 1100
       grade (``lanes[4].u_mac_lane._0369_``, 0.62 of 3.02 fF), and of the
       6,921 coupled nets 150 are over 10% and 1 over 20%. In the 1250 grade
       the worst is 23.3% (``u_basis_gen._00826_``, 0.29 of 1.25 fF), and of
       the 6,696 coupled nets 176 are over 10% and 4 over 20%.
   * - delay and slew of the trunk itself
     - The block does not drive the trunk. The trunk's coupling to the block
       is given above for the chip's own timing.
   * - flat timing across a hierarchy
     - Does not apply. The block is flat, holds no hardened partition of its
       own, and is the only level of this project, so no boundary inside it
       is timed through an abstract. The eight copies in the chip are timed
       by the chip, from the Liberty views or from the netlist and SPEF.
   * - every testbench run at 800 ps on a netlist
     - Sign-off runs the testbench on the RTL and on the synthesized and
       routed netlists with the core clock at 909 ps in both grades. On the
       routed netlist of the 1250 grade only the sustained workload runs at
       800 ps, in the power check and in the macro clock check of
       ``make signoff``. ``make lockstep`` runs every testbench run at the
       period of each grade, on the RTL only and not on a netlist.
   * - timing, power and IR drop of the SRAMs
     - Estimates, because the kit has typical views alone and no layout.
   * - SRAM layouts in DRC and LVS
     - The kit has no layout of them, so they were black boxes.
   * - devices in LVS
     - The kit has no LVS deck. Sign-off traced the metal and vias of the GDS
       to the cells' pins and extracted no device.
   * - DRC of the whole die
     - The deck ran on 50 of the die's 247 windows. In run 29, 24,278
       markers in the 1100 grade and 23,629 in the 1250 grade, in 14 rules
       that stock blocks break too, were not judged.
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
     - In run 29, 1,296 of 28,797 compare points in the 1100 grade and 1,341
       in the 1250 grade rest on 20,000 random cycles, not on a proof.
   * - clock-domain crossings beyond structure
     - The crossing check reads structure only, and the shift mode was not
       searched. Gray coding, pulse widths and data stability are left to the
       testbench.
   * - glitch power
     - The activity comes from a simulation without cell delays.
   * - separate RC rules for SS and FF
     - One set of RC rules serves both corners.
