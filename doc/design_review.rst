Mardan-MUD design review
========================

Before design work the plan was worked through with concrete cases: traffic, limits and resets, area and
pins against the floorplan, and the timing budgets. Each fault below has a failing case, and the plan was
changed as stated. The last column names the testbench run (``+test=NAME``) or flow run that exercises
the fix. A row does not say that the run has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Stream cfg(n), burst n, cfg(n+1), burst n+1. The second write reached live core registers while
       burst n was waiting or running. With P = 4 and D = 12 for n and D = 28 for n+1, pass 2 of n waited
       for 448 a priori beats while the decoders sent 384, and the block hung.
     - critical
     - GEOMETRY and DEMOD live in the input unit. Each burst's descriptor is copied at its first sample,
       held beside ``full`` and copied by the core when it raises ``taken``.
     - geometry (the P = 4 pair sent back to back with the write between them)
   * - R2
     - Core in pass 3 on buffer 0 (taken high, full low) when rst_fe_n pulses. The input unit's copy of
       ``taken`` reset to 0, so it saw the buffer free and overwrote it under passes 3 and 4.
     - critical
     - The input unit's synchronized copies of ``taken`` and of the acknowledge reset to 1. The first
       clk_fe edge at which chn_ready can rise after release is specified.
     - reset_fe
   * - R3
     - full1 high with length 384 when rst_fe_n falls 0.2 ns before the core's capturing edge. The length
       was cleared inside the capture window, so the core could read 128 or 256 and process a truncated
       burst as good.
     - major
     - Descriptor and request payload registers have no reset. A request caught by a reset of clk_fe is
       carried out whole or dropped.
     - reset_fe
   * - R4
     - A rejected 500-symbol burst with P + D = 8. The core dropped ``taken`` two cycles after raising it.
       The clk_fe synchronizer could miss the pulse, so the buffer was taken and reported again and again,
       or taken a second time while the next burst was being written.
     - major
     - Full four-phase handoff. ``taken`` falls only when the core has finished with the buffer and sees
       ``full`` low, and the core takes a buffer only while its own ``taken`` is low.
     - reject
   * - R5
     - ex0_ready held low for 1,100 cycles from the start of burst n's final pass. Pass 1 of burst n+1
       started when its estimation ended and overwrote word 0 of burst n before it was sent.
     - major
     - Pass 1 starts when estimation has ended and both extrinsic buffers are drained.
     - backpressure
   * - R6
     - A link unit that accepts an a priori beat every second cycle, or raises ap0_ready 200 cycles late,
       added 200 to 510 cycles of block time a gap while the throughput figure stayed near 2,630.
     - minor (major for verification)
     - Between passes only the cycles until the stand-in raises ap_valid, plus one cycle a beat, are
       decoder time. A cycle with ap_valid high and ap_ready low is block time.
     - workload (FIGURE burst_cycles, every a priori beat taken in the cycle it is offered)
   * - R7
     - Without a full-adder cell a plain 14-bit lane costs 1,700 to 2,600 cells, so 16 lanes come to 39,000
       to 53,000 cells and the sizing rule picks 8 lanes. Three passes at 8 lanes take about 3,630 cycles,
       over the one bound of 2,700.
     - major
     - Differences saturate to 7 bits before a folded squarer, so 16 lanes fit the planned size. The bound
       of 2,700 holds for 16 lanes and four passes. At LANES 8 the bound for three passes replaces it in the
       limits before any run relies on it.
     - first synthesis at LANES 16 and 8 (runs/), and workload
   * - R8
     - A control-register clock leaf with 8 sinks gets a ninth from the ECO flop, which breaks the kit's
       clock fanout limit of 8, and the frozen tree cannot gain a buffer.
     - major
     - The base revision builds that leaf with at most seven sinks. A check after clock tree synthesis
       confirms the free sink and the slow-corner clock slew with one more load. The ECO script finds the
       leaf by query. From release 1.3 the DAMPING register is a spare flop that the base already holds on a free
       leaf (R20), and the check holds that leaf to the fanout and slew limits instead.
     - post-tree leaf check in the base flow, and the electrical check of the ECO revision
   * - R9
     - Two estimate and two sample buffers in the north row need 3,179.94 um with 40 um halos against a
       3,269.7 um core at 500,000 um2 of cells, so the row does not fit below about 432,000 um2. Moving
       both estimate buffers south needed 3,579 um.
     - major
     - One estimate buffer at the far end of each row (north 2,315.46 um, south 2,714.92 um with halos).
       The floorplan script derives the row widths from the LEFs.
     - CI floorplan check, with a deliberately narrow core that fails it
   * - R10
     - Scan turns about 4,600 sg13g2_dfrbp_1 (52.6 um2) into sg13g2_sdfrbp_1 (68.9 um2), and the tree and
       repair add 15 to 20%, so the utilisation reads about 49.8% once placed and 53.5% on the final
       layout. A check at 47% on either would fail.
     - minor
     - 47% is CORE_UTILIZATION on the synthesized netlist before scan, tree and repair. The final figure is
       recorded against its expected value.
     - CI floorplan check (utilisation at floorplan), and the first routed run for the final figure
   * - R11
     - The plan took SRAM hold from the ADDR tables at 8 ps slew (0.85 and 0.34 ns). At a 150 ps clock
       slew the slow corner needs 0.93 ns on ADDR and 1.03 to 1.05 ns on DIN and BM, and the fast corner
       0.41 ns. About 370 switching macro inputs need 400 to 750 hold cells that the estimate left out.
     - minor
     - Hold into the macros is budgeted from the Liberty tables at the tree's measured clock slew plus
       50 ps, and the hold cells are counted in the cell estimate.
     - first routed run (hold slack at both corners, hold cell count)
   * - R12
     - Estimate 0 moved to the west end of the north row for release 1.1. In r14, which made this move, the tree
       builder cloned the estimator's one clock gate across its two groups of sinks, about 540 um apart (user
       0's registers under estimate 0, user 1's above estimate 1). Clock latency rose from about 2.0 to 2.6 ns,
       port skew reached 0.572 ns against 0.5 ns and removal in shift mode missed by 0.121 ns. The branches
       that the flow builds for late port registers stop at a clock gate, and the westmost chain's end flops
       would be estimator flops behind that gate.
     - serious
     - The estimator's gate is split on the same enable, one gate for each user's registers, an RTL change
       after freeze, and a third for its segment and write pipeline, which the placer puts beside the
       sequencer (r25). Each gate is put at the centre of its own registers, legalised and fixed before the
       tree, because the tree builder clones only a gate that is not fixed (r23). Chain ends are taken from flops that read
       no SRAM and stand behind neither estimator gate, if need be from inside a neighbouring chain.
     - first run with the tree on the new floorplan: port skew, removal in shift, the estimator's clock
       latency (runs/r23_r33_release_1_1.rst)
   * - R13
     - With estimate 0 at the west end, sample 1's highest used DOUT pin moves about 321 um east while the
       estimator stays at the west end, so the derotation path (A1 sample registers, side mux, 13-bit adder,
       e2_rotated) gets about 0.13 ns more wire, against a sign-off setup margin of 0.042 ns in r19.
     - serious unless a run shows margin
     - A register stage goes ahead of the adder if the path has less than 0.2 ns of slack at the first placement
       on the new floorplan, at the slow corner.
     - first placement on the new floorplan, and sign-off, in the run record (runs/r23_r33_release_1_1.rst)
   * - R14
     - One hold margin cannot serve the SRAM inputs and the scan hops. The SRAM inputs need 0.93 to 1.05 ns of
       hold at the slow corner, where sign-off takes capacitance at 1.12 times nominal, and a 0.1 ns flow margin
       left them 0.11 ns short once routed (release 1.0). A scan hop inside one leaf has 0.13 to 0.17 ns of clock
       to Q at the fast corner against a shift-input hold of -0.10 to +0.09 ns plus 0.05 ns of uncertainty, so at
       a fixed 0.2 ns margin about half of the 2,770 hops get a delay cell whatever the chain order (1,455 in
       r19, 1,459 of r33's 2,213 hold cells).
     - serious
     - The margin is set by class. The SRAM inputs keep 0.2 ns as 0.15 ns of hold uncertainty on the macros'
       clock pins in the flow's constraints, which sign-off does not read. Register-to-register paths take
       0.1 ns, from the measured gap between the flow's estimate and sign-off's extraction on r33
       (scripts/hold_gap.tcl; specification, section Timing budgets).
     - hold cells by class before and after (``make count-hold-cells``), and hold slack at both corners in both
       modes at sign-off (runs/r34_r38_release_1_2.rst)
   * - R15
     - The chains are stitched after global placement, before the tree, so the later and earlier clocks and the
       port-register branches are unknown then. Restitching after the tree moves the chain ends, which are port
       registers with branches of their own (r24: an end 0.86 ns late; r30: chain 6's end 0.52 ns late and port
       skew 0.848 ns), and a regrouping by tree would change the chain lengths that the scan simulation expects.
     - serious
     - Each chain keeps its members and both ends as stitched, and is reordered inside itself after the tree,
       before the port-register branches are built (specification, section Test).
     - the scan simulation through all eight chains, port skew at sign-off, and the ECO flop's join to chain 6
       (runs/r34_r38_release_1_2.rst)
   * - R16
     - In 1.1 the SRAM clock pins lead their read registers by 0.15 to 0.29 ns, tapping one to three levels up a
       13-to-14-level tree. On a trunk a tap one level up is also one spacing further away and needs one more
       repeater, so the search for an earlier net falls back to the root's net, and with the trunk nets loaded to
       the fanout limit the taps and the late port groups find no free sink.
     - serious
     - The trunk nets carry two to four loads, so free sinks stay for the SRAM taps and the port-register
       branches. The lead is planned at 0.25 ns; where no net reaches it, the early read registers move behind a
       buffer of their own. The clock-tree check fails where a lead is below 0.2 ns; on r33's base it fails
       (0.152 ns on estimate 0's port A, 0.160 ns on a priori 0's port B).
     - the clock-tree check's SRAM lead lines, and SRAM hold and read-path slack at sign-off
       (runs/r34_r38_release_1_2.rst)
   * - R17
     - The plan keeps 2 ns of A1 to A2 slack in the base (5.258 ns in r33), but the ECO revision had 0.307 ns there
       at sign-off. A1's read registers are on free leaves and A2 on the array's gate, so a tree that brings A2
       more than 0.307 ns earlier relative to A1 fails the ECO revision while the base passes.
     - serious
     - Every candidate tree is timed with the ECO revision's stage, and the skew between A1 and A2 is bounded in
       the tree's derivation: A2 is on the spine, whose taps stand beside the trunk's, and comes after A1
       (specification, section Clock tree).
     - A1 and A2 arrivals at the tree (trials t01, t07, t08), ``make eco-timing`` on the candidate, and the ECO
       revision's setup at sign-off (runs/r34_r38_release_1_2.rst)
   * - R18
     - array_clk serves 1,384 registers from x = 355 to 2,575 um under one gate, with a tree 10 to 11 buffers
       deep. Balanced under that one gate, every array register lands about 0.8 ns after the gate, while a free
       leaf beside it lands about 0.2 ns after its tap, and a latency target over the 892 free registers alone
       would pass while 65% of the flops and the 3.507 ns tree maximum stay where they are.
     - moderate
     - The array's gate stands at the clock's entry with a spine of its own beside the trunk, chosen over a split
       into local gates by a run of each at the tree (t07 against t08). The latency target counts every clk_core
       register and bounds the slow Liberty view's tree maximum at 2.9 ns.
     - the tree's record with latency by clock net before and after, and the views' tree figures
       (runs/r34_r38_release_1_2.rst, runs/views_r38_eco.rst)
   * - R19
     - Spares made after global placement with scan input and enable tied low are either seen by the stitch without
       a clock, so that the scan flop count differs from the clocked flops and the stitch stops (FLW-0921), or made
       after it, so that the CI floorplan check fails each one twice (on no chain, not on scan_en). The scan
       simulation counts every clk_core scan flop into the expected chain lengths, so about 30 unchained spares
       fail the base's scan simulation.
     - serious
     - Spare flops are made before the stitch, on the clk_core port's net, and the stitch takes them into the
       chains with their scan enable on scan_en; only the data input and the reset stay tied. No chain ends on a
       spare, whose data input is a constant. The ECO leaves every chain as it is.
     - the CI floorplan check and the base's scan simulation with the spares in the chains, and the ECO revision's
       scan simulation with the base's chain lengths (runs/r39_r42_release_1_3.rst)
   * - R20
     - The array's gated registers span x = 355 to 2,575 um with leaves at every trunk stop, and the westmost chain
       holds estimator registers behind the estimator's gates, so the nearest leaf to a spare can be gated. A spare
       on it is clocked only while its gate is enabled, and an ungated change that uses it fails equivalence on its
       clock. The DAMPING spare added to the CONTROL leaf of seven sinks makes it eight.
     - moderate
     - Spare flops sit on the clk_core port's net before the trunk is built, so they are free registers for the
       trunk and the tree builder puts them into free leaves of at most seven. The clock-tree check requires every
       spare flop on an ungated leaf and the DAMPING spare on a free leaf within the fanout and slew limits; it
       fails on r38's base, which has no DAMPING spare.
     - the clock-tree check of the base and of the ECO revision, and equivalence of the ECO revision at sign-off
       (runs/r39_r42_release_1_3.rst)
   * - R21
     - The ECO configuration kept except = ["u_control_status.damping*"]. If the spare keeps its name, the clock
       tree shows no change and the unused pattern fails sign-off's listed item; if it is renamed, the old name
       shows as removed, which the pattern does not cover. The ECO's clock-tree and scan checks were also given the
       new flop's name.
     - serious
     - The DAMPING spare is made in the base as ``u_control_status.damping``, the register's own name, and keeps it
       and its place in its chain. The except entry and its reason are gone, and the ECO's own checks point at the
       spare. The ECO's size is the spares that it uses, with cells added, removed, resized and moved held at zero
       by goals.
     - sign-off's frozen check of the ECO revision and its figures, and the ECO's clock-tree and scan checks
       (runs/r39_r42_release_1_3.rst)
   * - R22
     - base_layers compares each instance's master and place, fill included, and wires only on the layers named in
       frozen layers, of which the plan named none. The router also moves neighbouring wires whatever their wire
       type; the 1.2 ECO rerouted 424 nets. Metal5, Via4 and the grid's layers could change while sign-off passes.
     - serious
     - Frozen layers holds TopVia1 and TopMetal1. Holding Via4 and Metal5 as well, by routing the changed nets alone
       with every other net held as special wiring, is the aim, and those layers are named once they hold.
     - sign-off's frozen layer items of the ECO revision, and the run record's count of rerouted nets by layer
       (runs/r39_r42_release_1_3.rst)
   * - R23
     - The only flop in the spare set is the scan flop with reset, and the synthesis flop mapping cannot put a
       plain register on it, so a restriction of every cell type leaves the ECO's registers unmapped. The cone
       script also expects common registers on the base's plain flop.
     - moderate
     - Only the combinational types are restricted to the spare set (flow/spares.py); flops, latches, clock gates
       and tie cells stay free. DAMPING maps to the plain flop, and its scan twin is the spare. The reserve is
       sized from that run.
     - the ECO's synthesis on the spare set and its cone report (``make spare-reserve``), and the reserve's table
       by type in the specification, section Spare cells
   * - R24
     - In 1.3 the ECO's scaler used 4.80 ns of the A1 to A2 stage. At 6.944 ns the base's stage keeps about
       4.82 ns, which would leave the ECO revision near +0.03 ns, and a metal-only change can add no stage.
     - serious
     - The base reads the a priori buffers a cycle ahead and registers the words at A1P, between the read
       registers and the array, so that the A1 to A1P stage is wire in the base and the scaler's in the ECO.
       DAMPING is held in one copy at each damping half, loaded by the same CONTROL write, each driving only
       its half. The metal-only round repairs setup on spare cells.
     - the ECO revision's setup at 144 MHz with its A1 to A1P slack (``make eco-timing``, run record), and the
       damping runs of the ECO's bench at both grades
   * - R25
     - Budgets scaled with the period (2.75 ns on the links, 3.83 ns on the status port) would sign off a slice
       with more time inside than a decoder built to 3.3 ns leaves it.
     - moderate
     - The 144 MHz limits keep 3.3 ns on the decoder links, 4.6 ns on the status port and 6.7 ns on the
       channelizer port. The status and link ready inputs reach only the output registers' selects.
     - sign-off's port budgets and port-register skew in mardan_mud_144 and mardan_mud_144_eco
   * - R26
     - Added stages and faster mapping could put the synthesized netlist outside the floorplan check's band of
       half a point round 47% of the frozen core.
     - moderate
     - The outline stays. The band is the grade's area budget, tracked from the first 144 MHz synthesis, and
       stages go only where the paths need them.
     - the CI floorplan check's utilisation at floorplan on the 144 MHz netlist (47.16% in trial t144), and the
       die area in both grades' sign-off
   * - R27
     - A lead derived without the clock derate leaves the 512x32 read paths about 0.12 ns short at sign-off.
     - moderate
     - The least lead of each macro type and port is derived from its Liberty table at the tree's slew, with the
       derate on the macro and on both clock branches (flow/sram_leads.tcl, by scripts/sram_leads.py), built
       into the trunk, and required by the clock-tree check.
     - the clock-tree check's SRAM leads (``make check-clock-tree``), and the read paths' setup at sign-off at
       144 MHz
   * - R28
     - A core reset catches a burst in its second pass while the next waiting burst carries the same case. The
       interface said only that a buffer still full is taken again, so a testbench could let either burst run
       and file every beat under the first by position; the report then names the other.
     - moderate
     - The interface states that the burst in process runs again only if the reset falls within two clk_fe
       periods of its take, and never after an extrinsic beat or its report. The testbench keeps every
       candidate that the beats fit and settles by SIDE or by the report's fields, and treats readback
       responses the same way. A request taken after rst_core_n falls, on the edges before chn_ready drops,
       is kept by the input unit and carried out after the reset, and the testbench requires its response.
     - reset_core_pair (a core reset at the take, in estimation and in each pass of the first of two equal
       bursts) and reset_both at both grades, with seeds 8 and 39, which take a readback on the clk_fe edges
       after rst_core_n falls
   * - C1
     - The decoders could not tell the final pass from the others, so their reply to pass 4 was taken as the
       a priori of the next burst's pass 2.
     - critical
     - ex0_final and ex1_final mark every beat of the final pass, and the decoders return nothing for it.
     - apriori
   * - C2
     - After a reset of clk_core alone, a priori beats of the interrupted pass still on the link shifted
       every later pass by their count.
     - critical
     - None in the block, which cannot tell an old beat from a new one. The interface requires each
       decoder to drop ap_valid and discard the burst's LLRs before rst_core_n is released.
     - reset_core (the decoder stand-in obeys the rule)
   * - C3
     - A control write sent between bursts changed a burst that was still being demodulated, because the
       core runs behind the stream.
     - major
     - Pipeline fields of CONTROL are written only with RUN clear and once a readback of STATE shows BUSY
       clear. GEOMETRY and DEMOD travel in the descriptor.
     - registers
   * - C4
     - After a reset of clk_fe alone, the rest of the interrupted burst was processed as a new burst.
     - major
     - chn_kind widened to 3 bits with a first-sample mark. Samples that arrive with no open burst are
       discarded.
     - reset_fe
   * - C5
     - Synthesis could remove the request payload flop that the ECO's spare bit needs, which leaves the ECO
       without a data input for its new flop.
     - major
     - The spare bit sits at payload bit 1, which the PILOT_CODE readback also uses. The netlist is checked
       for that flop before freeze.
     - payload flop check on the synthesized netlist (``make ci-payload``, part of CI)
   * - C6
     - A mutant that holds the estimate buffers' read enable high survives sign-off's mutant run. A read in a
       cycle that writes returns data that nothing uses before the next real read, so no port can show it.
     - minor
     - None in the design, which meets the specification either way. The sign-off bench may not reach into the
       design, so the check that the estimate buffers are never read in a cycle that writes is bound into the
       macros by a bench build of its own.
     - estimate access check (``make ci-estimate-access``, part of CI); the mutant stays a survivor (29 of 30)
       where it is drawn (the ECO configuration in r33; the base configuration's draw sets it aside by rule)
