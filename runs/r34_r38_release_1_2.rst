Release 1.2: a trunk for clk_core, hold margins by class and chains in tree order (r34 to r38)
================================================================================================

Release 1.1 (r33) was signed off with clk_core about 0.65 ns later than in release 1.0, 2,213 hold cells and
26.27 mW at the workload. These runs replace the tree builder's tree by a trunk designed for the strip
(specification, section Clock tree), set the hold margin by class (section Timing budgets) and reorder the chains
after the tree (section Test), without touching the function, the macros, the outline or the pins.

Trials t01 to t14 ran the clock-tree stage alone (``make cts`` of a variant whose synthesis, floorplan and
placement stages were copied from r33's base, whose inputs they equal) in the build folder of the working
checkout, at 8 threads, and were judged at the flow's placement estimate at the slow corner
(``scripts/clock_arrivals.tcl``, ``make check-clock-tree``). Runs r34 to r36 built from that same placement to the
GDS, the repair round and the ECO revision, in clones of the commit named, at 8 threads (the ECO rounds at 4), and
were recorded by ``signoff run --record``. r37 and r38 are ``make signoff`` from clones of 1888c9d and 4de4b00
into empty build folders, under the default variant names, at 8 threads.

Where 1.1's delay came from (r33)
---------------------------------

With the tree builder's ``insertion delay`` debug messages on r33's placement (t01), its latency balancer compared
the average sink arrival of five trees: clk_core_regs 2.392 ns, estimator_clk1 1.959, estimator_clk0 1.876,
estimator_clk_control 1.596 and array_clk 2.685 ns. The array's tree set the target, and 21 delay buffers went in:
2 between the clk_core port and the register tree's root, 11 ahead of u_gate_estimator_control, 7 on the gate
tree's west branch ahead of both user gates and 1 more ahead of u_gate_estimator0. The array's tree is late
because the tree builder first builds an H-tree over the four clock gates, which it counts as macro sinks: with
the user gates fixed at the west end, 1,770 um from the array's gate, that tree is 4 buffers deep (r19, with one
estimator gate: 2 sinks, depth 2, 1 delay buffer), and the array's own tree adds 10 to 11. An H-tree in a 4:1
strip also leads short paths far away: in trial e1 (H-tree at 300 um between buffers) the register beside the
clock's entry, u_reset_core.sync_stage1 at x = 1,975 um, reached its clock through 22 buffers by way of
x = 909 um, at 3.117 ns.

Trials at the tree
------------------

All on r33's placement, flow estimate, slow corner. Mean and latest are over every clk_core register.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - mean (ns)
     - latest (ns)
     - delay buffers
     - hold cells at the tree
     - result
   * - t01
     - r33's flow (H-tree, 100 um)
     - 2.820
     - 3.798
     - 21
     - 2,096
     - the trace above
   * - e1
     - H-tree, 300 um
     - 2.482
     - 3.117
     - 12
     -
     - depth 6 to 7, still long detours
   * - e2
     - H-tree, 300 um, array gate at the entry
     - 3.197
     - 3.804
     - 33
     -
     - worse: the gate tree still spans the estimator gates
   * - e4
     - H-tree, 200 um
     - 2.720
     - 3.251
     - 18
     -
     -
   * - t02
     - trunk at 400 um with taps, array spine, tool at 400 um below the taps
     - 1.607
     - 2.345
     - 0
     - 1,540
     - margin still 0.2 ns, no reorder
   * - t04
     - t02 with chain reorder and margins by class
     - 1.627
     - 2.364
     - 0
     - 256
     - 9 tree nets over the fanout limit (up to 32), 2 SRAM leads under 0.2 ns
   * - t06
     - tool at 200 um below the taps, wide nets split, SRAM taps at 400 um
     - 1.669
     - 2.144
     - 0
     - 212
     - SRAM leads 0.175 (estimate 0 A) and 0.012 ns (sample 0 B)
   * - t07
     - t06 with early read registers delayed
     - 1.672
     - 2.144
     - 0
     - 214
     - clock-tree check passes; setup slack at the tree +0.613 ns (t01: +0.049)
   * - t08
     - t07 with the array's gate copied to each stop instead of the spine
     - 1.777
     - 2.558
     - 0
     - 178
     - setup slack at the tree +0.172 ns; spine kept (design review R18)
   * - t09, t10
     - t07 with the clk_fe fault of r34 mended, and the guard
     - 1.672
     - 2.144
     - 0
     - 214
     - clock-tree check passes; t10's database equals t09's
   * - t11
     - t10's guard on the faulty candidate list
     -
     -
     -
     -
     - stops with FLW-0937 (sample 0's write clock left clk_fe), as it should
   * - t12 to t14
     - leaf and tree buffers sg13g2_buf_16/16, 8/4, 16/8
     - 1.665, 1.700, 1.727
     - 2.130, 2.121, 2.195
     - 0
     - 245, 265, 229
     - flow's clock power 11.6, 8.5, 10.8 mW but register power up 1.7 and 1.3 mW (slower clock edges); buf_16 kept

A1 and A2 at the tree: t01 A1 2.801 to 3.784 ns, A2 2.576 to 2.800 ns, A1 to A2 slack 5.415 ns; t07 A1 1.000 to
1.447 ns, A2 1.252 to 1.524 ns, 6.216 ns; t08 A1 1.136 to 1.541 ns, A2 1.362 to 1.565 ns.

The runs
--------

r34 (commit cd77f5f, trunk, chain reorder, margins by class). Global route 80.0% at worst beside a macro; setup
-0.108 ns at global route before the flow's repair and +0.020 after. The repair round found nothing to do. Sign-off
with ``--record``: SIGNOFF FAIL, equiv, rtl and crossings failed, all on one fault: both sample buffers' write
clocks (A_CLK, clk_fe) were hung on clk_core trunk nets, because every trunk net was offered to every SRAM port.
Everything else passed: setup +0.376 ns, hold +0.063 ns, 23.88 mW, 30,867 cells, 255 hold cells. The clock-tree
check failed on two SRAM leads (0.061 and 0.071 ns, estimate 0 port A and sample 0 port B), as in t04. Its ECO
revision: 208 cells added, 0 moved, setup +0.378 ns, and ``make eco-timing`` gave 2.705 ns from A1 to A2 at the
slow corner on the round's own extraction, against 0.740 ns for r33's ECO revision on the same terms.

r35 (commit 0232866, r34 with the early read registers delayed) carried the same fault and was stopped after its
repair round.

r36 (commit dfd59cc, r35 with the fault mended) is the candidate that was recorded:

- global route: 80.0% at worst beside a macro (u_sample1), setup -0.090 ns before the flow's repair at global
  route and +0.029 after, 55 hold cells added there;
- the tree: no delay buffer and no balancing step; 7 trunk stops (junction, 4 west, 2 east) with 29 trunk,
  spine and tap buffers; path depth below each tap 2 to 4; 6 wide nets split, 3 long branches repeated; estimate 0's
  port A and sample 0's port B with 31 read registers behind read-register buffers (24 and 7, 6 of them behind
  three in a row);
- the repair round found no setup or hold violation on sign-off's parasitics at its 0.05 ns margins;
- ``signoff run signoff/mardan_mud.toml -D variant=base_repair --record``: SIGNOFF PASS, 29 passed;
- ``make check-clock-tree`` on base_repair passed, with SRAM leads from 0.256 (sample 0 B) to 0.611 ns
  (estimate 1 A); ``make scan-sim`` shifted all eight chains;
- ``make variant-views FLOW_VARIANT=base_repair``: the slow Liberty tree 0.425 to 1.868 ns;
- the ECO revision (``make eco`` and ``make eco-repair`` on base_repair): ``signoff run
  signoff/mardan_mud_eco.toml -D variant=eco_repair -D base=base_repair --record``: SIGNOFF PASS, 30 passed; the
  new flop's leaf (``make check-clock-tree`` with LEAF_FLOP), its chain (``make eco-scan-sim``), the frozen macros,
  the pin orders against pins/ and the congestion of both rounds passed; ``make eco-timing`` gave 2.746 ns from A1
  to A2 at the slow corner on the round's own extraction (r33: 0.740 ns).

Clock arrival by clock net at the slow corner on sign-off's extracted parasitics (``scripts/clock_arrivals.tcl``
with each run's slow SPEF; buffers are counted from the group's gate, or from the port for free registers and SRAM
pins):

.. list-table::
   :header-rows: 1

   * - group
     - r33: least, mean, latest (ns)
     - r33: buffers
     - r36: least, mean, latest (ns)
     - r36: buffers
   * - SRAM clock pins (14)
     - 0.477, 2.317, 3.265
     - 3 to 25
     - 0.369, 0.734, 1.281
     - 2 to 7
   * - clk_core free registers (892)
     - 2.595, 2.889, 3.665
     - 21 to 28
     - 0.915, 1.346, 1.730
     - 5 to 11
   * - array_clk (1,384)
     - 2.209, 2.405, 2.840
     - 10 to 15
     - 1.221, 1.680, 1.965
     - 5 to 9
   * - estimator_clk0 (140)
     - 2.655, 2.670, 2.677
     - 3
     - 1.904, 1.912, 1.918
     - 3
   * - estimator_clk1 (113)
     - 2.542, 2.550, 2.554
     - 4
     - 1.903, 1.915, 1.923
     - 3
   * - estimator_clk_control (29)
     - 2.397, 2.400, 2.402
     - 2
     - 1.003, 1.007, 1.010
     - 2
   * - every clk_core register (2,558)
     - mean 2.595, latest 3.665
     -
     - mean 1.579, latest 1.965
     -
   * - clk_fe (211)
     - 0.744, 0.788, 1.011
     - 5 to 7
     - 0.659, 0.689, 0.901
     - 4 to 6

The tree builder's path depth in r33: the gate tree 4, clk_core_regs 13 to 14, array_clk 10 to 11, the estimator
trees 2 to 4, clk_fe 5. In r36: each of the 14 tap trees 2 to 4, the estimator trees 2 to 3, clk_fe 4, below a trunk
of at most 6 stops.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r33, base
     - r36, base
     - r33, ECO
     - r36, ECO
   * - setup slack (func, slow), sign-off
     - +0.031 ns
     - +0.430 ns
     - +0.068 ns
     - +0.430 ns
   * - hold slack (fast), sign-off
     - +0.054 ns
     - +0.058 ns
     - +0.055 ns
     - +0.057 ns
   * - hold slack (slow), sign-off
     - +0.214 ns
     - +0.228 ns
     -
     -
   * - shift-mode setup (slow)
     - +2.224 ns
     - +2.959 ns
     -
     -
   * - sign-off's clock latency figure (mean over clk_core)
     - 2.471 ns
     - 1.503 ns
     -
     -
   * - port registers off clk_core's mean, func, slow
     - 0.334 ns
     - 0.289 ns
     -
     -
   * - port registers off the mean, shift, slow (limit 1.2 ns)
     - 1.013 ns
     - 0.545 ns
     -
     -
   * - clock-pin slew, typical
     - 67 ps
     - 62 ps
     -
     -
   * - slow Liberty view's tree (``make variant-views``)
     - 1.912 to 3.507 ns
     - 0.425 to 1.868 ns
     -
     -
   * - power at the workload, sign-off
     - 26.27 mW
     - 24.26 mW
     - 26.31 mW
     - 24.28 mW
   * - of it: clock network, registers, combinational, macros
     - 14.54, 7.77, 2.46, 1.50 mW
     - 12.81, 7.80, 2.16, 1.50 mW
     -
     -
   * - hold cells: SRAM, scan, functional, total (``make count-hold-cells``)
     - 445, 1,459, 309, 2,213
     - 219, 62, 18, 299
     - 445, 1,459, 306, 2,210
     - 219, 62, 9, 290
   * - placed cells, cell area
     - 32,820, 496,091 um2
     - 30,929, 462,625 um2
     -
     -
   * - wire length
     - 1.476 m
     - 1.403 m
     -
     -
   * - static IR drop
     - 0.059%
     - 0.055%
     -
     -
   * - worst gcell beside a macro after global route
     - 83.3%
     - 80.0%
     - 80.0%, 80.0%
     - 80.0%, 80.0%
   * - cells added, moved
     -
     -
     - 207, 1
     - 208, 0 (62 removed)
   * - A1 to A2 slack, slow, sign-off's parasitics
     - 5.258 ns
     - 6.182 ns
     - 0.307 ns
     - 2.415 ns
   * - derotation path to e2_rotated, slow, sign-off's parasitics
     - 0.534 ns
     - 2.099 ns
     -
     -
   * - worst SRAM read path, slow, sign-off's parasitics (``scripts/sram_read_paths.tcl``)
     - 0.991 ns (u_sample1)
     - 1.053 ns (u_sample0)
     -
     -

The flow's own power report (6_finish.rpt of base_repair, OpenSTA's default activity, slow corner) reads
otherwise: sequential 15.0 and 20.0 mW, combinational 24.6 and 31.8 mW, clock 11.5 and 11.9 mW, macros 14.3 and
16.0 mW for r33 and r36. Its activity is the default one propagated from the inputs, not the workload, and why it
rose in every group but the clock while sign-off's workload figures fell was not traced; the chain order, which
feeds each flop's scan input from another flop, is one suspect.

``make hold-gap`` on r36's base_repair with its recorded parasitics, for the margins of the specification (section
Timing budgets): the register data pins' gap (estimate minus extraction) is 0.103 ns at 99% and 0.254 ns at most at
the slow corner, and 0.097 ns at 99% and 0.310 ns at most at the fast one (on r33: 0.115 and 0.085 ns at 99%). The
SRAM inputs' gap is 0.118 ns (slow) and 0.093 ns (fast) at 99%, and their worst extracted hold slack 0.382 and
0.141 ns.

SRAM read paths at sign-off in r36 (slow corner, slack and longest DOUT wire): u_apriori0 1.457 ns and 71.6 um,
u_apriori1 1.419 ns and 63.2 um, u_estimate0 2.544 ns and 70.5 um, u_estimate1 2.854 ns and 71.4 um, u_extrinsic0
1.477 ns and 57.1 um, u_extrinsic1 1.353 ns and 75.5 um, u_sample0 1.053 ns and 62.8 um, u_sample1 1.250 ns and
70.9 um.

The clock nets of r36's base (the flow's final_clocks image of base_repair, scaled):

.. image:: r36_clocks.png

The base's final picture (the flow's final_all image of base_repair, scaled):

.. image:: r36_final.png

The global route's use beside the macros (``make congestion-picture``):

.. image:: r36_congestion.png

r37 and r38
-----------

r37 is ``make signoff`` of 1888c9d, the commit after the recording one, whose flow inputs differ from r36's in two
comments. It reproduced synthesis and placement byte for byte (3_place.odb equal to r36's), but its tree database
differed: the read-register buffers were made in the order of their database handles, which sort by address and
change from run to run, so they took other names and places. Its base passed sign-off against r36's record
(SIGNOFF PASS, 30 passed, setup +0.447 ns, hold +0.054 ns, 24.25 mW), the clock-tree check and the congestion
check; it was stopped in its ECO round, once 4de4b00 had made those buffers follow their names' order (trials t15
and t16 then wrote identical tree databases).

r38 is ``make signoff`` of 4de4b00, the release run:

- base: SIGNOFF PASS, 30 passed, the record check against r36's record included; ``make check-clock-tree`` passed
  with SRAM leads from 0.256 ns (sample 0, port B) to 0.611 ns (estimate 1, port A); ``make check-congestion``
  80.0% at worst; ``make scan-sim`` shifted all eight chains;
- ``signoff run signoff/mardan_mud.toml -D variant=base_repair --release``: SIGNOFF PASS, 30 passed;
- setup +0.325 ns (func, slow), +3.151 ns in shift; hold +0.053 ns (fast) and +0.222 ns (slow); 24.25 mW (clock
  network 12.80, registers 7.80, combinational 2.16, macros 1.50 mW); 30,930 cells; IR drop 0.055%; port skew
  0.293 ns (func, slow); clock-pin slew 63 ps (typical); hold cells 300 (SRAM 219, scan 63, functional 18);
- clock arrival on its sign-off parasitics, slow corner: every clk_core register mean 1.583 ns, latest 1.972 ns;
  free 0.919 to 1.733 ns (mean 1.345), array 1.224 to 1.972 ns (mean 1.688), estimator user gates 1.900 to
  1.920 ns, pipeline gate 1.003 to 1.011 ns, SRAM clock pins 0.369 to 1.277 ns, clk_fe 0.659 to 0.901 ns;
- A1 to A2 6.169 ns, derotation path 2.175 ns, worst SRAM read path 1.058 ns (u_sample0), slow corner, sign-off's
  parasitics;
- the ECO revision (``make signoff-eco``, run by ``make signoff``): SIGNOFF PASS, 31 passed; ``signoff run
  signoff/mardan_mud_eco.toml -D variant=eco_repair -D base=base_repair --release``: SIGNOFF PASS, 31 passed; 208
  cells added, 0 moved, 62 removed; setup +0.325 ns, hold +0.053 ns, 24.27 mW; 291 hold cells (219, 63, 9); A1 to A2
  2.403 ns on sign-off's parasitics and 2.738 ns on the round's own extraction (``make eco-timing``); the new flop's
  leaf, its chain, the frozen macros, the pin orders against pins/ and the congestion of both rounds (80.0% and 80.0%): all passed, and ``make signoff`` exited 0 after 1 h 25 min
  (03:59 to 05:24 UTC, partly beside r37 and the release runs);
- the views of both revisions: runs/views_r38_eco.rst.

The base's final picture of r38 (the flow's final_all image of base_repair, scaled) and its clock nets:

.. image:: r38_final.png

.. image:: r38_clocks.png
