# memory derivative: the 1.1 GHz grade with the capture memory in two 256x128 single-port
# SRAMs instead of four 256x64, on the grade's outline and pins; eight SRAMs in all
kind = "block"
kit = "asap7"
# planned 53,000 placed cells; synthesized logic cells may reach 1.5 times this,
# twice the plan, because synthesis settings alone move the count by half
cells = 70700

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counted at 4 mW for the drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

# crossing data settles within one core period, the shortest synchronizer latency
[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# west edge: the front end abuts
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# east edge: the actuators sit farther along the path
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# north edge: register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every other port and mode, scan ports among them
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "lanes"
value = "bench_lanes"
min = 4
max = 6

# one coefficient set per accumulation time plus 9,000 cycles, both jobs alternating.
# An accumulation takes ceil(230 / lanes) cycles per sample: 58, 46 and 39 at four, five
# and six lanes. Formulas have no ceil, so the quadratic through those three points
# stands in for it, exact over the lane range of the goal above.
[[goal]]
figure = "set_overhead_cycles"
value = "bench_set_cycles - 1024 * (2.5 * bench_lanes ** 2 - 34.5 * bench_lanes + 156)"
max = 9000

# the 1.1 GHz grade's outline, fixed at its RTL freeze: 1.5:1 at 46% starting utilization on
# whole row pairs, 189.54 x 126.36 um, so that the derivative takes the grade's place
[[goal]]
figure = "die_area_um2"
min = 23950
max = 23951

# block power on the workload, over the whole run, with every SRAM clock gated to the
# cycles that access it: eight SRAMs at 4 mW instead of ten take 8 mW off the 1.1 GHz
# grade's 91.7 mW, and 87 mW leaves 3.3 mW for the changed capture path
[[goal]]
figure = "power_mw"
max = 87
