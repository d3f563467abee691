# Mardan-MUD

Mardan-MUD is one slice of a satellite gateway receiver. Two terminals share one return-link carrier, and the
block separates them: it estimates both channels from their superimposed, Walsh-covered pilots and
demodulates every data symbol jointly over the 16 points of the two-user QPSK constellation, with 16 lanes of
squared distance and a max-log unit that sends 6-bit extrinsic LLRs to each user's decoder. The decoders
return a priori LLRs, and a burst of up to 512 symbols is demodulated up to four times. The block is one flat
hardened level in IHP SG13G2, one layout for a 144 MHz and a 120 MHz grade, with eight SRAM macros. It is delivered in two revisions: the base,
and an ECO revision that adds a priori damping under a new CONTROL bit (doc/interface.rst, section ECO revision).

![Routed base revision of release 1.5, built by run r54](runs/r54_final.png)

## Release 1.5

This is release 1.5 of both revisions, on a new layout signed off at both grades. It mends two reset faults at the
input unit, and every demodulation pass keeps within the pass schedule as the ports count it. The ECO revision is
rebuilt on the new base by its own metal-only round. The outline, the macros and their places, the pins, the port
budgets and the LEF abstract are release 1.4's, and the limits are unchanged. Release 1.4 stays buildable from its
own commit, a7f6798.

- A control write or readback taken on the clk_fe edges after rst_core_n falls, before the input unit has seen
  the core's reset, is kept by the input unit, since the core cannot have seen it, and carried out once the core
  has left reset. chn_ready still changes only on clk_fe edges (the Mardan-MUD interface, section Resets; design
  review R28). The locked testbench requires such a request to be carried out, in its runs reset_both with seeds
  8 and 39.
- Every SRAM input is a register at the macro pins or a tie: the sample write port in the input unit, and the read
  ports and the estimate buffers' enables and address in the sequencer and the LLR links, so that no reset of one
  domain can pulse a write into a buffer that the other reads. `make ci-macro-inputs` proves on the synthesized
  netlist that every SRAM input comes straight from a register or a tie, and that no enable comes from a register
  output that rises in reset. `make check-macro-inputs` judges the final databases through their hold buffers in
  `make signoff`.
- An a priori set is complete at the handshake of its last beat, so a pass takes N + 16 cycles at most (2 N + 16
  at LANES 8), counted as the specification's pass schedule counts it, and the workload's bursts take 1,948 cycles
  at 144 MHz. The pass schedule check (tb/mud_pass_schedule_check.sv), bound into the project's own bench builds,
  times every pass after an a priori set at the ports in every bench run of both revisions and in the LANES 8 run.
- The ECO revision keeps the DAMPING readback term as a net of its own (damping_read), so that the metal-only round
  ORs it in at the CONTROL readback register, and the round reuses only base nets driven near the register that a
  patch cone feeds.
- The documents state the host's procedures and the port timing: RUN is cleared and STATE read until BUSY is clear
  before a pipeline field changes, no burst is sent while RUN is clear that would find both sample buffers full,
  ESTIMATE is undefined until written, and the counting edges of a pass, a take, a report and a response are given.

Release 1.5 is signed off at both grades in both revisions from commit 83a31aa. Run r54 was `make signoff
SIGNOFF_OPTIONS=--record` of 83a31aa in a clean checkout whose build folder held the stages that run r53 had built
from ef4bff4 in an empty folder, each reused only where the content of its inputs was unchanged: the base and its
repair round from r53, the ECO patch and round from the trial of cc4b722's files on r53's base. All four
configurations ended SIGNOFF PASS with every project check passing, and runs/signoff.csv holds r54's figures
(runs/r52_r54_release_1_5.rst). `signoff run --release` on r54's databases, each with its own output folder, passed for all four configurations
(30 passed in the base, 31 in the ECO revision, the record check included). Commits after 83a31aa change documents and run records only.

Every figure below comes from run r54 (commit 83a31aa) unless its row says otherwise.

## Targets and results

| target, base revision | specification | 144 MHz | 120 MHz | run |
|---|---|---|---|---|
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS (29 passed, record renewed) | SIGNOFF PASS (29 passed, record renewed) | r54 |
| clk_core setup, slow corner, OCV, extracted | at least +0.1 ns (144), +0.2 ns (120) | +0.041 ns, not met (limit 0 met) | +1.388 ns | r54 |
| hold and removal, all corners, both modes | met | +0.081 ns worst (fast) | +0.081 ns | r54 |
| pass cycles at the ports, passes 2 to 4 | the pass schedule | every pass at its bound, 268 passes judged | every pass at its bound, 269 passes judged; LANES 8 too | `make ci-estimate-access` and `make ci-lanes8` in CI of 83a31aa; 144 MHz passes on 4727729 |
| every SRAM input from a register or a tie, no enable that rises in reset | all | 0 of 1,888 bits failing, synthesized and final | same layout | r54 |
| mean clk_core arrival over every register, slow, sign-off's parasitics | at most 2.4 ns | 1.614 ns, latest 2.050 ns | same layout | r54, `make clock-arrivals` |
| port-register clock skew, off the clock's mean, func, slow | at most 0.5 ns | 0.325 ns, 0 of 135 over | same layout | r54 |
| slow Liberty view's clk_core tree maximum | at most 2.9 ns | 1.950 ns (from 0.432 ns) | same layout | views of r54 |
| SRAM read lead over the read registers | derived least lead | 0.713 to 1.087 ns against 0.65 and 0.85 ns | same layout | r54 |
| DAMPING spares on free leaves, within fanout and slew | both | damping0 4 sinks, damping1 5 sinks | same layout | r54 |
| hold cells by class (SRAM, scan, functional) | at most 1,100 | 314 (217, 63, 34) | same layout | r54, `make count-hold-cells` |
| power at the workload (sign-off, each grade's symbol rate) | at most 30.2 mW (144), 25.2 mW (120), release 1.4's targets | 30.59 mW at 12 MBd, not met | 25.73 mW at 10 MBd, not met | r54 |
| gcell use beside macros after global route | at most 90%, aim 88% | 80.0% (beside u_sample1) | same layout | r54 |
| every SRAM pin reached after global route | all | all (2,140 pins on nets) | all | r54 |
| synthesized area at floorplan, frozen core | 47% within half a point | 47.47% | same netlist | `make check-floorplan` in CI of 83a31aa |
| burst cycles, 512 symbols, 4 passes | at most 2,700 | 1,948 | 1,947 | r54, bench test=workload |
| burst cycles at LANES 8, 3 passes | schedule window | 2,827 | 2,826 | `make ci-lanes8` |
| placed cells (buffers and ties aside) | limit 64,000 | 22,758 | same layout | r54 |
| die area (frozen outline) | 2,356,000 to 2,356,500 um2 | 2,356,242 um2 | same | r54 |
| static IR drop per rail | 3% | 0.074% (VSS) | 0.062% | r54 |
| DRC, LVS, antennas, routing, equivalence | clean | clean | clean | r54 |
| mutants; coverage, lines and branches | 26 of 30 and 14 of 20; 90% | 30 of 30, 19 of 20; 100% | 30 of 30, 19 of 20; 100% | r54 |
| pins/ and the LEF abstract | unchanged | pin orders equal to pins/, LEF byte for byte 1.3's | same layout | r54 |

| target, ECO revision | specification | 144 MHz | 120 MHz | run |
|---|---|---|---|---|
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS (30 passed, record renewed) | SIGNOFF PASS (30 passed, record renewed) | r54 |
| cells added, removed, resized, moved ([frozen] goals) | 0 each | 0, 0, 0, 0; 166 spares used | same | r54 |
| frozen base_layers, placement, TopVia1, TopMetal1, ports, pins, pin order, outline, clock tree | unchanged | all pass (9 of 9) | same | r54 |
| setup, slow corner | at least +0.1 ns (144), +0.2 ns (120) | +0.036 ns, not met (limit 0 met), CONTROL write to the damping0 spare | +1.383 ns | r54 |
| hold, all corners, both modes | met | +0.081 ns worst (fast) | same | r54 |
| power at the workload | at most 30.2 mW (144), 25.2 mW (120), release 1.4's targets | 30.62 mW at 12 MBd, not met | 25.75 mW, not met | r54 |
| gcell use beside macros after the ECO's incremental route | at most 90% | 80.0% | same | r54 |
| scan chains | the base's lengths | all eight shift (250, then 393 or 394 flops) | same | r54 |
| macros, pin orders, SRAM inputs from registers | frozen, equal to pins/, all | all pass | same | r54 |
| bench, gate-level simulation, mutants and the damping cases | pass | all pass, reset_both seeds 8 and 39 and the damping runs included; mutants 29 of 30, 19 of 20; coverage 100% | same | r54 |

## What is closed and what is open

Closed:
- the pass schedule at the ports: an a priori set completes at its last handshake, and every pass 2 to 4 keeps
  within the pass schedule in both revisions, judged at the ports by the pass schedule check in the bench runs of CI
  (`make ci-estimate-access`, `make ci-estimate-access-eco`, `make ci-lanes8`, `make ci-lanes8-144`), and the LANES 8
  burst figures at both grades are set to the new counts. The ECO revision's LANES 8 run passed at both grades too
  (outside CI).
- the request lost as rst_core_n falls: kept by the input unit and carried out after the reset; reset_both with
  seeds 8 and 39 are in the bench's runs at both grades in both revisions and pass. The interface's reset paragraph
  and its row for both resets say what the block does with words taken on those edges, and design review R28 names
  the runs.
- the sample buffer write that rst_fe_n could start: the write port and every other SRAM input are registers,
  proved on the synthesized netlist by `make ci-macro-inputs` in CI and on the final databases of both revisions by
  `make check-macro-inputs` in `make signoff`.
- the new layout: r54 signed off all four configurations of the base built from synthesis in r53, its repair round
  and the ECO revision's metal-only round (runs/r52_r54_release_1_5.rst).
- the documents: the specification's pass schedule counts a pass from the a priori handshake, and the integration
  notes name both DAMPING flops, u_control_status.damping0 and damping1, in sections Scan and ECO revision.
- no script or patch of an earlier ECO or metal change is left without use: the repair round and the metal-only
  round run in `make signoff` on the new base.
- CI: `.ci/run` in an empty environment on a fresh clone of e33c0f9, 15 passed, 0 failed, in 28 min 1 s on an
  otherwise idle machine (83a31aa: 15 passed, 0 failed, in 39 min beside run r54).

Open:
- setup at 144 MHz is +0.041 ns in the base, under the +0.1 ns target though over sign-off's limit of 0. The path
  is the CONTROL readback from u_control_status.readback_select[1], beside the estimate buffers at the west end, to
  value[11] at the east end, 2.5 mm with 11 repeaters. The repair round sizes it to +0.157 ns on its own estimate,
  and sign-off's extraction of the rerouted nets reads 0.116 ns less; a round at a 0.30 ns margin gave +0.066 ns
  (r53). A register stage in the readback path, which has cycles to spare against its bound of 16, is the fix.
- setup at 144 MHz in the ECO revision is +0.036 ns, at the damping0 spare's data input from the CONTROL write
  (about 600 um), where the metal-only round's moves do not help against its 0.15 ns margin.
- the ECO revision's mutant draw has a survivor that the base's draw does not hold: rtl/mud_sync2.sv line 14,
  u_sync_fe_in_reset.sync_stage2 stuck at 0, which removes the hold-off of a take while the clk_fe domain is in
  reset. In a scratch copy of the RTL with fe_in_reset tied to 0, seeds 1 to 30 of each of reset_fe, reset_both and
  random passed (90 runs), so no run found makes it visible at the ports; whether it can be seen at all was not
  analysed. The logic is the same in both revisions.
- the workload power is above release 1.4's targets at both grades: 30.59 mW against 30.2 mW at 144 MHz (12 MBd)
  and 25.73 against 25.2 mW at 120 MHz (10 MBd), in the base. The targets are the project's own, kept in this table
  from earlier releases, and are not among the specification's limits. The clock network draws 16.18 mW of the 30.59
  mW, and it clocks the macro port registers, the token stage, the LLR links' fourth queue entry and the sample
  write port in every cycle. Gating those registers with the pass is the fix and is not made in this release.
- one control mutant survives the draw (19 of 20): the readback arbitration's write exclusion stuck at 1, which
  grants an ESTIMATE readback in a cycle in which the estimator writes. None of the sign-off runs asks for ESTIMATE
  in such a cycle. The project's own access check (`make ci-estimate-access`) runs seed 108 of the random test as
  well, which meets such a cycle and fails that mutant in a scratch copy of the RTL at both grades.
- flow/spare_reserve.tcl was written by `make spare-reserve` at 4727729 from the patch before the ECO revision kept
  damping_read, so the reserve holds more than the present patch needs; written again, it would change the base
  layout.
- Via4 and Metal5 are not held in the ECO revision.
- the testbench's listed weaknesses: a request that waits in the input unit's skid buffer through a whole core
  reset and is then lost passes, since no port shows when it starts; bursts equal in every beat and every report
  field cannot be told apart at the ports, and the testbench files the report under the earliest; readback
  histories still open when the testbench settles keep the one that answered the latest requests.
- the pass schedule check judges only passes during which both decoders take every beat, so the random runs, whose
  decoders hold ex_ready low at times, judge none.

Noticed and left alone:
- the status port's registers are clocked before the clock's mean, which the port budget pays for.
- the SRAM leads are derived at the 0.15 ns clock-slew limit and a 2.4 ns branch, so they are conservative.
- the ECO's synth_cells figure counts ABC's buffers; the flow's default-activity power report and the trunk's
  arrival spread are as in release 1.3.
- the GDS and SPEF views carry their write dates, so two builds of one layout differ in those bytes alone.
- the synthesized area at floorplan is 47.47% of the frozen core, 0.03 points under the top of its band, so a
  further RTL addition needs area taken out elsewhere first.
- synthesis merges the equal low bits of a point sum and difference (point[15] and point[75], point[90] and
  point[30]) one way in the base and the other way in the ECO's synthesis. flow/eco_cones.py matches such pairs by
  proof; the layout keeps the base's registers.
- the specification's table of spare cells by type and design review R21 give figures and names of earlier
  releases (a single DAMPING spare in R21).
- the specification's new counting sentence names the a priori handshake, which pass 1 does not have; pass 1 is
  counted from its start condition as its row of the table gives it.

## Tests

The test command is

    make ci

It runs the model's tests and the macro-input check's tests (pytest), `signoff run --only lock,design,bench,mutants,coverage` on all four
configurations, the check that the 144 MHz design files match their generator, the four-state reset simulation
of both revisions in Icarus, the check that the ECO's payload flop survives synthesis, the check that every SRAM input
of the synthesized netlist comes straight from a register or a tie (`make ci-macro-inputs`), the LANES 8 bench run
at both grades, the bench's runs and seed 108 of the random test in both revisions with the estimate access check
and the pass schedule check bound in (`make ci-estimate-access`, `make ci-estimate-access-eco`; the LANES 8 run
binds both too), and the flow through global placement with its checks (the SRAM leads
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
scripts/mask_changes.py the GDS layers that differ between two layouts. `make eco-spare-check` tries the ECO patch's
assignment to the base's spares alone.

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
| tb/ | self-checking testbench (locked), the four-state bench, the scan bench, and the pass schedule check that the project's own bench builds bind in |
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
