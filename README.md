# Mardan-MUD

Mardan-MUD is one slice of a satellite gateway receiver. Two terminals share one return-link carrier, and the
block separates them: it estimates both channels from their superimposed, Walsh-covered pilots and
demodulates every data symbol jointly over the 16 points of the two-user QPSK constellation, with 16 lanes of
squared distance and a max-log unit that sends 6-bit extrinsic LLRs to each user's decoder. The decoders
return a priori LLRs, and a burst of up to 512 symbols is demodulated up to four times. The block is one flat
hardened level in IHP SG13G2 at 120 MHz, with eight SRAM macros. It is delivered in two revisions: the base,
and an ECO revision that adds a priori damping under a new CONTROL bit (doc/interface.rst, section ECO revision).

![Routed base revision, run r19](runs/r19_final.png)

## Release 1.0

This is release 1.0 of both revisions, and it is **not signed off**. A clean `make signoff` of commit 72d7918
(run r20, runs/r20_release.rst) rebuilt both revisions from an empty build folder: `signoff run` printed
SIGNOFF PASS for the base (30 passed) and for the ECO revision (31 passed), in both modes at all three
corners, and the clock-tree, scan, frozen-macro and pin-order checks passed. One of the project's own checks
failed: `make check-congestion` finds 5 gcells beside u_sample1 at 91.2%, above the 90% that the statement
of work allows after global routing. Three well-founded attempts missed that target (r10 to r19), so it stays in
signoff/pending with its best figure and cause, and hand-off went on from the r19/r20 layout. Because a row
is pending, `signoff run --release` has not been recorded for either configuration. Every figure below comes
from r19 (commit cc03d42 and its repair round) and e03, and r20 reproduced them from 72d7918; later commits
change documents and records only.

## Targets and results

| target | specification | measured, base | run |
|---|---|---|---|
| clk_core setup, slow corner, OCV, extracted | 8.333 ns | +0.042 ns | r19 |
| clk_fe setup, and shift mode at 25 MHz | 16.667 ns, 40 ns | met (shift +2.778 ns) | r19 |
| hold and removal, all corners, both modes | 50 ps uncertainty | +0.141 ns worst (fast) | r19 |
| port-register clock skew | at most 0.5 ns | passes (clocks 16 of 16) | r19 |
| worst SRAM read-path slack, slow corner | at least 0.1 ns (ECO room) | +0.977 ns (u_sample1) | r19 |
| A1 to A2 a priori slack, slow corner | at least 2 ns | 5.885 ns | r19 |
| burst cycles, 512 symbols, 4 passes | at most 2,700 | 1,943 | bench test=workload |
| burst cycles at LANES 8, 3 passes | schedule window | 2,822 | `make ci-lanes8` |
| placed cells | about 32,000 (limit 64,000) | 33,930 | r19 |
| die area (frozen outline) | 2,356,000 to 2,356,500 um2 | 2,356,242 um2 | r19 |
| utilization | 47% at floorplan | 55.6% placed | r19 |
| static IR drop per rail | 3% | 0.111% (1.33 mV) at 25.2 mW | r19 |
| gcell use beside macros after global route | at most 90% | **91.2% at worst, 5 gcells over (open)** | r19, r20 |
| every SRAM pin reached after global route | all | all | r19 |
| clock-pin slew | 150 ps at typical | 77 ps typical, 115 ps at the slow corner | r19 |
| DRC, LVS, antennas, routing | clean | clean | r19 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | r19 |
| coverage, lines and branches | 90% | 100% | r19 |
| scan shift through eight chains | all | all pass | r19 |

| target, ECO revision | specification | measured | run |
|---|---|---|---|
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS (30 passed) | e03 |
| cells added, cells moved ([frozen]) | at most 250, at most 400 | 205 added, 0 moved | e03 |
| frozen ports, pins, pin order, outline, clock tree | unchanged | passes; macros frozen, pin orders equal | e03 |
| setup, hold | met | +0.058 ns, +0.128 ns | e03 |
| A1 to A2 slack after the ECO, slow corner | met | +1.593 ns (flow extraction) | e03 |
| scan chains | one chain one flop longer | chain 6: 366 flops, all eight shift | e03 |

## What is closed and what is open

Closed:
- specification, interface note, review table (C1 to C6) and integration notes (doc/)
- bit-exact reference model and its case files, with DAMPING (model/, tests/cases/)
- full-size RTL at 16 lanes; LANES 8 runs in its own bench build (`make ci-lanes8`)
- the base revision: SRAM read registers at their pins, shared tie cells, port-register clock branches and reset
  release in the flow, and a repair round on sign-off's parasitics; SIGNOFF PASS on r19 and on the clean
  build r20
- the ECO revision's RTL (eco/rtl), bench runs and layout stage (`make eco`), with its own sign-off
  configuration, [frozen] table and checks of the new flop's leaf, chain, frozen macros and pin orders;
  SIGNOFF PASS on e03 and r20
- a clean `make signoff` of both revisions from one checkout under the default variant names (r20)
- hand-off views for both revisions (`make views`), pin orders (pins/), feed points generated from the straps

Open:
- `make check-congestion`: 5 gcells beside u_sample1 above 90% (91.2% at worst in r19 and r20; 90.0% in
  r18). The horizontal tracks 25 to 33 um below u_sample1 carry the channel estimator's user 0 results and
  estimate 0's read data between the north-west corner, where the placer puts the estimator, and estimate 0
  at the east end, and u_sample0's write nets from the input unit at the east. Attempts: buffers at the SRAM
  pins (r10, r11: worse), estimate 0 at the west end (r14: 86.7%, but the tree builder then cloned the
  estimator's clock gate and port skew and removal failed, r14 to r16), rows cut one more row from the pin
  edges (r17: 91.7%, r18: 90.0%, r19: 91.2% after the port-register branches). A fourth, cells kept out of
  the north-west corner (r21), stopped when timing repair at global route hung; routed globally apart from the
  flow, without timing repair, its clock-tree database gave 88.2% at worst, against 91.2% for r19's on equal
  terms, which makes it the change to carry into the next base run. A fifth held the estimator's cells in
  a placement region beside the input unit, as the floorplan plans it (r22), and global placement diverged
  at once (GPL-0305), with more fixed area counted into the region than it has. The row stands in
  signoff/pending.
- Because of that row, the design is not signed off and `signoff run --release` has not been recorded for
  either configuration.

The block is one flat level, so timing across a hierarchy has nothing to cover.

## Tests

The test command is

    make ci

It runs the model's tests (pytest), `signoff run --only lock,design,bench,mutants,coverage` on both revisions'
configurations, the four-state reset simulation of both revisions in Icarus, the check that the ECO's payload
flop survives synthesis, the LANES 8 bench run, the estimate access check, the flow through global placement
with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies,
and the floorplan and scan targets), and `signoff run --early` on the placed database. It ends with a line
`N passed, N failed`. CI runs it through `.ci/run`, which installs what it needs first.

`make signoff` builds the base from synthesis to the GDS, runs the repair round, signs it off, runs the clock-tree,
congestion and scan checks, and then builds and signs off the ECO revision with its own checks. From an empty
build folder it took 1 h 39 min (r20), and it runs outside CI. It ends with an error while the congestion check
fails.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with pytest,
and the IHP SG13G2 PDK in `$PDK_ROOT` with its SRAM macros.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `mardan_mud` (base revision, frozen) |
| eco/ | the ECO revision's changed modules and its design file |
| tb/ | self-checking testbench, the four-state bench and the scan bench |
| model/ | bit-exact Python model and the case generator |
| tests/ | the model's tests and the generated case files (tests/cases/) |
| constraints/ | SDC by mode (func, shift), by clock and interface |
| flow/ | flow settings and scripts on OpenROAD-flow-scripts, the ECO round and the view scripts |
| make/ | make files for the bench builds, the views, the hand-off files and the ECO |
| scripts/ | the project's own checks and reports |
| pins/ | pin orders for the neighbours, generated by `make pin-order` |
| signoff/ | sign-off configurations, the locked limits, generated feed points and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |

Build products go to `build/`, which is never committed. Each stage reruns when the content of its inputs changes.
