r01: first synthesis at 16 and 8 lanes
======================================

The specification sets LANES after the first synthesis to whichever of 16 and 8 comes nearer 32,000 placed
cells. We ran the flow's synthesis (``make synth``, ABC_AREA = 1, ABC's buffers removed) on the full RTL at
commit f33c8bf twice, once with the top's default of 16 lanes and once with ``VERILOG_TOP_PARAMS="LANES 8"``
in a second flow variant.

.. list-table::
   :header-rows: 1

   * - LANES
     - logic cells
     - buffers and ties
     - standard-cell area (um2)
     - placed cells (r03 for 16, estimate for 8)
   * - 16
     - 22,433
     - 2,039
     - 332,180
     - 29,063
   * - 8
     - 16,057
     - 1,506
     - 249,950
     - about 22,000

Placement (r03) counted 29,063 cells against 24,472 in the synthesized 16-lane netlist. Adding the same
4,591 cells to the 8-lane count gives about 22,000, an estimate, since that netlist was not placed. At 16 lanes the design lands about 3,000 cells under the plan and at 8 lanes about 10,000 under, so
LANES stays at 16 and the 2,700-cycle bound of the limits applies unchanged.

The standard-cell area is well under the plan's 500,000 um2. With 756,206 um2 of macros at 47%, the core
becomes about 3,010 by 748 um instead of 3,270 by 820 um. The south row of macros needs 2,955 um with its
halos, so about 55 um are left across the core. The floorplan check in CI compares the two on every landing.
