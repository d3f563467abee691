# Mardan-MUD

Mardan-MUD is one slice of a satellite gateway receiver. Two terminals share one return-link carrier, and the
block separates them: it estimates both channels from their superimposed, Walsh-covered pilots and
demodulates every data symbol jointly over the 16 points of the two-user QPSK constellation, with 16 lanes of
squared distance and a max-log unit that sends 6-bit extrinsic LLRs to each user's decoder. The decoders
return a priori LLRs, and a burst of up to 512 symbols is demodulated up to four times. The block is one flat
hardened level in IHP SG13G2, one layout for a 144 MHz and a 120 MHz grade, with eight SRAM macros. It is delivered in two revisions: the base,
and an ECO revision that adds a priori damping under a new CONTROL bit (doc/interface.rst, section ECO revision).

![Routed base revision, built by run r49 (the layout of r44, byte for byte)](runs/r49_final.png)

## Release 1.4

This is release 1.4 of both revisions, signed off at both grades. It adds a 144 MHz speed grade (clk_core at 6.944
ns, twelve times a 12 MBd carrier) on one layout that is judged against both grades' limits. The outline, the
macros and their places, the pins and the port budgets in nanoseconds are release 1.3's, and clk_fe stays at 60
MHz. Release 1.3 stays buildable from its own commit, e47635a.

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

The testbench was reworked after release 1.4's first records (r44), where its run reset_both,seed=1 had failed
every RTL at 144 MHz by filing the beats of one burst under another of equal content after a core reset. It now
settles such bursts, and readback responses likewise, by what the ports show rather than by position, its reset
model follows the interface note's reset rows, which now say exactly when a burst runs again after a core reset,
the run reset_core_pair puts a core reset into each pass of one of two equal bursts, and the air is paced at each
grade's own symbol rate, 12 MBd at 144 MHz (runs/r47_testbench_144.rst). The layout, pins, LEF abstract and limits
are r44's.

Release 1.4 is signed off at both grades in both revisions. The testbench's locked copy holds the tb/ files of
e3b952e. Run r49 was `make signoff` of commit a7f6798, alone, in a fresh clone into an empty build folder: it
rebuilt the base from synthesis to the GDS, the repair round, the ECO revision by the metal-only round with its
setup repair, both revisions' hand-off views and the project's own checks, and exited 0 after 70 minutes. All four
configurations ended SIGNOFF PASS (mardan_mud_144 and mardan_mud 30 passed, the ECO configurations 31), and
`signoff run --release` passed for each on r49's databases (runs/r49_release_1_4.rst). The final DEF files of the
base, the repaired base and the ECO revision are byte for byte r44's. Commits after a7f6798 change documents, run
records and the `make spare-power` target only.

Every figure below comes from run r49 (commit a7f6798) unless its row says otherwise. Sign-off's figures of r49
equal r47's to the printed digit (runs/signoff.csv of 1d803d6), and rows marked r44 were measured on r44's databases,
by sign-off or the project's own scripts, whose final DEF files r49 rebuilt byte for byte. r44's base was built
from synthesis by the flow inputs of 005d272 and repaired at the 0.15 ns margin of cc52826. Its ECO revision,
variant eco15, was built by cc52826's metal-only round, and the round with its own setup repair (run r46, merged
in 502dc98) builds it again byte for byte. Run r45 was the clean build of that layout: `make final` of 005d272
into an empty build folder, then `make signoff` of c1bfa49, gave final DEF files byte for byte r44's.

## Targets and results

| target, base revision | specification | 144 MHz | 120 MHz | run |
|---|---|---|---|---|
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS (30 passed), `--release` passes | SIGNOFF PASS (30 passed), `--release` passes | r49 |
| clk_core setup, slow corner, OCV, extracted | at least +0.1 ns (144), +0.2 ns (120) | +0.127 ns | +1.474 ns (1.3: +0.467) | r49 |
| hold and removal, all corners, both modes | met | +0.068 ns worst (fast) | +0.068 ns | r49 |
| mean clk_core arrival over every register, slow, sign-off's parasitics | at most 2.4 ns | 1.614 ns, latest 2.040 ns | same layout | r44 |
| slow Liberty view's clk_core tree maximum | at most 2.9 ns | 1.941 ns (from 0.418 ns) | same layout | views of r44 |
| delay buffers from the tree builder's balancer | none | none | none | r44 |
| port-register clock skew, off the clock's mean, func, slow | at most 0.5 ns | 0.280 ns, 0 of 131 over | same layout | r44 |
| SRAM read lead over the read registers | derived least lead | 0.731 to 1.085 ns against 0.65 and 0.85 ns | same layout | r44 |
| DAMPING spares on free leaves, within fanout and slew | both | damping0 2 sinks, damping1 4 sinks | same layout | r44 |
| hold cells by class (SRAM, scan, functional) | at most 1,100 | 276 (188, 72, 16); 1.3: 303 | same layout | r44 |
| power at the workload (sign-off, each grade's symbol rate) | at most 30.2 mW (144), 25.2 mW (120) | 29.68 mW at 12 MBd (27.84 mW at 10 MBd in r44) | 24.94 mW at 10 MBd (1.3: 24.33) | r49 |
| gcell use beside macros after global route | at most 90%, aim 88% | 86.7% (beside u_sample1) | same layout | r44 |
| every SRAM pin reached after global route | all | all | all | r44 |
| A1 to A1P a priori slack, slow corner | at least 2 ns | 5.452 ns | same layout | r44 |
| synthesized area at floorplan, frozen core | 47% within half a point | 47.16% (trial t144) | same netlist | t144 |
| burst cycles, 512 symbols, 4 passes | at most 2,700 | 1,944 | 1,943 | r49, bench test=workload |
| burst cycles at LANES 8, 3 passes | schedule window | 2,823 | 2,822 | `make ci-lanes8` |
| placed cells (buffers and ties aside) | limit 64,000 | 22,472 | same layout | r49 |
| die area (frozen outline) | 2,356,000 to 2,356,500 um2 | 2,356,242 um2 | same | r49 |
| static IR drop per rail | 3% | 0.100% (VSS) | 0.084% | r49 |
| DRC, LVS, antennas, routing, equivalence | clean | clean | clean | r49 |
| mutants; coverage, lines and branches | 26 of 30 and 14 of 20; 90% | 29 of 30, 20 of 20; 100% (r44: not run) | 29 of 30, 20 of 20; 100% | r49 |
| pins/ and the LEF abstract | unchanged | pin orders equal to pins/, LEF byte for byte 1.3's | same layout | r49 |

| target, ECO revision | specification | 144 MHz | 120 MHz | run |
|---|---|---|---|---|
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS (31 passed), `--release` passes | SIGNOFF PASS (31 passed), `--release` passes | r49 |
| cells added, removed, resized, moved ([frozen] goals) | 0 each | 0, 0, 0, 0; 167 spares used (r44) | same | r49 |
| frozen base_layers, placement, TopVia1, TopMetal1, ports, pins, pin order, outline, clock tree | unchanged | all pass (9 of 9) | same | r49 |
| setup, slow corner | at least +0.1 ns (144), +0.2 ns (120) | +0.127 ns (the base's path) | +1.474 ns | r49 |
| hold, all corners, both modes | met | +0.068 ns worst (fast) | same | r49 |
| A1 to A1P slack, slow corner, sign-off's parasitics | given | 2.401 ns | 3.748 ns | r44 |
| power at the workload | at most 30.2 mW (144), 25.2 mW (120) | 29.71 mW at 12 MBd (27.86 mW at 10 MBd in r44) | 24.96 mW | r49 |
| gcell use beside macros after the ECO's incremental route | at most 90% | 86.7% | same | r44 |
| scan chains | the base's lengths | all eight shift (211, then 384 or 385 flops) | same | r44 |
| both DAMPING copies on free leaves | free, within limits | 2 and 4 sinks, 0.045 and 0.039 ns | same | r44 |
| macros and pin orders | frozen, equal to pins/ | both pass | same | r49 |
| bench, gate-level simulation, mutants and the damping cases | pass | all pass, reset_core_pair and the damping runs included; mutants 29 of 30, 20 of 20 | same | r49 |

## What is closed and what is open

Closed:
- release 1.4 signed off at both grades in both revisions: run r49, `make signoff` of a7f6798 alone in a fresh
  clone into an empty build folder, exited 0 after 70 min with SIGNOFF PASS for all four configurations, and
  `signoff run --release` passed for each on its databases. Its final DEF files are byte for byte r44's, and both
  revisions' hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC of both grades) equal r44's views but for the
  write dates in the GDS and SPEF files (runs/r49_release_1_4.rst)
- the lock: the testbench's locked copy holds the tb/ files of e3b952e, and CI makes the lock check again in all
  four configurations and sign-off's early run on the placed database (`make ci-early`). CI (`.ci/run` in an
  empty environment) on a fresh clone of a7f6798: 13 passed, 0 failed, in 16 min 59 s
- the testbench's attribution after a core reset: bursts and readback responses are settled by what the ports
  show (a beat, STATE's SIDE bit, the report's fields, a response's address and value), never by position. The
  reset model follows the interface note, whose rst_core_n row now says exactly when the burst in process runs
  again, and whose reset paragraph now says that a request taken as rst_core_n falls can be lost (design review
  R28, runs/r47_testbench_144.rst)
- the run reset_core_pair, at both grades in both revisions: it fails on the bench of ebe7dfb at both grades and
  passes on the new bench; three bugs planted in scratch copies of the RTL fail the new bench
- the air paced at each grade's symbol rate, five clk_fe cycles a symbol at 144 MHz, so the 144 MHz power is
  measured at 12 MBd: 29.68 mW (base) and 29.71 mW (ECO revision) against 30.2 mW; the burst cycles are
  unchanged and no unit failed at five cycles a symbol
- at 144 MHz in both revisions the bench (reset_both,seed=1 included), gate-level simulation, coverage and the
  mutant draw pass; tb/pending is removed, since no row is open
- all four configurations recorded with `signoff run --record` on r44's databases with the new bench (run r47,
  runs/signoff.csv of 1d803d6)
- the metal-only round's setup repair, timed on its own routing of the changed nets over sign-off's extraction of
  the base (run r46, merged in 502dc98). It extracts in a session of its own, since the extractor drops the
  router's patches, and the fanout fix leaves tie nets alone. On r44's base it moves nothing, reads the A1 to A1P
  stage as sign-off does (2.401 ns at 144 MHz), and builds an ECO revision byte for byte eco15's
- CI runs mutants and coverage at 144 MHz as well, in four groups side by side
- from release 1.4's first records: the 144 MHz grade's configurations, design files and constraints by grade;
  the RTL for 6.944 ns with A1P; the SRAM leads built into the tree and required by the clock-tree check; hold
  cells by class; the repair round's port budgets on sign-off's parasitics; review rows R24 to R27; the
  integration notes for each neighbour; `make views` for both revisions with both grades' SDC views, the LEF
  abstract byte for byte release 1.3's; the ECO round's fanout fix; r45, the clean run, with databases byte for
  byte r44's

Open:
- Via4 and Metal5 are not held in the ECO revision, as in release 1.3; the ECO rerouted 210 nets.
- the testbench's listed weaknesses: a request that waits in the input unit's skid buffer through a whole core
  reset and is then lost passes, since no port shows when it starts; bursts equal in every beat and every report
  field cannot be told apart at the ports, and the testbench files the report under the earliest; readback
  histories still open when the testbench settles keep the one that answered the latest requests; the estimate
  read-enable mutant survives the draw (29 of 30).
- the round's setup repair makes no move on release 1.4's layout at the released 0.15 ns margin, since the patch
  paths are far from binding. Its moves were exercised there only at raised margins in trial r48: at 2.2 ns it made
  four moves in the same round as the fanout split, lifted the worst damping path from 1.704 to 2.201 ns, read
  within 4 ps of sign-off's parasitics, and its database (eco_m22, not the release) failed sign-off at both grades
  only on the lock, which had not yet been renewed, with frozen 9 of 9 and no cell added, removed, resized or
  moved. The CONTROL readback path, 0.374 ns at 144 MHz, takes no move.

Noticed and left alone:
- in r44 the estimator's write enable crossed the strip twice on its way to u_estimate1 (-0.517 ns at sign-off
  before the repair round); the round fixed it by sizing alone, after two of its attempts stopped on a net whose
  global route missed a pin (RSZ-0074). A register for the estimate buffers' enables beside them would take the
  path out of the repair's hands.
- the status port's registers are clocked 0.32 ns before the clock's mean, which the port budget pays for.
- the SRAM leads are derived at the 0.15 ns clock-slew limit and a 2.4 ns branch, so they are conservative (the
  tree gives about 0.04 ns of slew at the macros).
- the 144 MHz base keeps 0.52 mW of the 30.2 mW power limit at 12 MBd.
- the spares draw 0.65% of the workload power in the base (0.194 mW of 29.68 mW at 144 MHz) and 0.71% in the ECO
  revision (0.212 of 29.71 mW), from `make spare-power` on r49's sign-off runs; the target now charges the spare
  flops' clock pins at the grade of the run it reads.
- the ECO's synth_cells figure counts ABC's buffers (39,809); the flow's default-activity power report and the
  trunk's arrival spread are as in release 1.3.
- the GDS and SPEF views carry their write dates, so two builds of one layout differ in those bytes alone.

## Tests

The test command is

    make ci

It runs the model's tests (pytest), `signoff run --only lock,design,bench,mutants,coverage` on all four
configurations, the check that the 144 MHz design files match their generator, the four-state reset simulation
of both revisions in Icarus, the check that the ECO's payload flop survives synthesis, the LANES 8 bench run at
both grades, the estimate access check, and the flow through global placement with its checks (the SRAM leads
file current, unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, and
the floorplan and scan targets) and sign-off's early run on the placed database (`make ci-early`). The parts
run in four groups side by side, and it ends with a line `N passed, N failed`. CI runs it through `.ci/run`,
which installs what it needs first.

`make signoff` builds the base from synthesis to the GDS at 144 MHz, runs the repair round, signs it off at both
grades side by side while the clock-tree, congestion and scan checks and the metal-only ECO round run, and then
signs the ECO revision off at both grades with its own checks, the congestion of the ECO's global route included,
while `make views` writes both revisions' hand-off views into build/views/ (log in build/views.log). It runs
outside CI and ends with an error if any part fails. `make long-paths` lists the setup paths over 95% of the period
by the registers at both ends.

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
| tb/ | self-checking testbench (locked), the four-state bench and the scan bench |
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
