============================
Quarto-ACE integration notes
============================

Quarto-ACE is the DPD and PIM coefficient engine of one antenna path, hardened
flat in ASAP7 as the macro ``quarto_ace``. The SoC places eight of them. Each
takes sample pairs from the digital front end on its west edge, sends
coefficient sets to the DPD actuator and the PIM canceller on its east edge,
and is set up through a register port on its north edge. The ports, registers
and protocols are given in the interface specification.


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

Each Liberty view is written with only its own corner loaded, from the
extracted parasitics and the functional constraints without their input
driving cell, so no arc carries the driver that the block's constraints
assume. The kit has only a typical Liberty view of the SRAM macros, so every
arc that passes through a capture RAM or a bank is an estimate.


Pins
====

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 88

   * - edge
     - ports
   * - west
     - ``cap_valid``, ``cap_first``, ``cap_id``, ``cap_basis_i``,
       ``cap_basis_q``, ``cap_target_i``, ``cap_target_q``, ``cap_req``,
       ``cap_job``, ``cap_req_id``
   * - east
     - ``coef_valid``, ``coef_job``, ``coef_index``, ``coef_last``,
       ``coef_i``, ``coef_q``, ``coef_ready``
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_error``, ``reg_rdata``
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``

The west and east pins are on M4, and the north and south pins on M5. The west
pins lie outside the capture RAM stack and its halo, below y = 17.44 um and
above y = 109.472 um. The north pins lie in the middle half of the edge.
``core_rst_n``, ``scan_en`` and ``test_mode`` lie within 20 um of the middle of
the south edge. The scan pins of chains 0 to 10 are spread along the south
edge, each under the strip of the block where its chain is stitched, and those
of chain 11 sit 3 um either side of ``core_clk``. ``core_clk`` enters at the
middle of the south edge and ``reg_clk`` at the middle of the north edge. The
block's signal routing uses M2 to M6, and its clock routing M4 to M6.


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
The block meets setup and hold with a switching wire on every reserved track
(plan review, finding S5).


Power
=====

The supply pins are the block's vertical M9 straps, 25 for VDD and 25 for VSS,
1.6 um wide at a pitch of 7.488 um. The first VDD strap is centred at
x = 3.344 um from the west edge of the macro, and each VSS strap lies 2.688 um
east of a VDD strap. The block's grid below them uses horizontal M8 straps and
M1 and M2 rails. No supply strap of the block runs on M3 to M7. The chip grid
must connect every M9 strap. The abstract LEF also lists the rails and the M8
straps as ports of VDD and VSS, and the supply shapes reach 40 nm beyond the
north and south edges.

The static IR drop of the block is at most 3% of the supply on each rail,
measured from its M9 pins with each SRAM counted at 4 mW. This is the block's
share only. The drop of the chip grid down to the M9 pins adds to it and must
be budgeted by the chip team.


Clocks and budgets
==================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 25 55

   * - clock
     - period
     - notes
   * - ``core_clk``
     - 909 ps, 10 ns in shift
     - setup at SS, hold at SS and FF, 5% OCV
   * - ``reg_clk``
     - 5 ns, 10 ns in shift
     - asynchronous to ``core_clk``

The port budgets are the delays allowed outside the block, counted from the
clock edge at the port registers. The west edge has 320 ps each way, because
the front end abuts the macro. The east edge has 410 ps each way, because the
actuators sit farther along the path. The register port has 2.0 ns each way.
Every other port, and every port in the shift mode, has 30% of the period.
The clock latency inside the macro is given in the Liberty views.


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
of cycles, and the plan assumes 491.52 Msps.

Coefficient consumers
---------------------

The DPD actuator and the PIM canceller share the coefficient bus and must
select their sets by ``coef_job``. ``coef_ready`` goes from the pin to the
load enable of the coefficient output registers without a flip-flop, so the
consumer must drive it from a flip-flop within the 410 ps budget. A consumer
that holds ``coef_ready`` low for a long time stalls both job types. A set
that ends without ``coef_last``, which happens only at a core reset, must be
discarded.

Register master
---------------

The register master must follow the four-phase protocol and wait for
``reg_ack`` after every request. An access that meets a core reset ends with
``reg_error`` = 1.

Resets
------

``core_rst_n`` and ``reg_rst_n`` can be asserted asynchronously, and each must
be held for the minimum length given in the interface specification (section
Minimum reset length), with both clocks running.


Scan
====

The block has 12 scan chains on ``scan_in`` and ``scan_out``, chains 0 to 10
on ``core_clk`` and chain 11 on ``reg_clk``, and the chains invert. In the
shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. ``test_mode`` must be 0 in functional use.
