# Mardan-MUD

Mardan-MUD is one slice of a satellite gateway receiver. Two terminals share one return-link carrier, and the
block separates them: it estimates both channels from their superimposed, Walsh-covered pilots and
demodulates every data symbol jointly over the 16 points of the two-user QPSK constellation, with 16 lanes of
squared distance and a max-log unit that sends 6-bit extrinsic LLRs to each user's decoder. The decoders
return a priori LLRs, and a burst of up to 512 symbols is demodulated up to four times. The block is one flat
hardened level in IHP SG13G2 at 120 MHz, with eight SRAM macros.

![Placed layout, run r03](runs/r03_place.png)

## Targets and results

Figures come from the runs named in the table, at the commit given there. The design is **not signed off**:
it has not been routed yet, and no full sign-off run has been made.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core, slow corner, OCV | 8.333 ns | WNS -0.019 ns placed, ideal clocks | r03, 35c1b35 |
| clk_fe, slow corner, OCV | 16.667 ns | WNS +3.44 ns placed, ideal clocks | r03, 35c1b35 |
| placed timing before routing | within 0.42 ns | -0.019 ns | r03, 35c1b35 |
| A1 to A2 a priori slack (ECO room) | at least 2 ns | 6.96 ns | r03, 35c1b35 |
| burst cycles, 512 symbols, 4 passes | at most 2,700 | 1,943 | bench test=workload, 1ee47dd |
| placed cells | about 32,000 (limit 64,000) | 29,063 | r03, 35c1b35 |
| utilization at floorplan | 47% | 47.27% | r02, f33c8bf |
| outline | 4:1 | core 3,010.6 x 748.4 um | r02, f33c8bf |
| pin sides, macro rows, layers, chains | architecture's floorplan | held by the CI floorplan check | r03, 35c1b35 |
| hold, slow and fast corners | 50 ps uncertainty | not measured (no clock tree in a recorded run) | |
| static IR drop per rail | 3% | not measured | |
| gcell use beside macros after global route | at most 90% | not measured | |
| sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; the rest not run | 4a4747b |

## What is closed and what is open

Closed:
- specification, interface note and review table (doc/)
- bit-exact reference model and its case files (model/, tests/cases/)
- full-size RTL at 16 lanes, which passes all ten bench runs and the mutant check
- constraints by mode, and the flow through detailed placement with timing within the bar before routing

Open:
- clock tree, routing, GDS and a full sign-off run in both modes
- coverage, gate-level simulation, equivalence, power and IR drop, DRC and LVS (not run yet)
- a scan shift simulation through every chain
- RTL freeze and the outline in the limits

## Tests

The test command is

    make ci

It runs the model's tests (pytest), `signoff run signoff/mardan_mud.toml --only lock,design,bench,mutants`,
the four-state reset simulation in Icarus, the flow through global placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected supplies, and the floorplan and scan
targets), and `signoff run --early` on the placed database. It ends with a line `N passed, N failed`. CI runs
it through `.ci/run`, which installs what it needs first.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with pytest,
and the IHP SG13G2 PDK in `$PDK_ROOT` with its SRAM macros.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `mardan_mud` |
| tb/ | self-checking testbench and the four-state bench |
| model/ | bit-exact Python model and the case generator |
| tests/ | the model's tests and the generated case files (tests/cases/) |
| constraints/ | SDC by mode (func, shift), by clock and interface |
| flow/ | flow settings and scripts on OpenROAD-flow-scripts |
| scripts/ | floorplan check and simulation scripts |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table and run records |

Build products go to `build/`, which is never committed. `make place` builds from synthesis through detailed
placement, and `make timing` reports placed timing.
