Release 1.0: clean build of both revisions (r20), and the open congestion check
=============================================================================

Clean build (r20)
-----------------

Commit 72d7918 was cloned into an empty folder with an empty build folder, and ``make signoff`` ran there under
the default variant names: the base (variant base) from synthesis to the GDS, its repair round (base_repair),
sign-off and the project's checks, then the ECO round on it (eco), its repair round (eco_repair), the ECO
revision's sign-off and its checks. It took 1 h 39 min with the flow at 8 threads. No stage stamp or result
was reused. Later commits change documents, run records and the pending list only; the flow, the constraints,
the RTL, the benches and the sign-off configurations are those of 72d7918.

.. code-block:: text

   SIGNOFF PASS mardan_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CHECK CLOCK TREE PASSED
   FAIL: gcell at (1793.0, 511.2) um beside u_sample1.u_macro is 91.2% used
   ...   (four more gcells of that row, x = 1800 to 1822 um, 91.2%)
   6021 gcells beside macros, the most used 91.2% (u_sample1.u_macro at (1793.0, 511.2) um)
   CHECK CONGESTION FAILED: 5
   2764 scan flops, 211 on clk_fe and 2553 on clk_core, 0 added
   SCAN PASS
   SIGNOFF PASS mardan_mud_eco: 31 passed; not applicable: rebuilt, levels, faults
   CHECK CLOCK TREE PASSED
   2765 scan flops, 211 on clk_fe and 2554 on clk_core, 1 added
   SCAN PASS
   CHECK MACROS FROZEN PASSED: 8 macros keep their names, masters, places and orientations
   CHECK PIN ORDER PASSED: 4 files equal
   make: *** [Makefile:130: signoff] Error 1

The target fails on the congestion check alone. Sign-off's figures (build/signoff/NAME/report.json) equal
those recorded for r19_repair and e03 in runs/signoff.csv, and the record check passed in both configurations:

.. list-table::
   :header-rows: 1

   * - figure
     - base (base_repair)
     - ECO revision (eco_repair)
   * - setup slack, worst (func, slow corner)
     - +0.042 ns
     - +0.058 ns
   * - hold slack, worst (fast corner)
     - +0.141 ns
     - +0.128 ns
   * - shift-mode setup slack (slow corner)
     - +2.778 ns
     - +2.790 ns
   * - placed cells, cell area
     - 33,930, 506,611 um2
     - 34,071, 507,718 um2
   * - cells added, removed, moved
     -
     - 205, 64, 0
   * - power, static IR drop
     - 25.21 mW, 0.111% (1.33 mV)
     - 25.26 mW, 0.111% (1.33 mV)
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - clock-pin slew
     - 77 ps
     - 77 ps

The flow's final picture of the clean base (final_all.webp.png of variant base) is byte for byte the one of
r19, so the committed files rebuild r19's layout. The GDS files were not compared byte for byte: their
checksums differ from r19's, and only the figures above were compared. The ECO revision's routed layout from
this build:

.. image:: r20_eco_final.png

The congestion row
------------------

The five hot gcells lie in the gcell row 25 to 33 um below u_sample1, at the middle of its pin edge, in the
band where the rows are cut. Per layer, from the router's heat map of r19's 5_1_grt.odb (dumped for each
layer in one OpenROAD session):

.. code-block:: text

   gcell (1800.0, 511.2)  Metal2 80.0%  Metal3 100.0%  Metal4 40.0%  Metal5 82.4%  all 91.2%
   gcell (1800.0, 518.4)  Metal2 80.0%  Metal3  82.4%  Metal4 33.3%  Metal5 35.3%  all 58.8%
   gcell (1800.0, 504.0)  Metal2 80.0%  Metal3  88.9%  Metal4 40.0%  Metal5 66.7%  all 77.8%

The figure of a gcell is that of its more loaded direction, here the horizontal one (Metal3 and Metal5, 17
tracks each), with the router's layer adjustments counted as use. The load is through traffic. Of the 71
nets whose Metal3 or Metal5 guides cross x = 1810 um between y = 497 and 543 um:

- 20 are the channel estimator's user 0 results (D inputs of u_estimator.e4_user0_h_i and h_q under
  estimate 0, at x of about 2,200 to 2,470 um), driven from the estimator's logic in the north-west corner
  beside u_sample0, at x of about 340 to 380 um and y of 555 to 630 um;
- 13 are estimate 0's read registers (u_sequencer.a1_estimate0) at estimate 0's pins, read by lane logic at the
  west end;
- 14 are u_sample0's write data, address and enables, driven from the input unit's skid registers and the
  sample address logic east of x = 1,880 um;
- 6 are clock nets, 7 are u_sample1's own pin nets and ties, 4 are u_sequencer.a1_sample1 read data, and 7
  are other logic.

Both ends of the first two groups lie above the top row of the core, so their horizontal runs sit in the cut
band under the north macros, and the repair buffers of these long nets stand in the top rows under the sample
buffers. The specification's floorplan plans the estimator beside the input unit below the channelizer
channel; the placer puts it in the north-west corner, and no run has held it at its planned place. These nets
were read from r19's database and not traced further.

A fourth attempt (r21, variant x1, not committed) kept all cells out of the north-west corner above the row
line of the north macros (a placement blockage west of u_sample0's halo), so that the estimator's ends would
lie in the core's rows. Its global route reached zero overflow, but repair_timing in the global-route step
printed nothing for over two hours at 4 threads and was stopped. Its timing was not judged. Its congestion
was then judged apart from the flow: the clock-tree databases (4_cts.odb) of r19 and r21 were each routed
globally in an OpenROAD session of its own, with the flow's layer settings (flow/fastroute.tcl) and
``global_route -congestion_iterations 30``, without the flow's port buffers and timing repair, and
scripts/check_congestion.tcl read each result:

.. code-block:: text

   r19: FAIL: gcell at (1476.0, 518.4) um beside u_sample1.u_macro is 91.2% used
        FAIL: gcell at (1886.0, 525.6) um beside u_sample1.u_macro is 91.2% used
        6021 gcells beside macros, the most used 91.2% (u_sample1.u_macro at (1476.0, 518.4) um)
        CHECK CONGESTION FAILED: 2
   r21: 6021 gcells beside macros, the most used 88.2% (u_sample1.u_macro at (1894.0, 525.6) um)
        CHECK CONGESTION PASSED

With the corner blocked, the most used gcell beside a macro fell by 3 points on equal terms. That is a
figure before timing repair, on a database that was never routed in detail or signed off.
A fifth (r22, variant x2, not committed) held the estimator where the floorplan plans it: its 556 registers
and the fan-in cones of their inputs up to other registers, 1,707 cells, as one group in a region of
500 x 214 um below the channelizer channel (x = 1,030 to 1,530 um, y = 285 to 499 um). Global placement
stopped at once:

.. code-block:: text

   [INFO GPL-0015] Region area:                107000.000 um^2
   [INFO GPL-0017] Fixed instances area:       125140.982 um^2
   [INFO GPL-0018] Movable instances area:      31229.869 um^2
   [INFO GPL-0019] Utilization:                  -172.151 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer counted more fixed area into the region than the region has; no cause was traced, and no other
region size or shape was run.

The row stays in signoff/pending, with its best figure (90.0% in r18, 91.2% in r19 and r20), under the rule
for a target that three well-founded attempts have missed (runs/r09_r19_closure.rst). Release 1.0 therefore
is not signed off, and ``signoff run --release`` was not recorded for either configuration.
