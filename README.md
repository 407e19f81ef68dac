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

The picture is the routed 1.2 block (run 26), drawn by `make picture` with the cells, the
macros and the wires on M4 to M7: capture RAMs at the west edge, the six lane banks across the
middle, the solver to the east. M7 holds only supply via landings between the reserved tracks,
which are too narrow to show at this scale.

## Targets and results

The current release is 1.2 (`doc/release-1.2.rst`): a new implementation of release 1.1 from
synthesis, on the same outline and pins, with every SRAM clock gated to the cycles that access
it. It is signed off: `make signoff` on a clean checkout of commit fcd69be with an empty
build folder (run 26 in `runs/index.rst`) ended SIGNOFF PASS with the release bars and passed
every own step. Worst paths and IR drop lines are in `runs/signoff-excerpt.rst`, and the power
runs in `runs/power-1.2.rst`. Releases 1.0 and 1.1 are rebuilt and signed off by `make signoff`
on a clean checkout of commit 382ad91 (`doc/release-1.1.rst`). The commits after fcd69be change
checks and documents only: the flow check of the placed design, which CI runs, and the shared
steps of the simulation checks, which passed again on the identical layout of run 25.

| target | limit | 1.1 (run 19) | 1.2 (run 26) | status |
|---|---|---|---|---|
| bit-exact coefficients, DPD and PIM jobs | every bench run, RTL and netlist | 15 of 15 bench items, gate-level 22 of 22 | 15 of 15 bench items, gate-level 22 of 22 | met |
| lanes | 4 to 6 | 6 | 6 | met |
| interval between coefficient sets | 1,024 x 39 + 9,000 = 48,936 cycles | 42,731 cycles | 42,731 cycles | met |
| power on the workload, SRAMs at 4 mW each | at most 95 mW | 109.6 mW | 91.6 mW (estimate) | met |
| core clock setup at SS with 5% OCV, both modes | 909 ps, 27.3 ps uncertainty | +22.4 ps (func), shift +181.2 ps | +49.3 ps (func), shift +173.0 ps | met |
| hold at SS and FF | 8 ps uncertainty | +5.8 ps (FF, capture RAM write data, estimate) | +8.3 ps (FF, capture RAM 1 input, estimate) | met |
| port budgets, port register skew | from the mean clock arrival, within 5% of the period or 30 ps | 9.4 ps skew at SS | 22.4 ps skew | met |
| setup and hold with the SoC's trunk on every reserved M7 track | 0 ps, func and shift | func +20.4 / +4.4 ps, shift +173.9 / +10.4 ps | func +48.0 / +8.0 ps, shift +156.5 / +11.8 ps | met (own check, `make trunk-timing`) |
| modes and scan | func and shift, full scan | 12 chains, chain 7 827 | 12 chains, longest 826, all 9,172 flip-flops on chains | met (own check, scan shift) |
| SRAM clocks | an edge only in a cycle that accesses the macro | every pin in every cycle | 16 of 16 pins, edges equal to enabled cycles | met (own check, `make macro-clock`) |
| outline and pins | 1.5:1 at 46% starting utilization; pins as in 1.1 | 189.54 x 126.36 um, 53.0% placed | the same outline, 53.3% placed; LEF equal to 1.1's | met |
| routing layers, reserved M7 tracks | signals M1 to M7, every third M7 track free | M2 to M6, 0 shapes on the reserved tracks | the same | met |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | Liberty within 1.9 ps of the block | Liberty within 2.6 ps of the block; LEF equal to 1.1, SDC but for the reference register | met (own check, `make view-timing`) |
| SLVT share | at most 32% of cells | 0.79% | 1.07% | met |
| static IR drop, SRAMs at 4 mW | at most 3% per rail | VDD 2.27%, VSS 2.73% (estimate) | VDD 2.06%, VSS 2.50% (estimate) | met |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS passes | the same | met |
| placed cells | about 53,000 (estimate) | 52,629 | 52,949 | met |
| mutants, coverage | 85% and 70% of the draws, 90% lines and branches | 27 of 30, 18 of 20; 98.8%, 98.5% | 27 of 30, 18 of 20; 98.8%, 98.5% | met |
| sign-off | SIGNOFF PASS | PASS with `--release`, 30 checks | PASS with `--release`, 28 checks, 11 of 11 own steps | signed off |

## Closed and open

Closed: the specification and review table (`doc/`), the reference model and its vectors, the
full RTL at six lanes with the release 1.1 change and the SRAM clock gates of 1.2, the
testbench with coverage and mutants, constraints for both modes, the flow from synthesis to
GDS with its timing ECO stage, the hand-off views with their checks, the integration notes
(`doc/integration.rst`) and the release notes of 1.0, 1.1 and 1.2. The pending list is empty.

Known weaknesses:

- Hold is thin: +8.3 ps at FF in the block, on a capture RAM input whose view is typical
  only, and +8.0 ps with a switching wire on every reserved M7 track.
- One mutant survives the bench: the FMA's Inf - Inf case, which needs an overflow in a
  substitution of a solve that passes every pivot check. No vector or search reached it, and
  no argument excludes it (the specification's verification section). The other survivors are
  argued equivalent or unreachable there. A probe draw with seed 2 catches 25 of 30, under the
  bar of 26, because its five survivors cannot be shown at the ports.
- A mutant that only leaves an SRAM clock running changes nothing at the ports, so the bench
  cannot catch it. The SRAM clock edge count of `make signoff` does; no mutant of either draw
  falls there.
- The setup arc of `coef_ready` in the SS view came out 5.1 ps over the block in the layout of
  run 24, beyond the 5 ps that the view check allows, and within it in run 26. The view reads
  that arc about 1.7% of its data path slow; the cause was not found. It is pessimistic for
  the chip.
- The clock-to-output arcs of the east outputs grew by up to 49 ps at SS against 1.1, because
  each coefficient output register drives its pin through one inverter; every output keeps
  over 300 ps of its budget. The integration notes list every arc that moved by more than
  5 ps.
- The worst clock tree slew is 108.3 ps at SS and 51.1 ps at FF (84.1 and 62.1 ps in 1.1), at
  the output of the ICGx3 of capture RAM 2, which drives its 25 fF pin. The constraints set no
  clock slew limit, and sign-off's clock check passes. The clock report gives the insertion
  delay of only one of the two clock pins of each bank.
- The bench took 52.7 s of simulation over all runs, over the 40 s guidance. Sign-off notes it
  and judges no time.

Not checked, with the reason:

- Crosstalk glitch noise. The timer has no noise analysis.
- Flat timing across a hierarchy does not apply. The block is flat, holds no hardened
  partition, and is the only level of this project. The chip times its eight copies from the
  Liberty views or from the netlist and SPEF.
- Figures that involve the SRAMs, power included, rest on their typical-only views and are
  estimates. The GDS holds the SRAMs as empty cells, and DRC and LVS took them as black boxes.
- The DRC deck ran on 50 of the die's 247 windows; LVS extracted no device, because the kit
  has no LVS deck; the kit has no antenna rules. Scan sees no SRAM clock edge, so a stuck SRAM
  clock gate escapes scan test. The integration notes list every unchecked item.

## Building and testing

The test command is

    make ci

It runs the bench, coverage and mutants through the sign-off command, the project's own
checks (four-state reset check, scan shift, SRAM clock edge count, SLVT share, floorplan,
track and LEF pin checks, each also shown to fail on its bad inputs in `tests/cases/`), the
flow from synthesis through detailed placement, equivalence of the placed netlist against the
RTL, and the early sign-off run on the placed DEF. It ends with a line counting passed and
failed steps. `make` rebuilds every result from the committed files into `build/`; `make
signoff` rebuilds the layout to GDS and the hand-off views, and runs the whole sign-off with
the release bars and the project's own checks on the routed layout (reserved tracks in the
layout and in the LEF, trunk timing in both modes, interface timing of the Liberty views,
four-state reset, scan shift, SRAM clock edge count, SLVT share, clock report, equivalence).
`make lef-compare LEF_REFERENCE=...` and `make view-arcs-change VIEW_REFERENCE=...` compare
the LEF and the view arcs with an earlier release, `make power-split` splits the workload's
power by part, unit and cell, and `make picture` and `make excerpt` renew the picture and the
report excerpts in `runs/` from the last whole sign-off.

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
