# Mardan-MUD

Mardan-MUD is one slice of a satellite gateway receiver. Two terminals share one return-link carrier, and the
block separates them: it estimates both channels from their superimposed, Walsh-covered pilots and
demodulates every data symbol jointly over the 16 points of the two-user QPSK constellation, with 16 lanes of
squared distance and a max-log unit that sends 6-bit extrinsic LLRs to each user's decoder. The decoders
return a priori LLRs, and a burst of up to 512 symbols is demodulated up to four times. The block is one flat
hardened level in IHP SG13G2 at 120 MHz, with eight SRAM macros. It is delivered in two revisions: the base,
and an ECO revision that adds a priori damping under a new CONTROL bit (doc/interface.rst, section ECO revision).

![Routed base revision, run r33](runs/r33_final.png)

## Release 1.1

This is release 1.1 of both revisions. Estimate 0 now stands at the west end of the north row, above the
channel estimator that writes it and beside the lanes that read it, and after global routing no gcell beside
a macro is above 83.3%, against the 90% of the statement of work (release 1.0: 91.2%, not met). The move
brought two RTL changes after freeze, each with its reason in the specification (section RTL freeze): the
estimator's clock gate is split into three on one enable, and the estimate readback's field select is copied
beside its multiplexer. The flow now holds the frozen outline itself, and balances the port registers to the
mean of all of a clock's registers, as sign-off measures them.

Every figure below comes from run r33: ``make signoff`` from a clone of commit 9334dec into an empty build
folder, under the default variant names (base, base_repair, eco, eco_repair), 1 h 45 min with the flow at 8
threads. Its results are recorded in runs/r23_r33_release_1_1.rst, and ``signoff run --record`` and
``signoff run --release`` were run on its databases for both configurations (section What is closed and what
is open). Later commits change documents, run records, the regenerated pin orders and feed-point header,
signoff/pending and runs/signoff.csv, none of which is an input of a flow stage.

## Targets and results

| target | specification | measured, base | run |
|---|---|---|---|
| clk_core setup, slow corner, OCV, extracted | 8.333 ns | +0.031 ns | r33 |
| clk_fe setup, and shift mode at 25 MHz | 16.667 ns, 40 ns | met (shift +2.224 ns) | r33 |
| hold and removal, all corners, both modes | 50 ps uncertainty | +0.054 ns worst (fast) | r33 |
| port-register clock skew, off the clock's mean | at most 0.5 ns | 0.334 ns worst (slow), 0 of 208 over | r33 |
| worst SRAM read-path slack, slow corner | at least 0.1 ns (ECO room) | +0.991 ns (u_sample1) | r33 |
| A1 to A2 a priori slack, slow corner | at least 2 ns | 5.258 ns | r33 |
| derotation path, slow corner (design review R13) | 0.2 ns at placement, else a stage | 1.257 ns placed, 0.534 ns signed off | r33 |
| burst cycles, 512 symbols, 4 passes | at most 2,700 | 1,943 | bench test=workload |
| burst cycles at LANES 8, 3 passes | schedule window | 2,822 | `make ci-lanes8` |
| placed cells | about 32,000 (limit 64,000) | 32,820 | r33 |
| die area (frozen outline) | 2,356,000 to 2,356,500 um2 | 2,356,242 um2 | r33 |
| utilization | 47% at floorplan | 55.1% placed | r33 |
| static IR drop per rail | 3% | 0.059% (0.71 mV) at 26.3 mW | r33 |
| gcell use beside macros after global route | at most 90% | 83.3% at worst (beside u_sample1) | r33 |
| every SRAM pin reached after global route | all | all | r33 |
| clock-pin slew | 150 ps at typical | 67 ps typical | r33 |
| DRC, LVS, antennas, routing | clean | clean | r33 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r33 |
| coverage, lines and branches | 90% | 100% | r33 |
| scan shift through eight chains | all | all pass (211, then 365 or 366 flops) | r33 |

| target, ECO revision | specification | measured | run |
|---|---|---|---|
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS (31 passed, `--release`) | r33 |
| cells added, cells moved ([frozen]) | at most 250, at most 400 | 207 added, 1 moved | r33 |
| frozen ports, pins, pin order, outline, clock tree | unchanged | passes; macros frozen, pin orders equal | r33 |
| setup, hold | met | +0.068 ns, +0.055 ns | r33 |
| A1 to A2 slack after the ECO, slow corner | met | +0.307 ns | r33 |
| gcell use beside macros after the ECO's incremental route | at most 90% | 80.0% (functional round and repair round) | r33 |
| scan chains | one chain one flop longer | chain 6: 366 flops, all eight shift | r33 |

## What is closed and what is open

Closed:
- specification, interface note, review table (R1 to R13, C1 to C6) and integration notes (doc/), with a table of
  what changed for each neighbour since release 1.0
- bit-exact reference model and its case files, with DAMPING (model/, tests/cases/)
- full-size RTL at 16 lanes; LANES 8 runs in its own bench build (`make ci-lanes8`)
- the floorplan of release 1.1: estimate 0 at the west end of the north row, channel widths derived and held to the
  core by the CI floorplan check, the frozen outline given to the flow
- the estimator's three clock gates, each at the centre of its registers and fixed for the tree (no clone), scan
  chains that end on no SRAM read register and no flop behind an estimator gate, and port registers balanced to
  the mean of all of a clock's registers
- the congestion target of the statement of work in both revisions: 83.3% at worst in the base, 80.0% after the
  ECO's incremental route (r33)
- the base revision: `signoff run --record` printed SIGNOFF PASS (29 passed) on r33's base_repair, and
  `signoff run --release` printed SIGNOFF PASS (30 passed, the record check 16 of 16); the clock-tree, congestion and scan checks passed in r33
- the ECO revision: `signoff run --record` printed SIGNOFF PASS (30 passed) on r33's eco_repair, and `signoff run --release` printed SIGNOFF PASS (31 passed, the record check included);
  the new flop's leaf, its chain, the frozen macros, the pin orders and the congestion of both rounds passed in r33
- hand-off views of both revisions (runs/views_r33_eco.rst), pin orders (pins/) and feed points from r33
- signoff/pending is empty

Open:
- `make signoff` has not been run from a clean checkout of the release commit. It was run from 9334dec (r33),
  whose flow inputs are those of the release, and every part passed except sign-off's record check in both
  configurations, which compared with release 1.0's record (power 26.27 against 25.21 mW, wire length 1.48
  against 1.72 m, cell area and excepted endpoints); the record was then written by `signoff run --record` on
  r33's databases and committed. A clean run of the release commit, which reads that record, was not made.

Noticed and left alone:
- clk_core's latency rose by about 0.65 ns with the move (free registers' mean 3.04 against 2.39 ns at the tree),
  with 19 to 22 delay buffers ahead of the register tree, whatever the estimator gates' places; the cause was not
  traced. Power rose from 25.2 to 26.3 mW, and the views' clk_core tree is about 0.6 ns longer.
- setup at sign-off is met with +0.031 ns (base) and +0.068 ns (ECO) after the repair round; the flow's own
  extraction still reads more slack than sign-off's.
- the views' SPEF is the flow's single-rule extraction at every corner.
- the estimate read-enable mutant is drawn in the ECO configuration and survives there (29 of 30), as in release
  1.0; only the estimate access check outside sign-off catches it (review row C6).
- runs r23, r24, r27 and r28 were trial runs from variants that were not committed as such; their commits or
  differences are named in runs/r23_r33_release_1_1.rst.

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
congestion and scan checks, and then builds and signs off the ECO revision with its own checks, the congestion of
both ECO rounds' global routes included. From an empty build folder it took 1 h 45 min (r33), and it runs outside
CI. It ends with an error if any part fails.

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
