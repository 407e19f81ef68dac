# Quarto-ACE

Quarto-ACE is the joint DPD and PIM coefficient engine of one antenna path of an FDD
radio-unit SoC. It captures 1,024 time-aligned I/Q sample pairs from the digital front end,
expands each sample into a 20-term memory-polynomial basis (odd orders 1 to 7, five taps),
accumulates the Gram matrix and the cross-correlation in six complex multiply-accumulate lanes,
and solves the regularized normal equations with one binary32 fused multiply-add (Cholesky and
both substitutions). The 20 coefficients leave on a valid/ready bus to the DPD actuator or the
PIM canceller. Every result is bit-exact against the reference model in `model/`. The block is
hardened flat in ASAP7, with four 256x64 capture RAMs and six 128x64 register-file banks, in two
speed grades from one RTL, one testbench and one flow, on the same outline and pins: the macro
`quarto_ace` for 1.1 GHz and `quarto_ace_1250` for 1.25 GHz at the slow corner.

![routed 1250 grade, M4 to M7](runs/routed_quarto_ace_1250.png)

The picture is the routed 1250 grade (run 29), drawn by `make picture GRADE=1250` with the
cells, the macros and the wires on M4 to M7: capture RAMs at the west edge, the six lane banks
across the middle, the solver to the east. M7 holds only supply via landings between the
reserved tracks, which are too narrow to show at this scale.

## Targets and results

The current release is 1.3 (`doc/release-1.3.rst`): the 1.25 GHz grade beside the 1.1 GHz
one, and a change of the coefficient port that keeps `coef_ready` beside the east pins with
every pin and register cycle of 1.2. It is signed off: `make signoff` on a clean checkout of
commit e7879d6 with an empty build folder and an empty HOME (run 30 in `runs/index.rst`) built
both grades side by side and ended SIGNOFF PASS with the release bars for each, with every own
step passed on both layouts and the two LEFs' pins equal. Its final DEFs are those of run 29,
the record run of both grades (layouts of commit 8cca7f0), byte for byte, so the figures below
are those of both runs. The closure is recorded in `runs/grade-1250.rst`, the
worst paths and IR drop lines in `runs/signoff-excerpt_quarto_ace_1250.rst` and
`runs/signoff-excerpt_quarto_ace.rst`. Release 1.2 is rebuilt by `make signoff` on a clean
checkout of commit fcd69be, and releases 1.0 and 1.1 on one of commit 382ad91.

| target | limit (1100 / 1250) | 1.2 (run 26) | 1100 grade (runs 29, 30) | 1250 grade (runs 29, 30) | status |
|---|---|---|---|---|---|
| bit-exact coefficients, DPD and PIM jobs | every bench run, RTL and netlist | 15 of 15, gate-level 22 of 22 | 15 of 15, gate-level 22 of 22 | 15 of 15, gate-level 22 of 22 | met |
| pins and registers as in 1.2 | every cycle | | lockstep with 1.2 in 11 of 11 runs at 909 ps | lockstep with 1.2 in 11 of 11 runs at 800 ps | met (own check, `make lockstep`) |
| interval between coefficient sets | 48,936 cycles | 42,731 cycles | 42,731 cycles | 42,731 cycles | met |
| power on the workload, SRAMs at 4 mW each | 95 / 103 mW | 91.6 mW | 91.7 mW (estimate) | 99.1 mW (estimate) | met |
| core clock setup at SS with 5% OCV | 909 / 800 ps, 3% uncertainty | +49.3 ps, shift +173.0 ps | +32.1 ps, shift +226.6 ps | +33.6 ps, shift +184.4 ps | met |
| hold at SS and FF | 8 ps uncertainty | +8.3 ps (FF) | +9.3 ps (FF) | +8.5 ps (FF) | met |
| port budgets, port register skew | absolute budgets; skew within 5% or 30 ps | 22.4 ps skew | 10.4 ps skew | 7.0 ps skew | met |
| setup and hold with the SoC's trunk on every reserved M7 track | 0 ps, func and shift | func +48.0 / +8.0 ps, shift +156.5 / +11.8 ps | func +31.3 / +7.1 ps, shift +222.3 / +10.2 ps | func +35.0 / +8.2 ps, shift +177.4 / +10.8 ps | met (own check, `make trunk-timing`) |
| clock-path transition | 85 ps at every pin of the trees | 108.3 ps (no limit set) | 74.1 ps at SS, 45.0 ps at FF | 73.8 ps at SS, 46.6 ps at FF | met (own check, `make clock-report`) |
| modes and scan | func and shift, full scan | 12 chains | 12 chains | 12 chains | met (own check, scan shift) |
| SRAM clocks | an edge only in a cycle that accesses the macro | 16 of 16 pins | 16 of 16 pins | 16 of 16 pins | met (own check, `make macro-clock`) |
| outline and pins | as in 1.2 | 189.54 x 126.36 um | LEF equal to 1.2's | LEF equal to 1.2's | met (`make lef-compare`) |
| routing layers, reserved M7 tracks | signals M1 to M7, every third M7 track free | 0 shapes on the reserved tracks | the same | the same | met |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | Liberty within 2.6 ps of the block | Liberty within 3.0 ps of the block | Liberty within 2.2 ps of the block | met (own check, `make view-timing`) |
| SLVT share | at most 32% of cells | 1.07% | 4.43% | 8.47% | met |
| static IR drop, SRAMs at 4 mW | at most 3% per rail | VDD 2.06%, VSS 2.50% | VDD 2.06%, VSS 2.50% (estimate) | VDD 2.22%, VSS 2.68% (estimate) | met |
| DRC, LVS | no class beyond a stock block's | 0 judged markers | the same | the same | met |
| placed cells | about 53,000 (estimate) | 52,949 | 52,912 | 54,808 | met |
| mutants, coverage | 85% and 70% of the draws, 90% lines and branches | 27 of 30, 18 of 20; 98.8%, 98.5% | 27 of 30, 18 of 20; 98.8%, 98.5% | the same RTL and draw | met |
| sign-off | SIGNOFF PASS | PASS with `--release` | PASS with `--release`, 28 checks, 12 of 12 own steps | PASS with `--release`, 28 checks, 12 of 12 own steps | signed off (run 30) |

Power by part (mW, run 29): SRAMs at 4 mW 40.00 and 40.00; lane banks (Liberty) 30.88 and
34.91; flip-flops 8.69 and 9.93; other cells 7.76 and 9.27; clock buffers 3.37 and 3.98;
capture RAMs (Liberty) 0.65 and 0.66; clock gates 0.34 and 0.38; total 91.68 and 99.13, for
the 1100 and the 1250 grade.

## Closed and open

Closed: the specification and review table (`doc/`), the reference model and its vectors, the
full RTL at six lanes with the coefficient port of 1.3, the testbench with coverage and
mutants, constraints for both modes and both grades, the flow from synthesis to GDS with its
routed ECO stage, the hand-off views with their checks, the integration notes
(`doc/integration.rst`) and the release notes of 1.0 to 1.3. The pending list is empty, and
no locked limit was found misstated (the comment of the 1250 power goal gives 98.7 mW where
its arithmetic gives 98.6 mW; the bound of 103 mW stands).

Known weaknesses:

- Hold is thin: +8.5 ps at FF in the 1250 grade (a scan link in the FMA) and +9.3 ps in the
  1100 grade (write data of capture RAM 3, an estimate on its typical-only view), and +7.1 ps
  in the 1100 grade with a switching wire on every reserved M7 track.
- Two hold buffers of the 1250 grade still stand on paths within 60 ps of failing setup,
  where the loads behind them need the delay (`runs/grade-1250.rst`).
- One mutant survives the bench: the FMA's Inf - Inf case, which needs an overflow in a
  substitution of a solve that passes every pivot check (the specification's verification
  section). A probe draw with seed 2 catches 25 of 30, under the bar of 26, because its five
  survivors cannot be shown at the ports.
- A mutant that only leaves an SRAM clock running changes nothing at the ports, so the bench
  cannot catch it. The SRAM clock edge count of `make signoff` does.
- The lockstep check compares the 1.3 RTL with that of 1.2 only in the cases the bench drives
  (21 sets and 7 abandon cycles over the 11 runs), and on the RTL, not on the netlists.
- The sign-off bench runs at 909 ps in both grades. At 800 ps the workload runs on the 1250
  netlist for power and for the SRAM clock edge count, and the lockstep runs every bench run on
  the RTL.
- The clock report gives the insertion delay of only one of the two clock pins of each bank.
- The bench took about 50 s of simulation over all runs, over the 40 s guidance.

Not checked, with the reason:

- Crosstalk glitch noise. The timer has no noise analysis.
- Flat timing across a hierarchy does not apply. The block is flat and the only level of this
  project; the chip times its copies from the Liberty views or from the netlist and SPEF.
- Figures that involve the SRAMs, power included, rest on their typical-only views and are
  estimates. The GDS holds the SRAMs as empty cells, and DRC and LVS took them as black boxes.
- The DRC deck ran on 50 of the die's 247 windows; LVS extracted no device, because the kit
  has no LVS deck; the kit has no antenna rules. Scan sees no SRAM clock edge, so a stuck SRAM
  clock gate escapes scan test. The integration notes list every unchecked item.

## Building and testing

The test command is

    make ci

It runs the bench, coverage and mutants through the sign-off command and the own checks' bad
inputs in `tests/cases/` once, then for each speed grade side by side: the four-state reset
check, the lockstep against the 1.2 RTL, the flow from synthesis through detailed placement
with its floorplan, track and flow checks, scan shift, the SRAM clock edge count, the SLVT
share, equivalence of the placed netlist against the RTL and the early sign-off run on the
placed DEF. It ends with a line counting passed and failed steps.

`make` rebuilds every result from the committed files into `build/`. `GRADE=1100` (the
default, `quarto_ace`, 909 ps) or `GRADE=1250` (`quarto_ace_1250`, 800 ps) selects the grade,
which builds into `build/quarto_ace` or `build/quarto_ace_1250`. `make signoff` builds both
grades side by side to GDS and the hand-off views, and runs for each the whole sign-off with
the release bars and the project's own checks on the routed layout (reserved tracks in the
layout and in the LEF, trunk timing in both modes, interface timing of the Liberty views,
four-state reset, scan shift, SRAM clock edge count, SLVT share, clock report with the
clock-path limit, lockstep, equivalence), with a log for each grade in `build/`, and then
compares the pins of the two LEFs. `make signoff-1250` does one grade.
`make lef-compare LEF_REFERENCE=...` and `make view-arcs-change VIEW_REFERENCE=...` compare
the LEF and the view arcs with an earlier release, `make power-split` splits the workload's
power by part, unit and cell, `scripts/period_forecast.tcl` times a routed layout at another
period, and `make picture` and `make excerpt` renew the picture and the report excerpts in
`runs/` from the last whole sign-off.

The project needs the installed sign-off command `signoff` (it judges every result; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD for pictures and Verilator. Everything that names those
four tools lives in `tools/`. The two whole sign-off runs side by side took about 38 GB of
memory at their peak (run 29).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, review table, integration notes |
| `rtl/` | the RTL, one module per file; `sim/` the project's models of the two SRAM macros |
| `model/` | bit-exact reference model and its unit tests |
| `tb/` | the top-level testbench and the benches of the own checks |
| `tests/` | the vector generator; `tests/cases/` vectors and the checks' bad inputs |
| `constraints/` | one SDC per mode, and the flow's |
| `flow/` | one layout script per stage |
| `scripts/` | the project's own checks and the picture script |
| `signoff/` | the sign-off configurations of both grades and their locked limits |
| `tools/` | the tool layer: make include, synthesis script, hooks, log excerpts |
| `runs/` | the run table and the records of the runs that decided something |
