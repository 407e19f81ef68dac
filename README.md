# Quarto-ACE

Quarto-ACE is the joint DPD and PIM coefficient engine of one antenna path of an FDD
radio-unit SoC. It captures 1,024 time-aligned I/Q sample pairs from the digital front end,
expands each sample into a 20-term memory-polynomial basis (odd orders 1 to 7, five taps),
accumulates the Gram matrix and the cross-correlation in six complex multiply-accumulate lanes,
and solves the regularized normal equations with one binary32 fused multiply-add (Cholesky and
both substitutions). The 20 coefficients leave on a valid/ready bus to the DPD actuator or the
PIM canceller. Every result is bit-exact against the reference model in `model/`. The block is
hardened flat in ASAP7, with four 256x64 capture RAMs and six 128x64 register-file banks, in four
configurations from one RTL, one testbench and one flow: the macro `quarto_ace` for 1.1 GHz and
`quarto_ace_1250` for 1.25 GHz at the slow corner, on the same outline and pins, the compact
derivative `quarto_ace_compact`, the 1.1 GHz grade on an outline 23% smaller with its pins in
the same order on the same edges, and the memory derivative `quarto_ace_ram128`, the 1.1 GHz
grade with the capture memory in two 256x128 RAMs, on the grade's outline and pins.

![routed memory derivative, M4 to M7](runs/routed_quarto_ace_ram128.png)

The picture is the routed memory derivative (run 37), drawn by `make picture CONFIG=ram128`
with the cells, the macros and the wires on M4 to M7: the two 84 um capture RAMs at the west
edge facing each other across the capture channel, the row of six lane banks across the middle
under the wires, the solver to the east. M7 holds only supply via landings between the reserved
tracks, which are too narrow to show at this scale. `runs/routed_quarto_ace_compact.png` and
`runs/routed_quarto_ace_1250.png` show the compact derivative and the 1250 grade.

## Targets and results

The current release is 1.6 (`doc/release-1.6.rst`), which changes the benches and checks and
not the design: the four configurations have the RTL, netlists and layouts of 1.5. It is signed
off: `make signoff` on a clean checkout of commit 0aa7075 with an empty build folder and an empty
HOME (run 39 in `runs/index.rst`, 89 min) built the four configurations and ended SIGNOFF PASS with
the release bars for each, with every own step passed on all four layouts, the 1250 and ram128
LEFs' pins equal to the 1100 LEF's, supply pins included, the compact LEF's pins in the same
order on the same edges, the capture-path bench's eight cases and the 15 mutant proofs passed.
The synthesized netlists and final DEFs of the four configurations equal those of run 38 (release
1.5), and through it those of runs 30, 33 and 37, byte for byte, so the layout figures below are
those of runs 30, 33 and 37, and the bench, lockstep and mutant figures those of run 39.
The memory derivative's closure is recorded in `runs/ram128.rst`, the mutant draws of 1.6 in
`runs/mutants-1.6.rst`, and the worst paths and IR drop lines of each configuration in
`runs/signoff-excerpt_NAME.rst`. Release 1.5 is rebuilt by `make signoff` on a clean checkout of
commit 42a5128, 1.4 on one of commit 010ccd7, 1.3 on one of commit e7879d6, 1.2 on one of commit
fcd69be, and 1.0 and 1.1 on one of commit 382ad91.

| target | limit (1100 / 1250 / compact / ram128) | 1100 grade (runs 30, 39) | 1250 grade (runs 30, 39) | compact (runs 33, 39) | ram128 (runs 37, 39) | status |
|---|---|---|---|---|---|---|
| bit-exact coefficients, DPD and PIM jobs | every bench run, RTL and netlist | 16 of 16, gate-level 24 of 24 | 16 of 16, gate-level 24 of 24 | 16 of 16, gate-level 24 of 24 | 16 of 16, gate-level 24 of 24 | met |
| pins and registers as in the earlier release | every cycle | lockstep with 1.2 in 12 of 12 runs at 909 ps | lockstep with 1.2 in 12 of 12 runs at 800 ps | the 1100 RTL | lockstep with 1.4 in 18 of 18 runs at 909 ps, a held pair met at aborts, disables and core resets | met (own check, `make lockstep`) |
| held pair at an abort, a disable, a core reset and a restart, and each strike in every cycle position of a capture word | no port or register differs, outcomes as the interface specification states | -- | -- | -- | 8 of 8 cases, both organizations side by side | met (own check, `make capture-cases`) |
| interval between coefficient sets | 48,936 cycles | 42,731 cycles | 42,731 cycles | 42,731 cycles | 42,731 cycles | met |
| power on the workload, SRAMs at 4 mW each | 95 / 103 / 95 / 87 mW | 91.7 mW (estimate) | 99.1 mW (estimate) | 91.7 mW (estimate) | 83.3 mW (estimate) | met |
| core clock setup at SS with 5% OCV | 909 / 800 / 909 / 909 ps, 3% uncertainty | +32.1 ps, shift +226.6 ps | +33.6 ps, shift +184.4 ps | +64.5 ps, shift +292.1 ps | +41.9 ps, shift +173.2 ps | met |
| hold at SS and FF | 8 ps uncertainty | +9.3 ps (FF) | +8.5 ps (FF) | +10.0 ps (FF) | +8.8 ps (FF) | met |
| port budgets, port register skew | absolute budgets; skew within 5% or 30 ps | 10.4 ps skew | 7.0 ps skew | 10.6 ps skew | 8.6 ps skew | met |
| setup and hold with the SoC's trunk on every reserved M7 track | 0 ps, func and shift | func +31.3 / +7.1 ps, shift +222.3 / +10.2 ps | func +35.0 / +8.2 ps, shift +177.4 / +10.8 ps | func +63.4 / +9.3 ps, shift +287.0 / +10.3 ps | func +39.2 / +7.4 ps, shift +162.5 / +12.5 ps | met (own check, `make trunk-timing`) |
| clock-path transition | 85 ps at every pin of the trees | 74.1 ps at SS, 45.0 ps at FF | 73.8 ps at SS, 46.6 ps at FF | 70.2 ps at SS, 56.0 ps at FF | 73.6 ps at SS, 45.7 ps at FF | met (own check, `make clock-report`) |
| modes and scan | func and shift, full scan | 12 chains | 12 chains | 12 chains | 12 chains | met (own check, scan shift) |
| SRAM clocks | an edge only in a cycle that accesses the macro | 16 of 16 pins | 16 of 16 pins | 16 of 16 pins | 14 of 14 pins | met (own check, `make macro-clock`) |
| outline | 23,950 / 23,950 / 18,381.7 / 23,950 um2 | 189.54 x 126.36 um | 189.54 x 126.36 um | 166.05 x 110.70 um | 189.54 x 126.36 um | met |
| pins | as in 1.2; compact: same edges, order, layers and shapes | LEF equal to 1.2's | LEF equal to 1.2's | moved along their edges only | LEF equal to the 1100 grade's | met (`make lef-compare`) |
| routing layers, reserved M7 tracks | signals M1 to M7, every third M7 track free | 0 shapes on the reserved tracks | the same | the same | the same | met |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | Liberty within 3.0 ps of the block | Liberty within 2.2 ps of the block | Liberty within 2.7 ps of the block | Liberty within 2.1 ps of the block | met (own check, `make view-timing`) |
| SLVT share | at most 32% of cells | 4.43% | 8.47% | 6.08% | 3.07% | met |
| static IR drop, SRAMs at 4 mW | at most 3% per rail | VDD 2.06%, VSS 2.50% (estimate) | VDD 2.22%, VSS 2.68% (estimate) | VDD 2.68%, VSS 2.50% (estimate) | VDD 2.06%, VSS 2.50% (estimate) | met |
| utilization, cells and macros over the core | 46% / 46% / 60% / 46% at the floorplan | 53.1% placed | 53.8% placed | 69.4% placed, cells 67.5% of the rows | 53.0% placed, cells 48.7% of the rows | met |
| DRC, LVS | no class beyond a stock block's | 0 judged markers | the same | the same | the same | met |
| placed cells | about 53,000 (estimate) | 52,912 | 54,808 | 53,418 | 52,725 | met |
| mutants, coverage | 85% and 70% of the draws, 90% lines and branches | 27 of 30, 18 of 20; 99.1%, 98.7% | the same RTL and draw | the same RTL and draw | 28 of 30, 17 of 20; 99.1%, 98.7% | met |
| mutant probe draws, seeds 2 to 6 | 26 of 30 and 14 of 20 each | 25, 26, 26, 27, 25 of 30; control 15 of 20 or more | the same RTL | the same RTL | 26, 27, 26, 28, 26 of 30; control 15 of 20 or more | two draws one under, survivors proved or argued (`runs/mutants-1.6.rst`) |
| bench time | 40 s over all runs (sign-off guidance) | 22.0 s over 12 runs | the same bench | the same bench | 25.6 s | met |
| sign-off | SIGNOFF PASS | PASS with `--release`, 28 checks, 12 of 12 own steps | the same | the same | the same | signed off (run 39) |

Power by part (mW, runs 30, 33 and 37): SRAMs at 4 mW 40.00, 40.00, 40.00 and 32.00; lane
banks (Liberty) 30.88, 34.91, 30.72 and 30.95; flip-flops 8.69, 9.93, 8.67 and 8.70; other
cells 7.76, 9.27, 7.90 and 7.53; clock buffers 3.37, 3.98, 3.40 and 3.46; capture RAMs
(Liberty) 0.65, 0.66, 0.65 and 0.36; clock gates 0.34, 0.38, 0.38 and 0.32; total 91.68,
99.13, 91.72 and 83.31, for the 1100 grade, the 1250 grade, the compact derivative and the
memory derivative.

## Closed and open

Closed: the specification and review table (`doc/`), the reference model and its vectors, the
full RTL at six lanes with the coefficient port of 1.3, the testbench with coverage and
mutants, constraints for both modes and every grade, the flow from synthesis to GDS with its
routed ECO stage for all four configurations, the compact floorplan, pins and grid, the
memory derivative's capture organization, floorplan and capture-path bench, the hand-off views
with their checks, the integration notes (`doc/integration.rst`), the mutant draws of both
capture words with the proofs of their survivors, and the release notes of 1.0 to 1.6. The pending list is empty, and
no locked limit was found misstated (the comment of the 1250 power goal gives 98.7 mW where
its arithmetic gives 98.6 mW; the bound of 103 mW stands).

Known weaknesses:

- Hold is thin: +8.5 ps at FF in the 1250 grade (a scan link in the FMA), +9.3 ps in the
  1100 grade (write data of capture RAM 3, an estimate on its typical-only view) and +10.0 ps
  in the compact derivative (a scan link in the solver's operand file), and +7.1 ps in the
  1100 grade with a switching wire on every reserved M7 track. The memory derivative has
  +8.8 ps at FF (a lane's bank read register) and +7.4 ps with the trunk.
- No mutant draw of the sign-off command reached the memory derivative's half select register
  alone; the bad inputs of the capture-path bench and the lockstep cover a swapped half.
- Two probe draws of `quarto_ace` (seeds 2 and 6) catch 25 of 30, one under the bar. Their
  survivors are proved to change no output or argued not to reach the ports, and of the
  survivors of all twelve draws many rest on written arguments alone (the specification's
  Verification section, Surviving mutants). Three proofs hold `test_mode` at 0.
- Review cases that no test covers: a register or core reset while a window read waits, a
  read that meets a solver write of the same word, a flag clear in the cycle of a new event, a
  setup write that meets a capture start, the counters at their ends, error responses
  during a capture or a solve alone, and the half that a capture takes when both halves are
  free (B4 to B8, B15 to B17 and B23 in the review table).
- No run of either bench holds `reg_req` through a core reset and a register reset together:
  the runs that hold a request through a reset hold it through a register reset alone. That
  such a request is served again as a new request (interface specification, Register access
  and resets) is read from the RTL, not tested.
- The compact derivative's VDD drop (2.68%) is 0.6 points over its plan's estimate, because
  its worst point lies at a bank's supply pins, which the estimate did not scale. Its global
  route leaves up to 21 gcell edges over the adjusted capacity (all with free tracks) in the
  strip under the capture RAMs, which detailed routing clears.
- Two hold buffers of the 1250 grade still stand on paths within 60 ps of failing setup,
  where the loads behind them need the delay (`runs/grade-1250.rst`).
- The default draw leaves five survivors, all argued: the FMA's Inf - Inf case, which needs an
  overflow in a substitution of a solve that passes every pivot check, the read register of
  capture RAM 2 after an idle cycle, the write enable of word 30, the solver's error column and
  the register-port bank request without its reset (the specification's verification
  section). Proofs of the error column did not finish.
- A mutant that only leaves an SRAM clock running changes nothing at the ports, so the bench
  cannot catch it. The SRAM clock edge count of `make signoff` does.
- The lockstep check compares the 1.3 RTL with that of 1.2 only in the cases the bench drives
  (24 sets and 7 abandon cycles over the 12 runs), and on the RTL, not on the netlists.
- The sign-off bench runs at 909 ps in all four configurations. At 800 ps the workload runs on the 1250
  netlist for power and for the SRAM clock edge count, and the lockstep runs every bench run on
  the RTL.

Not checked, with the reason:

- Crosstalk glitch noise. The timer has no noise analysis.
- Flat timing across a hierarchy does not apply. The block is flat and the only level of this
  project; the chip times its copies from the Liberty views or from the netlist and SPEF.
- Figures that involve the SRAMs, power included, rest on their typical-only views and are
  estimates. The GDS holds the SRAMs as empty cells, and DRC and LVS took them as black boxes.
- The DRC deck ran on 50 of the die's 247 windows (41 of 204 on the compact outline); LVS
  extracted no device, because the kit
  has no LVS deck; the kit has no antenna rules. Scan sees no SRAM clock edge, so a stuck SRAM
  clock gate escapes scan test. The integration notes list every unchecked item.

## Building and testing

The test command is

    make ci

It runs the bench, coverage and mutants through the sign-off command, the own checks' bad
inputs in `tests/cases/` (those of the sign-off bench's cases and of the mutant proofs among
them) and the capture-path bench once, then for each of the four
configurations side by side: the four-state reset check, the lockstep against the 1.2 RTL (the
1.4 RTL for the memory derivative), the flow from synthesis through detailed placement
with its floorplan, track and flow checks, scan shift, the SRAM clock edge count, the SLVT
share, equivalence of the placed netlist against the RTL and the early sign-off run on the
placed DEF. It ends with a line counting passed and failed steps.

`make` rebuilds every result from the committed files into `build/`. `CONFIG` selects the
configuration: `1100` (the default, `quarto_ace`, 909 ps), `1250` (`quarto_ace_1250`, 800 ps),
`compact` (`quarto_ace_compact`, 909 ps on the compact outline) or `ram128`
(`quarto_ace_ram128`, 909 ps with two 256x128 capture RAMs), which build into `build/NAME`
(`GRADE` is the older name of the variable). `make signoff` builds the four configurations to
GDS and the hand-off views, two side by side, and runs for each the whole sign-off with the
release bars and the project's own checks on the routed layout (reserved tracks in the layout
and in the LEF, trunk timing in both modes, interface timing of the Liberty views, four-state
reset, scan shift, SRAM clock edge count, SLVT share, clock report with the clock-path limit
and its bad inputs, lockstep, equivalence), with a log for each in `build/`. It then compares
the 1250 and ram128 LEFs' pins with the 1100 LEF's for equality and the compact LEF's in the
moved-pins mode, and runs the capture-path bench and the mutant proofs (`make proofs`).
`make mutant-draws` runs the default mutant draw and seeds 2 to 6 for both capture words. `make signoff-ram128` does one configuration.
`make lef-compare LEF_REFERENCE=...` (with `LEF_COMPARE_MODE=positions` for moved pins) and
`make view-arcs-change VIEW_REFERENCE=...` compare the LEF and the view arcs with another
layout, `make power-split` splits the workload's power by part, unit and cell,
`scripts/period_forecast.tcl` times a routed layout at another period, and `make picture` and
`make excerpt` renew the picture and the report excerpts in `runs/` from the last whole
sign-off.

The project needs the installed sign-off command `signoff` (it judges every result; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD for pictures, Verilator, and SBY with Yosys and ABC for
the mutant proofs. Everything that names those
four tools lives in `tools/`. The two whole sign-off runs side by side took about 38 GB of
memory at their peak (run 29).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, review table, integration notes |
| `rtl/` | the RTL, one module per file; `sim/` the project's models of the three SRAM macros |
| `model/` | bit-exact reference model and its unit tests |
| `tb/` | the top-level testbench and the benches of the own checks |
| `tests/` | the vector generator; `tests/cases/` vectors and the checks' bad inputs |
| `constraints/` | one SDC per mode, and the flow's |
| `flow/` | one layout script per stage |
| `scripts/` | the project's own checks and the picture script |
| `signoff/` | the sign-off configurations of the four configurations and their locked limits; `designs/` the memory derivative's view of the RTL |
| `tools/` | the tool layer: make include, synthesis script, hooks, log excerpts |
| `runs/` | the run table and the records of the runs that decided something |
