# Mardan-MUD

Mardan-MUD is one slice of a satellite gateway receiver. Two terminals share one return-link carrier, and the
block separates them: it estimates both channels from their superimposed, Walsh-covered pilots and
demodulates every data symbol jointly over the 16 points of the two-user QPSK constellation, with 16 lanes of
squared distance and a max-log unit that sends 6-bit extrinsic LLRs to each user's decoder. The decoders
return a priori LLRs, and a burst of up to 512 symbols is demodulated up to four times. The block is one flat
hardened level in IHP SG13G2 at 120 MHz, with eight SRAM macros.

![Routed layout, run r08](runs/r08_final.png)

## Targets and results

Figures come from the runs named in the table, at the commit given there; runs/ holds the records. The design
is **not signed off**. The last full sign-off run (r08) passed 28 checks and missed setup on one path by
0.015 ns; that miss and the congestion beside two macros stand in signoff/pending.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup, slow corner, OCV, extracted | 8.333 ns | WNS -0.015 ns (1 endpoint) | r08, 6d82cf0 |
| clk_fe setup, and shift mode at 25 MHz | 16.667 ns, 40 ns | met (shift worst +2.39 ns) | r08, 6d82cf0 |
| hold, slow and fast corners, both modes | 50 ps uncertainty | +0.064 ns worst (fast, shift) | r08, 6d82cf0 |
| A1 to A2 a priori slack (ECO room) | at least 2 ns | 5.43 ns | r06, e00f67d |
| burst cycles, 512 symbols, 4 passes | at most 2,700 | 1,943 | bench test=workload, 6d82cf0 |
| placed cells | about 32,000 (limit 64,000) | 34,842 | r08, 6d82cf0 |
| utilization at floorplan | 47% | 47.18% | r08, 6d82cf0 |
| outline | 4:1 | core 3,019.68 x 752.22 um, die 3,040.16 x 775.04 um | r08, 6d82cf0 |
| static IR drop per rail | 3% | 0.052% (0.63 mV) at 24.8 mW | r08, 6d82cf0 |
| gcell use beside macros after global route | at most 90% | 97.2% at worst, 36 gcells over | r08, 6d82cf0 (pending) |
| every SRAM pin reached after global route | all | all | r08, 6d82cf0 |
| clock-pin slew, typical | 150 ps | 73 ps | r08, 6d82cf0 |
| DRC, LVS, antennas, routing | clean | clean | r08, 6d82cf0 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 220187d |
| coverage, lines and branches | 90% | 100%, 100% (706 lines, 320 branches) | 220187d; passes in r08 |
| scan shift through eight chains | all | all pass on r08's final netlist | r08, 6d82cf0 |

## What is closed and what is open

Closed:
- specification, interface note and review table (doc/), with cases C1 to C5
- bit-exact reference model and its case files (model/, tests/cases/)
- full-size RTL at 16 lanes, which passes all ten bench runs, mutants and coverage
- constraints by mode, and the flow from synthesis to GDS with its tree, congestion, floorplan and scan checks
- a full sign-off run in both modes on a routed, streamed design (r08)
- RTL freeze at 6d82cf0, with the outline that the 47% rule gives: core 3,019.68 x 752.22 um, die 3,040.16 x
  775.04 um (2,356,242 um2), from 1,071,758 um2 of synthesized area with the macros (the specification, section
  RTL freeze)

Open:
- setup on the extrinsic read path at the slow corner (-0.015 ns), to be closed by placing the read
  registers at their macros or by an ECO stage on the routed database
- gcell use above 90% in the halos of u_sample1 and u_apriori1
- the functional ECO revision

The block is one flat level, so timing across a hierarchy has nothing to cover.

## Tests

The test command is

    make ci

It runs the model's tests (pytest), `signoff run signoff/mardan_mud.toml --only lock,design,bench,mutants,coverage`,
the four-state reset simulation in Icarus, the check that the ECO's payload flop survives synthesis, the flow through global placement with its checks (unconstrained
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

Build products go to `build/`, which is never committed. `make final` builds from synthesis to the GDS, and
`make signoff` does that and then runs the sign-off command, the clock-tree and congestion checks and the scan
shift simulation. Each stage reruns when the content of its inputs changes.
