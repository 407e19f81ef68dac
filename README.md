# Quarto-ACE

Quarto-ACE is the joint DPD and PIM coefficient engine of one antenna path of an FDD
radio-unit SoC. It captures 1,024 time-aligned I/Q sample pairs from the digital front end,
expands each sample into a 20-term memory-polynomial basis (odd orders 1 to 7, five taps),
accumulates the Gram matrix and the cross-correlation in six complex multiply-accumulate lanes,
and solves the regularized normal equations with one binary32 fused multiply-add (Cholesky and
both substitutions). The 20 coefficients leave on a valid/ready bus to the DPD actuator or the
PIM canceller. Every result is bit-exact against the reference model in `model/`. The block is
hardened flat in ASAP7 as the macro `quarto_ace` for 1.1 GHz at the slow corner, with four
256x64 capture RAMs and six 128x64 register-file banks.

![routed block, M4 to M7](runs/routed.png)

The picture is the routed block of the run recorded in `runs/signoff.csv`, drawn by
`make picture` with the cells, the macros and the wires on M4 to M7: capture RAMs at the west
edge, the six lane banks across the middle, the solver to the east. M7 holds only supply via
landings between the reserved tracks, which are too narrow to show at this scale.

## Targets and results

Figures are from the whole sign-off run on commit 367ba35 (run 11 in `runs/index.rst`,
recorded in `runs/signoff.csv`) unless the row names another source.

| target | limit | measured | status |
|---|---|---|---|
| bit-exact coefficients, DPD and PIM jobs | every bench run | 12 of 12 bench items, gate-level runs 16 of 16 | met |
| lanes | 4 to 6 | 6 | met |
| interval between coefficient sets | 1,024 x 39 + 9,000 = 48,936 cycles | 42,731 cycles, 2,795 over the accumulation time (bench workload run) | met |
| core clock setup at SS with 5% OCV, both modes | 909 ps, 27.3 ps uncertainty | worst slack +27.4 ps | met |
| hold at SS and FF | 8 ps uncertainty | worst slack +7.2 ps | met |
| port budgets (west 320 ps, east 410 ps, north 2.0 ns), port register skew | from the mean clock arrival, within 5% | 9.2 ps worst port register skew at SS | met |
| setup and hold with the SoC's trunk on every reserved M7 track | 0 ps | +28.4 ps setup at SS, +5.2 ps hold at FF | met (own check, `make trunk-timing`) |
| modes and scan | func and shift, 12 chains | 12 chains, shift simulation through all of them passes | met |
| outline | 1.5:1 at 46% starting utilization | 189.54 x 126.36 um, 46.1% at freeze, 53.3% placed | met |
| routing layers, reserved M7 tracks | signals M1 to M7, every third M7 track free | signals M2 to M6, 0 signal and 0 supply shapes on the reserved tracks | met |
| SLVT share | at most 32% of cells | under 1% of the final netlist | met |
| static IR drop, SRAMs at 4 mW | at most 3% per rail | VDD 2.27%, VSS 2.73% (estimate: typical-only SRAM views) | met |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS passes | met |
| placed cells | about 53,000 (estimate) | 53,160 | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, the locked goal on the set interval stays open | not signed off |

## Closed and open

Closed: the specification and review table (`doc/`), the reference model and its vectors, the
full RTL at six lanes (frozen), the testbench with coverage and mutants, constraints for both
modes, the flow from synthesis to GDS with its ECO stage and hand-off views, and every check of
the whole sign-off run but one.

Open: the block is not signed off yet. The last whole sign-off run (run 11) predates the
corrected locked limits, in which the goal on the set interval no longer uses `ceil()` and the
outline is a goal of its own; the pending list is now empty. Not checked: shift mode with the
trunk wires and crosstalk noise on quiet nets. Flat timing across a hierarchy does not apply,
because the block is flat and is the only level of this project. Figures that involve the
SRAMs rest on their typical-only views and are estimates.

## Building and testing

The test command is

    make ci

It runs the bench, coverage and mutants through the sign-off command,
the project's own checks (four-state reset check, scan shift, SLVT share, floorplan and track
checks, each also shown to fail on its bad inputs in `tests/cases/`), the flow from synthesis
through detailed placement, equivalence of the placed netlist against the RTL, and the early
sign-off run on the placed DEF. It ends with a line counting passed and failed steps. `make`
rebuilds every result from the committed files into `build/`; `make signoff` rebuilds to GDS
and the hand-off views and runs the whole sign-off with the project's own checks on the routed
layout (reserved tracks, trunk timing, four-state reset, scan shift, SLVT share, clock report).

The project needs the installed sign-off command `signoff` (it judges every result; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD for pictures and Verilator. Everything that names those
four tools lives in `tools/`.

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
| `signoff/` | the sign-off configuration and the locked limits |
| `tools/` | the tool layer: make include, synthesis script, hooks, log excerpts |
| `runs/` | the run table and the records of the runs that decided something |
