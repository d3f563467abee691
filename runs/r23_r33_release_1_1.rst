Release 1.1: estimate 0 at the west end (r23 to r33)
=====================================================

Release 1.0 missed one target: after global routing, 5 gcells beside u_sample1 reached 91.2% against 90%
(r19, r20). Estimate 0 stood at the east end of the north row, while the placer put the channel estimator,
which writes it, and the lanes, which read it, at the west end. These runs move estimate 0 to the west end
of the north row (flow/macros.tcl), above the estimator, and close what the move brought with it.

Runs r23 to r25, r27 and r28 were judged at the tree or at global route in the build folder of the working
checkout, from the synthesized netlist or the placed database of an earlier run of the same sources. Runs
r26, r30, r32 and r33 are ``make signoff`` from a clone of the commit named, with an empty build folder,
under the default variant names; r32 was stopped after the tree. All flow runs used 8 threads, and the trial
trees of r24, r27 and r28 used 4. Figures marked "flow" come from the flow's placement estimate after the
tree (``scripts/clock_arrivals.tcl`` and the flow's port-register report), the others from sign-off.

Before and after, on equal terms
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.0)
     - r33 (release 1.1)
   * - worst gcell beside a macro after global route (``make check-congestion``)
     - 91.2%, 5 gcells over 90%
     - 83.3% (beside u_sample1), none over
   * - setup slack at global route, before and after the flow's repair
     - -1.463, -0.019 ns
     - -1.075, +0.002 ns
   * - derotation path (A1 sample registers to e2_rotated) at placement, slow corner
     - 0.963 ns
     - 1.257 ns
   * - worst SRAM read-path slack at global route (``scripts/sram_read_paths.tcl``)
     - 0.855 ns (u_apriori1)
     - 1.008 ns (u_sample1)
   * - port registers off the mean of clk_core's registers after the tree (flow)
     - 0.286 ns (against the port registers' own mean)
     - 0.272 ns
   * - clk_core clock arrival after the tree, mean over free registers (flow)
     - 2.387 ns
     - 3.037 ns
   * - estimator registers' clock arrival after the tree (flow)
     - 2.099 to 2.961 ns, one gate
     - 2.940 to 2.973 (user 0), 2.831 to 2.851 (user 1), 2.630 to 2.644 ns (pipeline)

Per macro at global route in r33 (slack at the slow corner, longest wire from a DOUT pin to its register):
u_sample0 1.047 ns and 62.8 um, u_sample1 1.008 ns and 70.9 um, u_estimate0 2.399 ns and 70.5 um,
u_estimate1 2.508 ns and 71.4 um, u_apriori0 1.132 ns and 71.6 um, u_apriori1 1.286 ns and 63.2 um,
u_extrinsic0 1.210 ns and 57.1 um, u_extrinsic1 1.286 ns and 75.5 um.

.. image:: r33_congestion.png

.. image:: r33_units.png

The runs
--------

r23 (estimate 0 west, two estimator gates). The RTL split the estimator's clock gate into two on one enable,
one for each user's registers (design review R12). At placement the derotation path had 1.281 ns of slack
(1.955 ns from the A1 sample registers themselves), so it gets no register stage (design review R13: below
0.2 ns). The tree builder cloned user 0's gate: 29 of its 169 registers, the segment, valid and write
pipeline, stood beside the sequencer, 1,800 um east of the rest (clone_1_u_gate_estimator0). The OpenROAD
source shows that the tree builder clones a gate only if the gate is not fixed. Port-register skew (flow)
was 0.693 ns. Global route: 83.3% at worst, setup -0.918 ns before and -0.008 ns after the flow's repair.

r24 (both gates fixed, at the centre of their registers or where the placer put them). No clone, and port
skew (flow) still 0.693 and 0.696 ns. The worst port registers were chain ends: chains 1 to 4 ended on
estimate and sample read registers (u_sequencer.a1_sample1[0] 0.86 ns after the port registers' mean). The
chain-end rule then left out flops behind any clock gate, and the western chains had no other flop in the
required half, so their ends stayed where the ordering put them. The rule now leaves out only flops behind
the estimator's gates, a chain with no flop that may end it takes one from inside a neighbouring chain, and
flow/clock.tcl also gives early port registers a delayed leaf of their own.

r25 (two gates, fixed at the centre, chain ends and early leaves). Port skew (flow) 0.216 ns. User 0's
registers' clock spread over 3.007 to 3.722 ns, because its gate still served both groups. Global route
83.3%, setup -0.811 ns before and -0.011 ns after the flow's repair. Commit ae8fa64.

r26 (``make signoff`` of ae8fa64). The flow's final report missed setup by 0.94 ns on the estimate readback
(u_control_status.request_held to value, through the field multiplexer beside the estimate read registers
at the west end and back to the status unit at the east end), and sign-off's extraction by 1.407 ns on all
16 bits of value. The repair round stopped with RSZ-0074 (no global route to one pin of a buffer net on that
path). The readback's field select is now copied into a register of its own, used two states after the
request is held (rtl/mud_control_status.sv), and the path is met in every later run.

r27 (two gates fixed at the array gate, from r25's placement). Not better: 22 delay buffers ahead of the
register tree as in r25, free registers' mean 3.25 ns (flow).

r28 (three gates: user 0, user 1, and the estimator's segment and write pipeline; h1 at the centre of their
registers, h2 at the array gate). Each group's clock lies within 0.04 ns (h1: 2.910 to 2.943, 2.838 to
2.867, 2.623 to 2.634 ns), port skew (flow) 0.254 ns (h1) and 0.196 ns (h2). The gates stay at the centre,
as the design review planned. Commit ec69f78.

r30 (``make signoff`` of 2225813, with the readback copy). Flow final setup met; global route 83.3%; the
repair round took sign-off's slack from -0.114 to +0.008 ns and hold to +0.052 ns. Sign-off failed three
checks. clocks: port skew 0.848 ns at the slow corner, 13 of 208 port registers over 0.5 ns, because sign-off
measures from the mean of all of clk_core's registers (2.480 ns), while the flow balanced the port registers
to their own mean, 0.34 ns later; chain 6 also ended on u_sequencer.a1_sample1[10], brought in by the tail
rule. goals: the die had grown to 2,359,300 um2, because the flow still derived the outline from
CORE_UTILIZATION 47 on a netlist that the RTL changes had made larger. record: power and wire length had
moved from release 1.0's record (26.98 against 25.21 mW, 1.479 against 1.723 m). The ECO round added 214
cells and moved none. The flow now takes the frozen die and core areas, balances port registers to the mean
of all the clock's registers with 0.2 ns of margin, and keeps SRAM read registers out of chain tails.

r32 (``make signoff`` of 67dc100, stopped after the tree). Port skew (flow) 0.360 ns: the late port
registers' branches had been planned at 0.10 ns a repeater, while r26's and r30's routed repeaters took 0.11
to 0.12 ns. They are planned at 0.12 ns from 9334dec on; from r32's placement the tree then gave 0.272 ns.

r33 (``make signoff`` of 9334dec). Results below; 1 h 45 min from an empty build folder.

Clock latency
-------------

Every run with estimate 0 at the west end has a clk_core latency about 0.65 ns higher than r19's (free
registers' mean 3.04 against 2.39 ns, flow), whatever the gates' places (r24, r25, r27, r28). The tree
builder puts 19 to 22 delay buffers ahead of the register tree (one in r19), and the clock gates' inputs
arrive at 2.0 to 2.2 ns where r19's arrived at 0.6 to 0.7 ns. The cause was not traced further. The power
at sign-off rose from 25.21 to about 27 mW (r30), and the repair round had 0.114 ns of setup to recover
(r30). This is listed as a weakness of release 1.1.

Release run (r33)
-----------------

Commit 9334dec was cloned into an empty folder with an empty build folder, and ``make signoff`` ran there under
the default variant names. While it ran, the pin orders were regenerated from its base (``make pin-order`` on
base/6_final.odb) and written into that clone before the ECO's pin-order check read them; they are committed in
f732e50. The same clone then ran ``signoff run --record`` and ``signoff run --release`` on the base_repair and
eco_repair databases, each with its own --out and 5 cores, and ``make views``.

.. code-block:: text

   SIGNOFF FAIL mardan_mud (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   CHECK CLOCK TREE PASSED
   6053 gcells beside macros, the most used 83.3% (u_sample1.u_macro at (1757.0, 504.0) um)
   CHECK CONGESTION PASSED
   2769 scan flops, 211 on clk_fe and 2558 on clk_core, 0 added
   SCAN PASS
   functional patch: 25 registers changed, 1 new flops, 196 cells added, 56 swept
   cells added 207, removed 56, resized 1, moved 1            (functional round)
   cells added 0, removed 0, resized 1, moved 1               (repair round)
   SIGNOFF FAIL mardan_mud_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   CHECK CLOCK TREE PASSED
   SCAN PASS                                                  (u_control_status.damping added to chain 6)
   CHECK MACROS FROZEN PASSED: 8 macros keep their names, masters, places and orientations
   CHECK PIN ORDER PASSED: 4 files equal
   6053 gcells beside macros, the most used 80.0% (u_sample1.u_macro at (1757.0, 504.0) um)   (eco)
   CHECK CONGESTION PASSED
   6053 gcells beside macros, the most used 80.0% (u_sample1.u_macro at (1757.0, 504.0) um)   (eco_repair)
   CHECK CONGESTION PASSED

Both sign-off runs failed only the record check, which compared their figures with release 1.0's record:
power 26.268 against 25.212 mW, wire length 1.476 against 1.723 m, cell area 496,091 against 506,611 um2 and
306 against 308 excepted endpoints (base; the ECO revision alike). The recording and release runs:

.. code-block:: text

   signoff run signoff/mardan_mud.toml -D variant=base_repair --record
   SIGNOFF PASS mardan_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/mardan_mud_eco.toml -D variant=eco_repair -D base=base --record
   SIGNOFF PASS mardan_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff run signoff/mardan_mud.toml -D variant=base_repair --release
   SIGNOFF PASS mardan_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/mardan_mud_eco.toml -D variant=eco_repair -D base=base --release
   SIGNOFF PASS mardan_mud_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs' DRC noted that the kit's extra rules were not run (a release of over 10,000 cells) and that
density was not checked. ``make signoff`` was not run again from the commit that carries the new record.

.. list-table::
   :header-rows: 1

   * - figure
     - base (base_repair)
     - ECO revision (eco_repair)
   * - setup slack, worst (func, slow corner)
     - +0.031 ns
     - +0.068 ns
   * - hold slack, worst (fast corner)
     - +0.054 ns
     - +0.055 ns
   * - shift-mode setup slack (slow corner)
     - +2.224 ns
     - +2.214 ns
   * - port registers off clk_core's mean, slow corner (func)
     - 0.334 ns, 0 of 208 over 0.5 ns
     - 0.332 ns, 0 of 208 over 0.5 ns
   * - placed cells, cell area
     - 32,820, 496,091 um2
     - 32,974, 497,309 um2
   * - cells added, moved
     -
     - 207, 1
   * - power, static IR drop
     - 26.27 mW, 0.059% (0.71 mV)
     - 26.31 mW, 0.059% (0.71 mV)
   * - A1 to A2 a priori slack, slow corner, sign-off's parasitics
     - 5.258 ns
     - 0.307 ns
   * - derotation path, slow corner, sign-off's parasitics (design review R13)
     - 0.534 ns
     -
   * - worst SRAM read-path slack, sign-off's parasitics
     - 0.991 ns (u_sample1)
     -
   * - mutants
     - 30 of 30, 20 of 20
     - 29 of 30 (the estimate read-enable mutant survives, review row C6), 20 of 20
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

SRAM read paths at sign-off (slow corner, sign-off's parasitics; slack, longest DOUT wire): u_sample0 1.073 ns
and 62.8 um, u_sample1 0.991 ns and 70.9 um, u_estimate0 2.398 ns and 70.5 um, u_estimate1 2.503 ns and 71.4 um,
u_apriori0 1.145 ns and 71.6 um, u_apriori1 1.289 ns and 63.2 um, u_extrinsic0 1.219 ns and 57.1 um,
u_extrinsic1 1.295 ns and 75.5 um. Hold cells: 2,213 in all, 274 in front of SRAM inputs.

The base's final picture (the flow's final_all image of base_repair, scaled):

.. image:: r33_final.png
