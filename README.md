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

The picture is the routed 1.0 block (run 13, rebuilt exactly in run 19), drawn by
`make picture` with the cells, the macros and the wires on M4 to M7: capture RAMs at the west
edge, the six lane banks across the middle, the solver to the east. M7 holds only supply via
landings between the reserved tracks, which are too narrow to show at this scale. The 1.1
layout adds 42 cells in its fill and looks the same at this scale.

## Targets and results

The current release is 1.1 (`doc/release-1.1.rst`): a functional ECO on the routed 1.0
database that abandons a stalled set of a disabled job type and records it in the register
ABANDONED. Release 1.0 (`doc/release-1.0.rst`) is still rebuilt exactly by the same
checkout. Both are signed off: each configuration ends SIGNOFF PASS and every own step of
`make signoff` passes on both layouts. Figures are from the release run, run 19 in
`runs/index.rst`: `make signoff` on a clean checkout of commit fc7bda0 with an empty build
folder, which signed off 1.0 with `signoff/quarto_ace.toml` and 1.1 with
`signoff/quarto_ace_eco.toml --release`. Worst paths and IR drop lines are in
`runs/signoff-excerpt.rst` (1.0) and `runs/signoff-excerpt-1.1.rst`, and the ECO runs in
`runs/eco-1.1.rst`.

| target | limit | 1.0 | 1.1 | status |
|---|---|---|---|---|
| bit-exact coefficients, DPD and PIM jobs | every bench run, RTL and netlist | 13 of 13 bench items, gate-level 18 of 18 | 15 of 15 bench items, gate-level 22 of 22 | met |
| lanes | 4 to 6 | 6 | 6 | met |
| interval between coefficient sets | 1,024 x 39 + 9,000 = 48,936 cycles | 42,731 cycles | 42,731 cycles | met |
| core clock setup at SS with 5% OCV, both modes | 909 ps, 27.3 ps uncertainty | +22.4 ps (func), shift +185.3 ps | +22.4 ps (func), shift +181.2 ps | met |
| hold at SS and FF | 8 ps uncertainty | +5.8 ps (FF, capture RAM write data, estimate) | +5.8 ps, the same path | met |
| port budgets, port register skew | from the mean clock arrival, within 5% | 9.3 ps skew at SS | 9.4 ps skew at SS | met |
| setup and hold with the SoC's trunk on every reserved M7 track | 0 ps, func and shift | func +20.4 / +4.4 ps, shift +173.9 / +10.4 ps | the same | met (own check, `make trunk-timing`) |
| modes and scan | func and shift, full scan | 12 chains, longest 826 | 12 chains, chain 7 827, all flip-flops on chains | met (own check, scan shift) |
| outline | 1.5:1 at 46% starting utilization | 189.54 x 126.36 um, 53.0% placed | the same outline, 53.0% | met |
| routing layers, reserved M7 tracks | signals M1 to M7, every third M7 track free | M2 to M6, 0 shapes on the reserved tracks | the same | met |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | Liberty within 1.9 ps of the block | within 1.9 ps; LEF and SDC equal to 1.0 | met (own check, `make view-timing`) |
| SLVT share | at most 32% of cells | 0.78% | 0.79% | met |
| static IR drop, SRAMs at 4 mW | at most 3% per rail | VDD 2.27%, VSS 2.73% (estimate) | the same | met |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS passes | the same | met |
| placed cells | about 53,000 (estimate) | 52,587 | 52,629 | met |
| mutants, coverage | 85% and 70% of the draws, 90% lines and branches | 27 of 30, 18 of 20; 98.8%, 98.5% | the same | met |
| ECO: frozen ports, pins, order, outline, placement, clock tree | no change, two new clock sinks | -- | 7 of 7 frozen items | met |
| ECO: cells added, moved, removed, resized | 42, 0, 0, 0 at most | -- | 42, 0, 0, 0 | met |
| ECO: nets routed again, slack change | 90 at most; setup and hold within 5 and 2 ps of 1.0 | -- | 82; 0 ps setup and hold | met |
| sign-off | SIGNOFF PASS | PASS, 29 checks, 10 of 10 own steps | PASS with `--release`, 30 checks, 10 of 10 own steps | signed off |

## Closed and open

Closed: the specification and review table (`doc/`), the reference model and its vectors, the
full RTL at six lanes (frozen at de5281c), the testbench with coverage and mutants,
constraints for both modes, the flow from synthesis to GDS with its ECO stage, the hand-off
views with their checks, the integration notes (`doc/integration.rst`) and the release notes
of 1.0. Release 1.1: the changed specification with its review rows, the RTL and testbench
patches in `eco/`, the functional ECO stage, its sign-off configuration and the release
notes. The pending list is empty.

Known weaknesses:

- Hold margins are thin: +5.8 ps at FF in the block, +4.4 ps with a switching wire on every
  reserved M7 track. The worst path ends at a capture RAM input, whose view is typical only.
- One mutant survives the bench: the FMA's Inf - Inf case, which needs an overflow in a
  substitution of a solve that passes every pivot check. No vector or search reached it, and
  no argument excludes it (the specification's verification section). The other survivors are
  argued equivalent or unreachable there. A probe draw with seed 2 catches 25 of 30, under the
  bar of 26, because its five survivors cannot be shown at the ports.
- The clock report of `make signoff` reads every pin of the core clock tree. In run 19 its
  worst slew was 84.1 ps at SS and 62.1 ps at FF, at `clkbuf_leaf_5_u_solver__03245_/A`, in
  both the 1.0 and the 1.1 layout, so the root wire's far end is below that.
- Release 1.1: the setup arc of `coef_ready` leaves 59.9 ps of its budget at SS (77.6 ps in
  1.0), and the bench took 51.5 s of simulation in the release run, over the 40 s guidance.
  `doc/release-1.1.rst` lists the rest.

Not checked, with the reason:

- Crosstalk glitch noise. The timer has no noise analysis. The largest share of a net's
  capacitance that couples to the trunk is 23.7% (1.56 of 6.61 fF, run 19), which bounds a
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

It runs the bench, coverage and mutants through the sign-off command, for 1.0 and for the
patched RTL and testbench of 1.1, the project's own checks (four-state reset check, scan shift, SLVT share, floorplan and track
checks, each also shown to fail on its bad inputs in `tests/cases/`), the flow from synthesis
through detailed placement, equivalence of the placed netlist against the RTL, and the early
sign-off run on the placed DEF. It ends with a line counting passed and failed steps. `make`
rebuilds every result from the committed files into `build/`; `make signoff` rebuilds both layouts to GDS
and the hand-off views, the 1.1 layout by the ECO stage on the final 1.0 database, and runs
the whole sign-off of each with the project's own checks on each routed layout (reserved tracks in the layout and in the LEF, trunk timing in both modes, interface
timing of the Liberty views, four-state reset, scan shift, SLVT share, clock report,
equivalence). `make views` builds the views of 1.0 and `make eco-layout` those of 1.1. `make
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
