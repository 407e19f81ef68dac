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

The block is signed off: the whole sign-off run ends SIGNOFF PASS and every own step of
`make signoff` passes. Figures are from the release run, run 14 in `runs/index.rst`: `make
signoff` and `signoff run signoff/quarto_ace.toml --release` on a clean checkout of commit
7244bf6 with an empty build folder. It rebuilt the layout of run 13 (commit 2b001bd, recorded
in `runs/signoff.csv`) exactly, with the same final DEF and Liberty views, and every figure
below is the same in both runs unless the row names another source. Worst paths and IR drop
lines are in `runs/signoff-excerpt.rst`.

| target | limit | measured | status |
|---|---|---|---|
| bit-exact coefficients, DPD and PIM jobs | every bench run, RTL and netlist | 13 of 13 bench items, gate-level runs 18 of 18 | met |
| lanes | 4 to 6 | 6 | met |
| interval between coefficient sets | 1,024 x 39 + 9,000 = 48,936 cycles | 42,731 cycles, 2,795 over the accumulation time (bench workload run) | met |
| core clock setup at SS with 5% OCV, both modes | 909 ps, 27.3 ps uncertainty | worst slack +22.4 ps (func, basis generator order-7 product) | met |
| hold at SS and FF | 8 ps uncertainty | worst slack +5.8 ps (FF, capture RAM write data, estimate) | met |
| port budgets (west 320 ps, east 410 ps, north 2.0 ns), port register skew | from the mean clock arrival, within 5% | 9.3 ps worst port register skew at SS | met |
| setup and hold with the SoC's trunk on every reserved M7 track | 0 ps, func and shift | func +20.4 ps setup at SS, +4.4 ps hold at FF; shift +173.9 / +10.4 ps | met (own check, `make trunk-timing`) |
| modes and scan | func and shift, 12 chains | 12 chains, shift simulation through all of them passes | met |
| outline | 1.5:1 at 46% starting utilization | 189.54 x 126.36 um (sign-off goal), 53.0% placed | met |
| routing layers, reserved M7 tracks | signals M1 to M7, every third M7 track free | signals M2 to M6, 0 signal and 0 supply shapes on the reserved tracks, none in the LEF | met |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | Liberty arcs within 1.9 ps of the block at every port | met (own check, `make view-timing`) |
| SLVT share | at most 32% of cells | 0.78% of the final netlist | met |
| static IR drop, SRAMs at 4 mW | at most 3% per rail | VDD 2.27%, VSS 2.73% (estimate: typical-only SRAM views) | met |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS passes | met |
| placed cells | about 53,000 (estimate) | 52,587 | met |
| mutants, coverage | 85% and 70% of the draws, 90% lines and branches | 27 of 30 and 18 of 20; 98.8% lines, 98.5% branches | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with and without `--release`, 29 checks pass, 9 of 9 own steps pass | signed off |

## Closed and open

Closed: the specification and review table (`doc/`), the reference model and its vectors, the
full RTL at six lanes (frozen at de5281c), the testbench with coverage and mutants,
constraints for both modes, the flow from synthesis to GDS with its ECO stage, the hand-off
views with their checks, the integration notes (`doc/integration.rst`) and the release notes
(`doc/release-1.0.rst`). The pending list is empty.

Known weaknesses:

- Hold margins are thin: +5.8 ps at FF in the block, +4.4 ps with a switching wire on every
  reserved M7 track. The worst path ends at a capture RAM input, whose view is typical only.
- One mutant survives the bench: the FMA's Inf - Inf case, which needs an overflow in a
  substitution of a solve that passes every pivot check. No vector or search reached it, and
  no argument excludes it (the specification's verification section). The other survivors are
  argued equivalent or unreachable there. A probe draw with seed 2 catches 25 of 30, under the
  bar of 26, because its five survivors cannot be shown at the ports.
- The root wire of the core clock tree reached 95 ps of slew at its far end at SS in the
  layout of run 11 (not measured since), where no limit applies because it is not a clock pin.

Not checked, with the reason:

- Crosstalk glitch noise. The timer has no noise analysis. The largest share of a net's
  capacitance that couples to the trunk is 23.7% (1.56 of 6.61 fF, run 13), which bounds a
  glitch on a quiet net at 0.15 V of a 0.63 V trunk swing.
- Flat timing across a hierarchy does not apply. The block is flat, holds no hardened
  partition, and is the only level of this project. The chip times its eight copies from the
  Liberty views or from the netlist and SPEF.
- Figures that involve the SRAMs rest on their typical-only views and are estimates. The GDS
  holds the SRAMs as empty cells, and DRC and LVS took them as black boxes.
- The DRC deck ran on 50 of the die's 247 windows; LVS extracted no device, because the kit
  has no LVS deck; the kit has no antenna rules. The integration notes list every unchecked
  item.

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
layout (reserved tracks in the layout and in the LEF, trunk timing in both modes, interface
timing of the Liberty views, four-state reset, scan shift, SLVT share, clock report). `make
picture` and `make excerpt` renew the picture and the report excerpts in `runs/` from the last
whole sign-off.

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
