# Mardan-MUD

Mardan-MUD is one slice of a satellite gateway receiver. Two terminals share one return-link carrier, and the
block separates them: it estimates both channels from their superimposed, Walsh-covered pilots and
demodulates every data symbol jointly over the 16 points of the two-user QPSK constellation, with 16 lanes of
squared distance and a max-log unit that sends 6-bit extrinsic LLRs to each user's decoder. The decoders
return a priori LLRs, and a burst of up to 512 symbols is demodulated up to four times. The block is one flat
hardened level in IHP SG13G2, one layout for a 144 MHz and a 120 MHz grade, with eight SRAM macros. It is delivered in two revisions: the base,
and an ECO revision that adds a priori damping under a new CONTROL bit (doc/interface.rst, section ECO revision).

![Routed base revision, built by run r44](runs/r44_final.png)

## Release 1.4

This is release 1.4 of both revisions. It adds a 144 MHz speed grade (clk_core at 6.944 ns, twelve times a
12 MBd carrier) on one layout that is signed off at both grades. The outline, the macros and their places, the
pins and the port budgets in nanoseconds are release 1.3's, and clk_fe stays at 60 MHz. Release 1.3 stays
buildable from its own commit, e47635a.

- The RTL is cut for 6.944 ns where trial placements at 144 MHz showed paths over 95% of the period
  (runs/r43_r44_release_1_4.rst): the lane's complement, round and saturation follow the A3 register, gain and
  shift have copies beside the lanes, and the status and link ready inputs reach only their output registers.
  The a priori buffers are read a cycle ahead and wait at A1P, so that the ECO's scaler has the A1 to A1P stage
  to itself (design review R24). No pass takes a cycle more.
- Each SRAM read port's clock leads its read registers by a least lead derived from its Liberty tables with the
  derate on both clock branches, 0.85 ns for the 512x32 macros and 0.65 ns for the 512x16 ones (R27).
- DAMPING is held in two spare flops, one at each half of the damping reserve, and the reserve is sized from the
  ECO's patch synthesized on the spare set at 144 MHz.
- constraints/grade.tcl sets the clk_core period, its setup uncertainty and the crossing bound once for each
  grade; signoff/mardan_mud_144.toml and mardan_mud_144_eco.toml judge the layout at 144 MHz, and
  signoff/mardan_mud.toml and mardan_mud_eco.toml at 120 MHz.

The 144 MHz grade is not signed off. Its configurations end SIGNOFF OPEN, not PASS, on one run of the locked
testbench: at 144 MHz its run reset_both,seed=1 files the beats of one burst under another of equal content after
a core reset and then counts the second burst's report as early. It fails release 1.3's RTL in the same way, at the
same time and burst. The bench, gate-level simulation, coverage and mutant checks of the 144 MHz configurations
depend on that run, and all four are listed in tb/pending. Every other check of both 144 MHz configurations
passes, and the 120 MHz configurations pass in full.

Every figure below comes from run r44 in the working build folder: the base built from synthesis by the flow inputs
of 005d272 and repaired at the 0.15 ns margin of cc52826, and the ECO revision built by cc52826's metal-only round
(variant eco15). runs/signoff.csv holds the four configurations' records, written by `signoff run --record` on
those databases (c1bfa49 and 83590c7); `make views` and the project's checks ran on the same databases
(runs/r43_r44_release_1_4.rst). A build of 005d272 from an empty build folder gave a final DEF byte for byte equal
to r44's. Run r45 is that clean build carried to the end in the same clone: `make final` of 005d272 into an empty
build folder, then `make signoff` of c1bfa49, whose flow inputs are the same but for the repair margin, with the
ECO records of 83590c7 pulled in before the ECO's sign-off. Its repaired base and its ECO revision have final DEF
files byte for byte equal to r44's, every figure that sign-off records equals r44's (the RTL simulation's seconds
aside), the record checks passed, and make exited 0: mardan_mud and mardan_mud_eco SIGNOFF PASS (30 and 31 passed),
mardan_mud_144 and mardan_mud_144_eco SIGNOFF OPEN (26 and 27 passed, open only on tb/pending). The commits after
c1bfa49 change records, documents and pictures only.

## Targets and results

| target, base revision | specification | 144 MHz | 120 MHz | run |
|---|---|---|---|---|
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF OPEN (25 passed; bench, coverage, mutants, gatesim open on the locked bench) | SIGNOFF PASS (29 passed) | r44 |
| clk_core setup, slow corner, OCV, extracted | at least +0.1 ns (144), +0.2 ns (120) | +0.127 ns | +1.474 ns (1.3: +0.467) | r44 |
| hold and removal, all corners, both modes | met | +0.068 ns worst (fast) | +0.068 ns | r44 |
| mean clk_core arrival over every register, slow, sign-off's parasitics | at most 2.4 ns | 1.614 ns, latest 2.040 ns | same layout | r44 |
| slow Liberty view's clk_core tree maximum | at most 2.9 ns | 1.941 ns (from 0.418 ns) | same layout | views of r44 |
| delay buffers from the tree builder's balancer | none | none | none | r44 |
| port-register clock skew, off the clock's mean, func, slow | at most 0.5 ns | 0.280 ns, 0 of 131 over | same layout | r44 |
| SRAM read lead over the read registers | derived least lead | 0.731 to 1.085 ns against 0.65 and 0.85 ns | same layout | r44 |
| DAMPING spares on free leaves, within fanout and slew | both | damping0 2 sinks, damping1 4 sinks | same layout | r44 |
| hold cells by class (SRAM, scan, functional) | at most 1,100 | 276 (188, 72, 16); 1.3: 303 | same layout | r44 |
| power at the workload (sign-off, 10 MBd traffic) | at most 30.2 mW (144), 25.2 mW (120) | 27.84 mW | 24.94 mW (1.3: 24.33) | r44 |
| gcell use beside macros after global route | at most 90%, aim 88% | 86.7% (beside u_sample1) | same layout | r44 |
| every SRAM pin reached after global route | all | all | all | r44 |
| A1 to A1P a priori slack, slow corner | at least 2 ns | 5.452 ns | same layout | r44 |
| synthesized area at floorplan, frozen core | 47% within half a point | 47.16% (trial t144) | same netlist | t144 |
| burst cycles, 512 symbols, 4 passes | at most 2,700 | 1,944 | 1,943 | bench test=workload |
| burst cycles at LANES 8, 3 passes | schedule window | 2,823 | 2,822 | `make ci-lanes8` |
| placed cells (buffers and ties aside) | limit 64,000 | 22,472 | same layout | r44 |
| die area (frozen outline) | 2,356,000 to 2,356,500 um2 | 2,356,242 um2 | same | r44 |
| static IR drop per rail | 3% | 0.100% (VSS) | 0.084% | r44 |
| DRC, LVS, antennas, routing, equivalence | clean | clean | clean | r44 |
| mutants; coverage, lines and branches | 26 of 30 and 14 of 20; 90% | open (locked bench) | 29 of 30, 20 of 20; 100% | r44 |
| pins/ and the LEF abstract | unchanged | pin orders equal to pins/, LEF byte for byte 1.3's | same layout | r44 |

| target, ECO revision | specification | 144 MHz | 120 MHz | run |
|---|---|---|---|---|
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF OPEN (26 passed; bench, coverage, mutants, gatesim open on the locked bench) | SIGNOFF PASS (30 passed) | r44 |
| cells added, removed, resized, moved ([frozen] goals) | 0 each | 0, 0, 0, 0; 167 spares used | same | r44 |
| frozen base_layers, placement, TopVia1, TopMetal1, ports, pins, pin order, outline, clock tree | unchanged | all pass (9 of 9) | same | r44 |
| setup, slow corner | at least +0.1 ns (144), +0.2 ns (120) | +0.127 ns (the base's path) | +1.474 ns | r44 |
| hold, all corners, both modes | met | +0.068 ns worst (fast) | same | r44 |
| A1 to A1P slack, slow corner, sign-off's parasitics | given | 2.401 ns | 3.748 ns | r44 |
| power at the workload | at most 30.2 mW (144), 25.2 mW (120) | 27.86 mW | 24.96 mW | r44 |
| gcell use beside macros after the ECO's incremental route | at most 90% | 86.7% | same | r44 |
| scan chains | the base's lengths | all eight shift (211, then 384 or 385 flops) | same | r44 |
| both DAMPING copies on free leaves | free, within limits | 2 and 4 sinks, 0.045 and 0.039 ns | same | r44 |
| macros and pin orders | frozen, equal to pins/ | both pass | same | r44 |
| bench draw and the damping cases | pass | open (locked bench) | all pass, the damping runs included | r44 |

## What is closed and what is open

Closed:
- the 144 MHz grade's configurations, design files (written by scripts/grade_design.py and checked in CI) and
  constraints by grade; the locked limits copied as they are
- the RTL for 6.944 ns with A1P from the first 144 MHz synthesis, the specification's pipeline table, the
  timing budgets at both grades and the ECO's RTL with the DAMPING copies
- SRAM leads derived from the Liberty views (scripts/sram_leads.py, flow/sram_leads.tcl), built into the tree and
  required by the clock-tree check, which fails on release 1.3's tree
- hold cells recounted by class; the repair round now times the port budgets on sign-off's parasitics, which it
  had read 0.08 ns too kindly on the status port (r43), and retries with fewer moves when one stops on RSZ-0074
- review rows R24 to R27 with their runs (doc/design_review.rst), integration notes for each neighbour
  (doc/integration.rst, section Changes since release 1.3)
- all four configurations recorded with `signoff run --record` on r44's databases (runs/signoff.csv, c1bfa49 and
  83590c7): mardan_mud SIGNOFF PASS (29 passed), mardan_mud_eco SIGNOFF PASS (30 passed), mardan_mud_144 and
  mardan_mud_144_eco SIGNOFF OPEN (25 and 26 passed), open only on the locked testbench's rows; `make views` for
  both revisions with both grades' SDC views, the LEF abstract byte for byte release 1.3's
- the metal-only round moves the patch's loads on a base net at the fanout limit behind spare buffers (sign-off's
  fanout check failed both ECO configurations on a base buffer at ten loads before this)
- after the release records, the metal-only round gained a setup repair on spare cells, timed on its own routing of
  the changed nets over sign-off's extraction of the base (run r46). It extracts in a session of its own, since the
  extractor drops the router's patches, and the fanout fix leaves tie nets alone. On r44's base it moves nothing,
  reads the A1 to A1P stage as sign-off does (2.401 ns), and builds an ECO revision byte for byte eco15's, which
  sign-off passed again at 120 MHz (31 passed) and left open at 144 MHz only on the locked bench (27 passed)
- CI runs the 144 MHz configurations' lock, design and bench, the LANES 8 run at both grades and the check that
  the 144 MHz design files are current, in three groups side by side
- r45, the clean run (`make final` of 005d272 into an empty build folder, then `make signoff` of c1bfa49):
  databases byte for byte r44's, make exited 0, with the verdicts above
- CI (`.ci/run` in an empty environment) on a fresh clone of c1bfa49: 13 passed, 0 failed, in 18 min 27 s on a
  machine loaded by other runs

Open:
- the 144 MHz grade is not signed off. Both 144 MHz configurations end SIGNOFF OPEN on the locked testbench's run
  reset_both,seed=1, which files one burst's beats under another burst of equal content after a core reset. Its
  bench, gate-level simulation, coverage and mutant checks are the four rows of tb/pending. The run fails release
  1.3's RTL at 144 MHz at the same time and burst, and the testbench is locked, so the project cannot mend it.
- `signoff run --release` ran on r44's databases for the 120 MHz configurations only, SIGNOFF PASS for mardan_mud
  (30 passed) and mardan_mud_eco (31 passed). It was not run for the 144 MHz ones, which cannot pass it while
  tb/pending holds rows.
- Via4 and Metal5 are not held, as in release 1.3; the ECO rerouted 210 nets.

Noticed and left alone:
- in r44 the estimator's write enable crossed the strip twice on its way to u_estimate1 (-0.517 ns at sign-off
  before the repair round); the round fixed it by sizing alone, after two of its attempts stopped on a net whose
  global route missed a pin (RSZ-0074). A register for the estimate buffers' enables beside them would take the
  path out of the repair's hands.
- the status port's registers are clocked 0.32 ns before the clock's mean, which the port budget pays for.
- the SRAM leads are derived at the 0.15 ns clock-slew limit and a 2.4 ns branch, so they are conservative (the
  tree gives about 0.04 ns of slew at the macros).
- the workload at 144 MHz carries 10 MBd traffic; at 12 MBd the power is estimated at about 28.7 mW
  (runs/r43_r44_release_1_4.rst), not measured.
- scripts/spare_power.py still defaults to the 120 MHz period, and the spares' share of power was not computed for
  1.4.
- the ECO's synth_cells figure counts ABC's buffers (39,809); the flow's default-activity power report, the trunk's
  arrival spread and the estimate read-enable mutant survivor (29 of 30 at 120 MHz) are as in release 1.3.

## Tests

The test command is

    make ci

It runs the model's tests (pytest), `signoff run --only lock,design,bench,mutants,coverage` on both revisions'
120 MHz configurations and `--only lock,design,bench` on the 144 MHz ones, the check that the 144 MHz design files
match their generator, the four-state reset simulation of both revisions in Icarus, the check that the ECO's
payload flop survives synthesis, the LANES 8 bench run at both grades, the estimate access check, the flow
through global placement with its checks (the SRAM leads file current, unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies, and the floorplan and scan targets), and `signoff run
--early` on the placed database. The parts run in three groups side by side, and it ends with a line `N passed, N
failed`. CI runs it through `.ci/run`, which installs what it needs first. The 144 MHz configurations' bench
ends OPEN on the tb/pending rows, which the command counts as a pass.

`make signoff` builds the base from synthesis to the GDS at 144 MHz, runs the repair round, signs it off at both
grades side by side while the clock-tree, congestion and scan checks and the metal-only ECO round run, and then
signs the ECO revision off at both grades with its own checks, the congestion of the ECO's global route included.
It runs outside CI and ends with an error if any part fails. `make long-paths` lists the setup paths over 95% of
the period by the registers at both ends.

`make clock-arrivals`, `make hold-gap`, `make trunk-spacing` and `make count-hold-cells` give the clock-tree,
hold-margin and hold-cell figures of the specification and the run records, and `make spare-power` and
`make spare-picture` the spares' share of the workload power and their picture (make/handoff.mk).
scripts/wire_changes.py counts the nets whose wires differ between two DEF files by layer, and
scripts/mask_changes.py the GDS layers that differ between two layouts.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with pytest,
and the IHP SG13G2 PDK in `$PDK_ROOT` with its SRAM macros.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `mardan_mud` (base revision) |
| design.json, design_144.json | the design files at 120 and 144 MHz; the second, and eco/design_144.json, written by scripts/grade_design.py (`make grade-designs`) |
| eco/ | the ECO revision's changed modules and its design file |
| tb/ | self-checking testbench (locked), the four-state bench, the scan bench and the open items (tb/pending) |
| model/ | bit-exact Python model and the case generator |
| tests/ | the model's tests and the generated case files (tests/cases/) |
| constraints/ | SDC by mode (func, shift), by clock and interface, and the speed grades' figures (grade.tcl) |
| flow/ | flow settings and scripts on OpenROAD-flow-scripts, the ECO round and the view scripts |
| make/ | make files for the bench builds, the views, the hand-off files and the ECO |
| scripts/ | the project's own checks and reports |
| pins/ | pin orders for the neighbours, generated by `make pin-order` |
| signoff/ | sign-off configurations of both grades and revisions, their shared parts, the locked limits and generated feed points |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |

Build products go to `build/`, which is never committed. Each stage reruns when the content of its inputs changes.
