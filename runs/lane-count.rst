==========
Lane count
==========

The plan leaves LANES at four to six and asks for the value that comes nearest 53,000 placed
cells. The first full synthesis and placement were run at every lane count on the same RTL
(commit 595b320 with only the LANES default changed), through detailed placement with ideal
clocks, before the clock tree and repair.

.. table::

   =====  ===========  ==========  ==================  ======================
   lanes  synthesized  flip-flops  placed (with taps)  accumulation a sample
   =====  ===========  ==========  ==================  ======================
   4      --           --          40,081              58 cycles
   5      39,105       8,448       44,208              46 cycles
   6      42,271       9,170       47,680              39 cycles
   =====  ===========  ==========  ==================  ======================

The five- and six-lane rows are runs 1 and 3; the four-lane count comes from a run of the same
flow and settings whose synthesis report was not kept.

By unit at five lanes (synthesis report of run 1): solver 11,154 cells, basis generator 7,176,
crossbar 4,567, each lane about 2,460, capture 1,301, job arbiter 1,167, register units 1,412.
The plan estimated 47,600 synthesized cells at five lanes; the datapath came out smaller and the
solver larger (its operand file and read buffers).

The clock tree, hold buffers and timing repair add to the placed count: at five lanes the
placed block would stay near 47,000 to 48,000 cells, at six near 51,000 to 52,000. Six lanes is
therefore nearest the plan, and LANES = 6 was set in commit de5281c. The count after the clock
tree and routing replaces these estimates in the run table.

Six lanes also shortens a job: the workload run of the bench measured 42,731 cycles between
coefficient sets (limit 1,024 x 39 + 9,000 = 48,936), against 49,901 at five lanes (limit
56,104).
