# Mardan-MUD

Mardan-MUD is one slice of a satellite gateway receiver. Two terminals share one return-link carrier, and the
block separates them: it estimates both channels from their superimposed, Walsh-covered pilots and
demodulates every data symbol jointly over the 16 points of the two-user QPSK constellation, with 16 lanes of
squared distance and a max-log unit that sends 6-bit extrinsic LLRs to each user's decoder. The decoders
return a priori LLRs, and a burst of up to 512 symbols is demodulated up to four times. The block is one flat
hardened level in IHP SG13G2, one layout for a 144 MHz and a 120 MHz grade, with eight SRAM macros. It is delivered in two revisions: the base,
and an ECO revision that adds a priori damping under a new CONTROL bit (doc/interface.rst, section ECO revision).

![Routed base revision of release 1.5, built by run r50](runs/r50_final.png)

## Release 1.5

This is release 1.5 of both revisions, on a new layout signed off at both grades. It mends two reset faults at the
input unit, and the ECO revision is rebuilt on the new base by its own metal-only round. The outline, the macros
and their places, the pins, the port budgets and the LEF abstract are release 1.4's, and the limits are unchanged.
Release 1.4 stays buildable from its own commit, a7f6798.

- A control write or readback taken on the clk_fe edges after rst_core_n falls, before the input unit has seen
  the core's reset, used to be started and then dropped, so it was lost. The input unit now keeps a request that
  rose on either of the two clk_fe edges before it saw the reset, since the core cannot have seen it, and the core
  carries it out once it has left reset. chn_ready still changes only on clk_fe edges (the Mardan-MUD interface, section
  Resets; design review R28). The locked testbench requires such a request to be carried out, and its runs
  reset_both with seeds 8 and 39, which fail on release 1.4 at 144 and 120 MHz, pass.
- The sample buffers' write enables were gates on flops that rst_fe_n clears, so a reset of clk_fe alone could
  pulse a write into the buffer that the core reads. Every SRAM input is now a register at the macro pins or a
  tie: the sample write port in the input unit, and the read ports and the estimate buffers' enables and
  address in the sequencer and the LLR links. The reads go out a cycle after the address counters, so a pass takes
  N + 16 cycles (N + 15 before) and the workload's burst 1,951 cycles at 144 MHz (1,944 before). `make
  ci-macro-inputs` proves on the synthesized netlist that every SRAM input comes straight from a register or a
  tie, and that no enable comes from a register output that rises in reset. It fails on 68 bits of release 1.4's
  netlist. `make check-macro-inputs` judges the final databases through their hold buffers in `make signoff`.
- The registers cost power: 1.57 mW more at 144 MHz and 1.33 mW more at 120 MHz, most of it in the clock
  network. Both grades are now above the power targets that release 1.4 set (row below, and the open list).
- The documents state the host's procedures and the port timing that they left open: RUN is cleared and STATE
  read until BUSY is clear before a pipeline field changes, no burst is sent while RUN is clear that would find
  both sample buffers full, ESTIMATE is undefined until written, and the counting edges of a pass, a take, a
  report and a response are given.

Release 1.5 is signed off at both grades in both revisions. Run r50 built the new layout from synthesis with
`make signoff SIGNOFF_OPTIONS=--record` of 04810e3, which renewed runs/signoff.csv: all four configurations ended
SIGNOFF PASS with every project check passing. Run r51 was the same command of ec68864, alone but for a CI run,
in a fresh clone into an empty build folder. It rebuilt every level from the committed files, its final DEF files
of the base, the repaired base and the ECO revision are byte for byte r50's, all four configurations ended SIGNOFF
PASS with r50's figures, and runs/signoff.csv as r51 wrote it equals r50's (runs/r50_r51_release_1_5.rst).
`signoff run --release` was not run on release 1.5's databases. Commits after ec68864 change documents and run
records only.

Every figure below comes from run r50 (commit 04810e3) unless its row says otherwise, and run r51 rebuilt the
same databases.

## Targets and results

| target, base revision | specification | 144 MHz | 120 MHz | run |
|---|---|---|---|---|
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS (29 passed, record renewed), again in r51 | SIGNOFF PASS (29 passed, record renewed), again in r51 | r50, r51 |
| clk_core setup, slow corner, OCV, extracted | at least +0.1 ns (144), +0.2 ns (120) | +0.164 ns (1.4: +0.127) | +1.511 ns (1.4: +1.474) | r50 |
| hold and removal, all corners, both modes | met | +0.065 ns worst (fast) | +0.065 ns | r50 |
| every SRAM input from a register or a tie, no enable that rises in reset | all | 0 of 1,888 bits failing, synthesized and final | same layout | r50 |
| mean clk_core arrival over every register, slow, sign-off's parasitics | at most 2.4 ns | 1.648 ns, latest 2.094 ns | same layout | r50 |
| slow Liberty view's clk_core tree maximum | at most 2.9 ns | 1.987 ns (from 0.446 ns) | same layout | views of r50 |
| port-register clock skew, off the clock's mean, func, slow | at most 0.5 ns | 0.130 ns, 0 of 133 over | same layout | r50 |
| SRAM read lead over the read registers | derived least lead | 0.742 to 1.109 ns against 0.65 and 0.85 ns | same layout | r50 |
| DAMPING spares on free leaves, within fanout and slew | both | damping0 3 sinks, damping1 7 sinks | same layout | r50 |
| hold cells by class (SRAM, scan, functional) | at most 1,100 | 327 (216, 78, 33); 1.4: 276 | same layout | r50 |
| power at the workload (sign-off, each grade's symbol rate) | at most 30.2 mW (144), 25.2 mW (120), release 1.4's targets | 31.25 mW at 12 MBd, not met (1.4: 29.68) | 26.27 mW at 10 MBd, not met (1.4: 24.94) | r50 |
| gcell use beside macros after global route | at most 90%, aim 88% | 86.7% (beside u_sample1) | same layout | r50 |
| A1 to A1P a priori slack, slow corner | at least 2 ns | not read on this layout (r44: 5.452 ns) | same layout | |
| delay buffers from the tree builder's balancer | none | not read on this layout | same layout | |
| every SRAM pin reached after global route | all | all (2,140 pins on nets) | all | r50 |
| synthesized area at floorplan, frozen core | 47% within half a point | 47.47% (1.4: 47.16%) | same netlist | r50, `make check-floorplan` |
| burst cycles, 512 symbols, 4 passes | at most 2,700 | 1,951 | 1,950 | r50, bench test=workload |
| burst cycles at LANES 8, 3 passes | schedule window | 2,829 | 2,828 | `make ci-lanes8` |
| placed cells (buffers and ties aside) | limit 64,000 | 22,839 | same layout | r50 |
| die area (frozen outline) | 2,356,000 to 2,356,500 um2 | 2,356,242 um2 | same | r50 |
| static IR drop per rail | 3% | 0.086% (VSS) | 0.072% | r50 |
| DRC, LVS, antennas, routing, equivalence | clean | clean | clean | r50 |
| mutants; coverage, lines and branches | 26 of 30 and 14 of 20; 90% | 30 of 30, 19 of 20; 100% | 30 of 30, 19 of 20; 100% | r50 |
| pins/ and the LEF abstract | unchanged | pin orders equal to pins/, LEF byte for byte 1.3's | same layout | r50 |

| target, ECO revision | specification | 144 MHz | 120 MHz | run |
|---|---|---|---|---|
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS (30 passed, record renewed), again in r51 | SIGNOFF PASS (30 passed, record renewed), again in r51 | r50, r51 |
| cells added, removed, resized, moved ([frozen] goals) | 0 each | 0, 0, 0, 0; 171 spares used | same | r50 |
| frozen base_layers, placement, TopVia1, TopMetal1, ports, pins, pin order, outline, clock tree | unchanged | all pass (9 of 9) | same | r50 |
| setup, slow corner | at least +0.1 ns (144), +0.2 ns (120) | +0.164 ns (the base's lane path) | +1.511 ns | r50 |
| hold, all corners, both modes | met | +0.066 ns worst (fast) | same | r50 |
| A1 to A1P slack, slow corner, the round's routing over sign-off's extraction | given | 2.247 ns | not read | r50 |
| power at the workload | at most 30.2 mW (144), 25.2 mW (120), release 1.4's targets | 31.28 mW at 12 MBd, not met (1.4: 29.71) | 26.29 mW, not met (1.4: 24.96) | r50 |
| gcell use beside macros after the ECO's incremental route | at most 90% | 83.3% | same | r50 |
| scan chains | the base's lengths | all eight shift (250, then 393 or 394 flops) | same | r50 |
| both DAMPING copies on free leaves | free, within limits | 3 and 7 sinks, 0.040 and 0.035 ns | same | r50 |
| macros, pin orders, SRAM inputs from registers | frozen, equal to pins/, all | all pass | same | r50 |
| bench, gate-level simulation, mutants and the damping cases | pass | all pass, reset_both seeds 8 and 39 and the damping runs included; mutants 30 of 30, 19 of 20; coverage 100% | same | r50 |

## What is closed and what is open

Closed:
- the request lost as rst_core_n falls: kept by the input unit and carried out after the reset; reset_both with
  seeds 8 (fails release 1.4 at 144 MHz) and 39 (fails it at 120 MHz) are in the bench's runs at both grades in
  both revisions and pass. The interface's reset paragraph and its row for both resets say what the block does with
  words taken on those edges, and design review R28 names the runs.
- the sample buffer write that rst_fe_n could start: the write port and every other SRAM input are registers,
  proved on the synthesized netlist by `make ci-macro-inputs` in CI (it fails on release 1.4's netlist) and on the
  final databases of both revisions by `make check-macro-inputs` in `make signoff`. The estimate buffers' write
  enable, which release 1.4's repair round had to size where it crossed the strip, is now one of those registers.
- the new layout: run r50 rebuilt the base from synthesis, the repair round and the ECO revision by its metal-only
  round, and signed off all four configurations (runs/r50_r51_release_1_5.rst). Run r51, the clean run of ec68864,
  rebuilt the same layout byte for byte and signed it off again.
- the documents' host procedures and open port timing (interface, sections Registers, Burst check, Status port,
  LLR links, Requests that meet and Resets; the specification's pass schedule; review row C3), with the cycle
  figures read in simulation of this RTL.
- no script or patch of an earlier ECO or metal change is left without use: the repair round and the metal-only
  round are the ones of release 1.4 and run in `make signoff` on the new base.
- CI: `.ci/run` in an empty environment on a fresh clone of ec68864, 14 passed, 0 failed, in 57 min 30 s with run
  r51 sharing the machine.

Open:
- `signoff run --release` was not run on release 1.5's databases; the sign-off runs of r50 and r51 passed.
- the workload power is above release 1.4's targets at both grades: 31.25 mW against 30.2 mW at 144 MHz (12 MBd)
  and 26.27 against 25.2 mW at 120 MHz (10 MBd), in the base (run r50). The targets are the project's own, kept in this
  table from earlier releases, and are not among the specification's limits. Of the rise
  of 1.57 mW at 144 MHz, 1.67 mW is the clock network, which now clocks about 100 more registers in every cycle
  (the macro port registers, the token stage, the LLR links' fourth queue entry and the sample write port).
  Gating those registers with the pass is the fix and is not made in this release.
- one control mutant survives the draw (19 of 20): the readback arbitration's write exclusion stuck at 1, which
  grants an ESTIMATE readback in a cycle in which the estimator writes. None of the sign-off runs asks for ESTIMATE
  in such a cycle. The project's own access check (`make ci-estimate-access`) now runs seed 108 of the random test
  as well, which meets such a cycle and fails that mutant in a scratch copy of the RTL at both grades.
- Via4 and Metal5 are not held in the ECO revision.
- the testbench's listed weaknesses: a request that waits in the input unit's skid buffer through a whole core
  reset and is then lost passes, since no port shows when it starts; bursts equal in every beat and every report
  field cannot be told apart at the ports, and the testbench files the report under the earliest; readback
  histories still open when the testbench settles keep the one that answered the latest requests.
- the round's setup repair made no move on this layout at the released 0.15 ns margin; its moves were exercised
  at raised margins only in trial r48, on release 1.4's layout.

Noticed and left alone:
- the status port's registers are clocked before the clock's mean, which the port budget pays for.
- the SRAM leads are derived at the 0.15 ns clock-slew limit and a 2.4 ns branch, so they are conservative.
- the spares draw 0.62% of the workload power in the base at 144 MHz (0.194 of 31.25 mW, `make spare-power` on
  r50's sign-off run).
- the ECO's synth_cells figure counts ABC's buffers; the flow's default-activity power report and the trunk's
  arrival spread are as in release 1.3.
- the GDS and SPEF views carry their write dates, so two builds of one layout differ in those bytes alone.
- the synthesized area at floorplan is 47.47% of the frozen core, 0.03 points under the top of its band, so a
  further RTL addition needs area taken out elsewhere first.
- synthesis merges the equal low bits of a point sum and difference (point[15] and point[75], point[90] and
  point[30]) one way in the base and the other way in the ECO's synthesis. flow/eco_cones.py now matches such
  pairs by proof; the layout keeps the base's registers.
- the integration notes name the ECO revision's DAMPING register as one spare flop, u_control_status.damping,
  where the layout holds two copies, damping0 and damping1.

## Tests

The test command is

    make ci

It runs the model's tests and the macro-input check's tests (pytest), `signoff run --only lock,design,bench,mutants,coverage` on all four
configurations, the check that the 144 MHz design files match their generator, the four-state reset simulation
of both revisions in Icarus, the check that the ECO's payload flop survives synthesis, the check that every SRAM input
of the synthesized netlist comes straight from a register or a tie (`make ci-macro-inputs`), the LANES 8 bench run
at both grades, the estimate access check (the bench's runs and seed 108 of the random test), and the flow through global placement with its checks (the SRAM leads
file current, unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, and
the floorplan and scan targets) and sign-off's early run on the placed database (`make ci-early`). The parts
run in four groups side by side, and it ends with a line `N passed, N failed`. CI runs it through `.ci/run`,
which installs what it needs first.

`make signoff` builds the base from synthesis to the GDS at 144 MHz, runs the repair round, signs it off at both
grades side by side while the clock-tree, congestion, scan and macro-input checks and the metal-only ECO round run, and then
signs the ECO revision off at both grades with its own checks, the congestion of the ECO's global route included,
while `make views` writes both revisions' hand-off views into build/views/ (log in build/views.log). It runs
outside CI and ends with an error if any part fails. `make signoff SIGNOFF_OPTIONS=--record` renews
runs/signoff.csv after a change that moves the figures. `make long-paths` lists the setup paths over 95% of the period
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
