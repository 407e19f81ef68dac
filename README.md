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

![placed block, six lanes](runs/placed.png)

The picture is the detailed placement of run 5 (see `runs/index.rst`): capture RAMs at the
west edge, the six lane banks across the middle with the term-bus band below them, the solver
to the east.

## Targets and results

Figures are from commit 0e87cfc and the runs named; "open" means not yet measured or not met.

| target | limit | measured | from | status |
|---|---|---|---|---|
| bit-exact coefficients, DPD and PIM jobs | every bench run | 12 of 12 bench items pass | sign-off bench, commit 0e87cfc | met on RTL |
| lanes | 4 to 6 | 6 | bench capability read | met |
| interval between coefficient sets | 1,024 x 39 + 9,000 = 48,936 cycles | 42,731 cycles | bench workload run | met |
| core clock setup at SS with OCV | 909 ps | +19.3 ps at detailed placement, ideal clocks | run 5 | open until routed |
| hold at SS and FF | 8 ps uncertainty | not measured (no clock tree yet) | | open |
| register port clock | 5 ns, asynchronous | constrained; crossings bounded to 909 ps | early sign-off run | open until routed |
| port budgets (west 320 ps, east 410 ps, north 2.0 ns) | SDC from mean clock arrival | constrained, early run passes | early sign-off run | open until routed |
| modes and scan | func and shift, 12 chains | 12 chains (701 to 702 flops on core_clk, 87 on reg_clk), shift simulation passes | make scan-shift, run 1 | met on placement |
| outline | 1.5:1 at 46% starting utilization | 189.54 x 126.36 um, 46.1% | run 5 | met (frozen at RTL freeze) |
| routing layers and reserved M7 tracks | signals M1 to M7, every third M7 track free | blockages on every reserved track, 0 shapes after placement | make check-floorplan, check-tracks | open until routed |
| SLVT share | at most 32% of cells | 5.0% | run 5, scripts/slvt_share.py | met on placement |
| static IR drop | at most 3% per rail, SRAMs at 4 mW | not measured | | open |
| placed cells | about 53,000 (estimate) | 48,179 before the clock tree | run 5 | estimate |
| sign-off | SIGNOFF PASS | not run on a routed layout | | open |

## Closed and open

Closed: the specification (`doc/`), the reference model and its vectors, the full RTL at six
lanes, the self-checking testbench passing through sign-off's bench check, constraints for both
modes, and the flow through detailed placement with its floorplan, scan, equivalence and early
sign-off checks, all run by CI.

Open: the clock tree, routing, GDS and hand-off views, the whole sign-off run and the targets
that need a routed layout (timing with extracted parasitics, hold, IR drop, DRC and LVS, the
track check on the routed database). Open items of the sign-off command stand in
`signoff/pending` and the bench's in `tb/pending`.

## Building and testing

The test command is

    make ci

It runs the bench, coverage and mutants through the sign-off command, the project's own checks
(four-state reset check, scan shift, SLVT share, floorplan and track checks, each also shown to
fail on its bad inputs in `tests/cases/`), the flow from synthesis through detailed placement,
equivalence of the placed netlist against the RTL, and the early sign-off run on the placed
DEF. It ends with a line counting passed and failed steps. `make` rebuilds every result from
the committed files into `build/`.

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | the tool layer: make include, synthesis script, hooks, log excerpts |
| `runs/` | the run table and the records of the runs that decided something |
