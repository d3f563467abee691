r02 and r03: first placements
=============================

r02 placed the first full netlist (commit f33c8bf) on the designed floorplan: 47.27% utilization at the
floorplan, core 3,010.6 by 748.4 um, eight scan chains stitched after global placement (211 flops on clk_fe,
352 to 353 on each clk_core chain). Placed timing missed the bar of -0.42 ns before routing:

.. code-block:: text

   worst slack max -1.370
   tns max -9.99
   u_sequencer.pilot_code[0] -> u_estimator.estimate1_data[31]   -1.370 (VIOLATED)

Seventeen of the eighteen failing endpoints were estimate words. The estimator floored each pilot sum by
log2(P) and formed u = hI - hQ and v = hI + hQ in the same cycle, so the pilot code from the descriptor fanned
out to the shift select of every bit and then fed a 14-bit carry chain. The fix registers the floored sums
and forms u and v one stage later. The estimate write moves one cycle later, which the sequencer does not
see, because it waits for the write of the last segment.

r03 (commit 35c1b35) placed the fixed netlist with the same floorplan and settings.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - WNS, func, slow corner (ns)
     - -1.370
     - -0.019
   * - TNS (ns)
     - -9.99
     - -0.034
   * - failing endpoints
     - 18
     - 2
   * - placed cells
     - 28,736
     - 29,063
   * - cell area (um2)
     - 400,570
     - 403,895
   * - utilization, placed (%)
     - 51.34
     - 51.14
   * - A1 to A2 a priori slack (ns)
     - 7.00
     - 6.96

The two endpoints left in r03 are in the estimator's derotation stage (-0.019 ns) and in lane 1's cost
register (-0.015 ns), both within the 0.4 ns that routing and extraction are expected to move. The A1 to A2
stage keeps about 7 ns, well over the 2 ns that the functional ECO needs.

.. code-block:: text

   u_estimator.e2_rotated_i[11]$_DFF_P_/D        7.708    7.727   -0.019 (VIOLATED)
   u_array.g_lane[1].u_lane.cost[6]$_DFF_P_/D    7.677    7.693   -0.015 (VIOLATED)
   u_sequencer.a1_apriori0[3] -> u_array.a2_apriori[3]             6.964 (MET)

.. image:: r03_place.png

Not checked here: clock tree, hold, the fast corner, routing, and timing with extracted parasitics. The flow's
own report also carried scan_en and test_mode setup paths at the functional periods (-0.85 ns on scan_en),
which only the shift mode times; the flow's constraints drop those setup paths from the next run on.
