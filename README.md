# Mardan-MUD

Mardan-MUD is one slice of a satellite gateway receiver. Two terminals share one return-link carrier, and the
block separates them: it estimates both channels from their superimposed, Walsh-covered pilots and
demodulates every data symbol jointly over the 16 points of the two-user QPSK constellation, with 16 lanes of
squared distance and a max-log unit that sends 6-bit extrinsic LLRs to each user's decoder. The decoders
return a priori LLRs, and a burst of up to 512 symbols is demodulated up to four times. The block is one flat
hardened level in IHP SG13G2 at 120 MHz, with eight SRAM macros. It is delivered in two revisions: the base,
and an ECO revision that adds a priori damping under a new CONTROL bit (doc/interface.rst, section ECO revision).

![Routed base revision, built by run r41 and signed off by run r42](runs/r41_final.png)

## Release 1.3

This is release 1.3 of both revisions. It keeps release 1.2's function, macros, outline, pins and clock tree
design (the LEF abstract is byte for byte that of 1.2) and changes two things:

- the base carries 655 spare cells (specification, section Spare cells): a damping reserve in two halves between
  each user's a priori A1 read registers and a2_apriori registers, sized at one and a half times the ECO's patch as
  synthesized on the spare set, a general reserve of one mix in each trunk band and beside each port group, and
  the DAMPING spare flop at the CONTROL register. The 25 spare flops sit on free leaves and in the scan chains.
- the ECO revision is a metal-only change: the patch is made of the base's spares by rewiring (flow/eco_metal.tcl),
  no cell is added, removed, resized or moved, fill and grid stay, and sign-off proves the shared base layers. Its
  GDS differs from the base's on Metal1 to Metal5 and Via1 to Via4 alone; every other mask is the base's.

Every figure below comes from run r42: `make signoff` of f0e0b9b in a clean clone whose build folder held
run r41's stages (`make signoff` of 5945488 from an empty build folder, then `make signoff-eco` of 7ebf90d in the
same clone), so that every stage's stamp matched and sign-off and the project's checks ran again on those
databases; `signoff run --release` and `make views` ran on the same databases (runs/r39_r42_release_1_3.rst,
runs/views_r41_eco.rst). The record in runs/signoff.csv was written by `signoff run --record` on r41's databases
and committed first. Later commits change documents, run records and pictures only.

## Targets and results

| target, base revision | specification | measured | run |
|---|---|---|---|
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS (30 passed, `--release`) | r42 |
| clk_core setup, slow corner, OCV, extracted | at least +0.2 ns | +0.467 ns (1.2: +0.325) | r42 |
| clk_fe setup, and shift mode at 25 MHz | 16.667 ns, 40 ns | met (shift +3.023 ns) | r42 |
| hold and removal, all corners, both modes | met | +0.079 ns worst (fast), +0.227 ns at slow | r42 |
| mean clk_core arrival over every register, slow, sign-off's parasitics | at most 2.4 ns | 1.585 ns (1.2: 1.583), latest 1.984 ns | r42 |
| slow Liberty view's clk_core tree maximum | at most 2.9 ns | 1.889 ns (1.2: 1.876) | r42 |
| delay buffers from the tree builder's balancer | none | none | r42 |
| port-register clock skew, off the clock's mean | at most 0.5 ns | 0.293 ns worst (slow), 0 of 208 over | r42 |
| SRAM clock lead over its read registers | at least 0.2 ns | 0.257 ns at least (sample 0, port B) | r42 |
| every spare flop on a free leaf; the DAMPING spare within fanout and slew | all | 25 of 25; 7 sinks, 0.037 ns | r42 |
| hold cells, all classes (SRAM, scan, functional) | at most 1,100 | 303 (220, 65, 18); 1.2: 300 | r42 |
| power at the workload (sign-off) | at most 25.2 mW | 24.33 mW (1.2: 24.25), of it the spares 0.144 mW | r42 |
| gcell use beside macros after global route | at most 90%, aim 88% | 83.3% at worst (beside u_sample1) | r42 |
| every SRAM pin reached after global route | all | all | r42 |
| A1 to A2 a priori slack, slow corner, sign-off's parasitics | at least 2 ns | 6.171 ns | r42 |
| pins/ and the LEF abstract | unchanged | pin orders equal to pins/, LEF byte for byte 1.2's | r42 |
| burst cycles, 512 symbols, 4 passes | at most 2,700 | 1,943 | bench test=workload |
| burst cycles at LANES 8, 3 passes | schedule window | 2,822 | `make ci-lanes8` |
| placed cells | about 32,000 (limit 64,000) | 31,604, of them 655 spares | r42 |
| die area (frozen outline) | 2,356,000 to 2,356,500 um2 | 2,356,242 um2 | r42 |
| static IR drop per rail | 3% | 0.050% (0.605 mV, VSS) | r42 |
| DRC, LVS, antennas, routing | clean | clean | r42 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r42 |
| coverage, lines and branches | 90% | 100% | r42 |
| scan shift through eight chains, spares in them | all | all pass (211, then 369 flops) | r42 |

| target, ECO revision | specification | measured | run |
|---|---|---|---|
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS (31 passed, `--release`) | r42 |
| cells added, removed, resized, moved ([frozen] goals) | 0 each | 0, 0, 0, 0; 223 spares used | r42 |
| frozen base_layers, placement, TopVia1, TopMetal1, ports, pins, pin order, outline, clock tree | unchanged | all pass (9 of 9) | r42 |
| setup, slow corner | at least +0.2 ns | +0.219 ns, on the damping flop to a2_apriori[16] (1.2: +0.325) | r42 |
| hold, all corners, both modes | met | +0.078 ns worst (fast), +0.227 ns at slow | r42 |
| A1 to A2 slack, slow corner, sign-off's parasitics | met | 1.372 ns (1.2: 2.403) | r42 |
| power at the workload | at most 25.2 mW | 24.37 mW | r42 |
| gcell use beside macros after the ECO's incremental route | at most 90% | 83.3% at worst (beside u_sample1) | r42 |
| scan chains | the base's lengths | all eight shift, 211 and 369 flops | r42 |
| DAMPING spare on a free leaf | free, within limits | 7 sinks, 0.037 ns | r42 |
| macros and pin orders | frozen, equal to pins/ | both pass | r42 |
| masks that differ from the base's (GDS XOR by layer) | metal and via only | Metal1 to Metal5, Via1 to Via4 | r42 |
| bench draw and the damping cases | pass | all pass, the damping runs included; mutants 29 of 30 and 20 of 20 | r42 |

## What is closed and what is open

Closed:
- specification, interface note, review table (R1 to R23, C1 to C6) and integration notes (doc/), with a table of
  what changed for each neighbour since release 1.2 and the masks that the ECO revision changes
- bit-exact reference model and its case files, with DAMPING (model/, tests/cases/)
- full-size RTL at 16 lanes, unchanged since release 1.1; LANES 8 runs in its own bench build (`make ci-lanes8`)
- the floorplan and the clk_core trunk of release 1.2, unchanged
- spare cells (R19 to R23): the ECO synthesized on the spare set (`make eco-spare-synth`), the reserve derived from
  its patch (`make spare-reserve`, flow/spare_reserve.tcl), the spares placed by query after global placement, the
  spare flops in the chains and on free leaves, checked by the CI floorplan check, the scan simulation and the
  clock-tree check (which fails on r38's base, which has no DAMPING spare)
- the metal-only ECO round: patch by delta forms where smaller, parts of the patch in one spare group each, fanout
  and long nets on spare buffers, far loads of an inverter on spare clones, hold and antennas on spares, and a stop
  on any cell added, removed, moved or resized; the check that a type has no spare left in reach fails on a reserve
  cut short on purpose (`make eco-spare-check ECO_SPARE_EXCLUDE="spare_damping_*"`)
- sign-off's frozen check on release 1.2's ECO database with base_layers added fails on 872 cell and fill changes,
  62 removed cells and one added flop; on release 1.3's ECO revision it passes
- both revisions recorded with `signoff run --record` on r41's databases (SIGNOFF PASS, 29 and 30 passed),
  runs/signoff.csv (f0e0b9b); r42, `make signoff` of f0e0b9b on those databases: SIGNOFF PASS for the base (30 passed) and the ECO revision
  (31 passed), each against the new record, every project check passed, and make exited 0 in 45 min;
  `signoff run --release` printed SIGNOFF PASS for the base (30 passed) and the ECO revision
  (31 passed); `make variant-views` for both revisions (runs/views_r41_eco.rst)
- signoff/pending is empty

Open:
- no `make signoff` of f0e0b9b ran from an empty build folder: r42 reused r41's build folder, whose stages had
  been built by `make signoff` of 5945488 (the base) and `make signoff-eco` of 7ebf90d (the ECO revision), and
  every stage's stamp matched, so r42 ran sign-off and the project's checks again but built nothing. The flow
  inputs of f0e0b9b equal 7ebf90d's; the ECO round was run twice from them (eco and eco_d) with identical
  databases.
- Via4 and Metal5 are not held: routing the changed nets alone with every other net as special wiring (trial e1)
  did not converge, so only TopVia1 and TopMetal1 are under frozen layers; 95 nets have changed wires on Metal5 and Via4
  in r41's ECO revision, rerouted ones and neighbours that the router moved (runs/r39_r42_release_1_3.rst)

Noticed and left alone:
- the round's placement estimate of the patch's nets reads far more setup slack than sign-off's extraction: on
  r41's base, the ECO round of 3b874cb read +1.073 ns on the damping flop to a2_apriori[16] and sign-off -0.097 ns.
  The round repairs nothing for setup, so the margin rests on the patch's structure (fanout groups, long-net
  buffers, inverter clones), and sign-off is the judge.
- the flow's own power report (default activity, not the workload) is not traced, as in release 1.2.
- across the strip the trunk gives a spread of clock arrival (free registers 0.988 to 1.966 ns, r41).
- 31 read registers still sit behind read-register buffers, as in release 1.2.
- the estimate read-enable mutant is drawn in the ECO configuration and survives there, as in earlier releases;
  only the estimate access check outside sign-off catches it (review row C6).
- runs r39 and r40 were made from uncommitted variants named in runs/r39_r42_release_1_3.rst.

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
congestion and scan checks, and then builds the metal-only ECO revision on the base's final database and signs it
off with its own checks, the congestion of the ECO's global route included. From an empty build folder it took
1 h 25 min (r38) and about 1 h 20 min (r41), and it runs outside CI. It ends with an error if any part fails.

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
