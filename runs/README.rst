Runs
====

Each row is one run of the flow on the full design. Timing is func mode at the slow corner (1.08 V, 125 C)
with 5% OCV and the specification's uncertainty, from the flow's own reports (``make timing``), not from
sign-off. Before the clock tree the clocks are ideal, so hold figures there mean nothing and are left out.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - f33c8bf
     - synthesis, LANES 16 and 8
     -
     -
     -
     -
     -
     - 332,180 (16), 249,950 (8)
     - r01_first_synthesis.rst
   * - r02
     - f33c8bf
     - detailed placement
     - -1.370
     - -9.99
     -
     -
     -
     - 400,570
     - r02_r03_placement.rst
   * - r03
     - 35c1b35
     - detailed placement
     - -0.019
     - -0.034
     -
     -
     -
     - 403,895
     - r02_r03_placement.rst
