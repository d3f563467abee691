r09 to r19: closing the base revision
=====================================

r08 left one setup path (-0.015 ns, u_extrinsic0 DOUT to u_link0.read_word) and 36 gcells above 90% use in
the halos of u_sample1 and u_apriori1. Each run below was built with ``make final`` under its own flow
variant and judged by the full ``signoff run signoff/mardan_mud.toml -D variant=...`` unless the table says
otherwise. Congestion is ``make check-congestion`` on the global route (90% use of a gcell beside a macro,
with the router's own capacities).

SRAM read registers and shared tie cells (r09)
----------------------------------------------

The read registers of all eight macros now stand at their DOUT pins before global placement
(flow/macro_edge.tcl, found from the DOUT nets): in the first rows beyond the halo, centred on the pin, in pin
order, and in two alternating rows on the estimate buffers, whose 11.24 um pitch is narrower than a register.
The cells are FIRM for global placement and legalised with the rest. Reading the hot gcells showed a second
cause: every constant SRAM input (BIST, bit mask, DLY and unused data pins) had a tie cell of its own, 1,528
in all, and their wires ran along the halo to wherever the ties were legalised. Runs of up to eight pins of one
value within one DOUT pitch now share a tie cell in the row nearest the pins (382 ties).

.. code-block:: text

   u_sample1.u_macro: 24 read registers at a pitch of 17.68 um, 264 constant pins on 52 tie cells
   224 read registers placed, 1528 macro tie cells merged into 382

Setup met in both modes (+0.031 ns) and the extrinsic path of r08 closed. Congestion fell from 36 gcells to
13 (94.1%). Sign-off failed port skew: chain 1 started on u_sequencer.a1_estimate1[0], an estimate read
register in the south-west corner whose clock arrived 0.85 ns after the port registers' mean.

Pin buffers (r10, r11)
----------------------

The remaining hot gcells lay under u_sample1's address and control pins, where the shared address nets ran
along the halo's first gcells. A buffer for each SRAM input on a shared net, placed at its pin in the tie row
(r10), made it worse (49 gcells, 97.2%): the buffers' trunks then ran exactly along the halo's edge. The same
buffers eight rows out (r11) still gave 34 gcells (97.2%). The buffers were dropped.

Estimate 0 at the west end (r13 to r16)
---------------------------------------

Tracing the nets through the hot gcells found the channel estimator: its accumulators are placed at the west
end, above estimate 1, and its user 0 results cross the whole die to estimate 0 at the east end, along the
bottom of the north halos. With estimate 0 moved to the west end of the north row (r13) one gcell stayed over
(93.3%), in the gcell row that straddles the south halo's edge and also carries the first row's pin access.
Cutting the rows 44 um from the pin edges, one row more than the halo, cleared it (r14: 86.7% at worst, check
passed).

r14 failed sign-off elsewhere: removal of rst_core_n at the reset synchronizers in shift mode (-0.121 ns) and
port skew (0.572 ns, 21 of 208 port registers). The tree builder had cloned the estimator's clock gate, which
now had sinks at both ends of the west half, and balanced the clone apart, so the clock latency rose from about
2.0 to 2.6 ns. Chains that start and end on interior flops near the scan ports' height (r15) and holding the
gated clock nets from placement repair (r16) did not change that: the clone comes from the tree builder itself.
r16 missed removal by 0.19 ns.

Back to the east end, with the fixes that held (r17)
----------------------------------------------------

r17 keeps estimate 0 at the east end with the shared ties, the read registers, the cut rows and the interior
chain ends. Congestion fell to 9 gcells (91.7%). Sign-off failed removal in shift (-0.077 ns) and port skew
(0.702 ns, 11 of 208 port registers, the link units' registers 0.7 ns late on repeated long branches).

Two fixes went into the base build (r18, variant base, commit 0a2099e) and r19 (commit cc03d42):

- The flow's constraints time the release of each reset port against the mean clock arrival, as sign-off's
  shift mode does, so that the hold repair after the tree meets removal. The functional constraints have no
  hold check on the reset ports, so the flow never saw it.
- After the SRAM branches, each clock's port registers are found from the ports, and each group of late ones
  on one leaf gets a leaf of its own from the lowest net above it that is early enough (flow/clock.tcl). On
  r18's tree this took the worst port register from 0.94 to 0.29 ns off the mean at placement estimates.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - congestion (gcells over 90%, worst)
     - setup (ns)
     - hold / removal (ns)
     - port skew (ns)
     - verdict
   * - r08
     - start
     - 36, 97.2%
     - -0.015
     - +0.064
     - met
     - setup, congestion
   * - r09
     - read registers at pins, shared ties
     - 13, 94.1%
     - +0.031
     - +0.022
     - 0.846
     - port skew
   * - r10
     - pin buffers in the tie row
     - 49, 97.2%
     - not run
     - not run
     - not run
     - stopped at global route
   * - r11
     - pin buffers eight rows out
     - 34, 97.2%
     - not run
     - not run
     - not run
     - routed, not judged
   * - r13
     - estimate 0 at the west end
     - 1, 93.3%
     - not run
     - not run
     - not run
     - global route only
   * - r14
     - rows cut 44 um
     - 0, 86.7%
     - +0.125
     - -0.121 (removal, shift)
     - 0.572
     - removal, port skew
   * - r16
     - interior chain ends, gated nets held
     - 0
     - not read
     - -0.192 (removal, shift)
     - stopped
     - removal
   * - r17
     - estimate 0 back at the east end
     - 9, 91.7%
     - +0.021
     - -0.077 (removal, shift)
     - 0.702
     - removal, port skew
   * - r18
     - reset release timed in the flow
     - 0, 90.0%
     - -0.233
     - met (removal passes)
     - not reached
     - setup
   * - r19
     - port-register branches, then a repair round
     - 5, 91.2%
     - +0.042
     - +0.141
     - passes
     - SIGNOFF PASS

r18 and r19: the last picoseconds
---------------------------------

r18 met removal but missed setup at sign-off by 0.233 ns on 7 lane endpoints, where the flow's own extraction
had read +0.023 ns. The longest lane paths (u_sequencer.shift to the lanes' magnitude registers) read up to
0.25 ns worse on sign-off's parasitics. r19 added the port-register branches to r18's placement, and its
flow read +0.091 ns and sign-off's parasitics -0.155 ns. The repair round (``make eco-repair``,
flow/eco_round.tcl) reads sign-off's parasitics for each corner, repairs with a 0.05 ns setup margin and
routes incrementally. On r19 it resized 5 cells and swapped the pins of one, and took 10 minutes.

.. code-block:: text

   worst slack max -0.155
   final |       0 |       5 |        0 |      0 |     1 |    +0.0% |    0.058 | ... | u_array.g_lane\[1\].u_lane.cost\[6\]
   SIGNOFF PASS mardan_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of r19_repair: setup +0.042 ns (func, slow), shift +2.778 ns, hold +0.141 ns (fast), static drop
0.111% (1.33 mV) at 25.2 mW, 33,930 placed cells, 506,611 um2 of cells, 55.6% utilisation. The clock-tree check
passed (slow-corner clock-pin slew 115 ps at worst; the CONTROL leaf has 7 sinks and 36 ps with one more load),
and the scan shift simulation passed through all eight chains (211 flops on chain 0, 364 or 365 on the others).
The global route of r19 peaks at 91.2% beside u_sample1 (5 gcells), which stays open in signoff/pending.

SRAM read paths of r19 at the slow corner (``scripts/sram_read_paths.tcl``), at global route (router's
estimate) and on the repaired database with sign-off's parasitics, with the longest DOUT wire:

.. list-table::
   :header-rows: 1

   * - macro
     - slack at global route (ns)
     - slack at sign-off (ns)
     - longest pin to register (um)
   * - u_sample0
     - 0.989
     - 1.013
     - 61.8
   * - u_sample1
     - 0.919
     - 0.977
     - 78.4
   * - u_estimate0
     - 2.437
     - 2.455
     - 83.4
   * - u_estimate1
     - 2.386
     - 2.359
     - 68.1
   * - u_apriori0
     - 1.093
     - 1.169
     - 60.7
   * - u_apriori1
     - 0.855
     - 0.997
     - 65.6
   * - u_extrinsic0
     - 1.214
     - 1.234
     - 58.6
   * - u_extrinsic1
     - 1.282
     - 1.323
     - 74.7

The A1 to A2 a priori stage keeps 5.885 ns at the slow corner. Hold cells by class (``make count-hold-cells``):
374 on SRAM inputs, 1,455 on scan paths and 221 on functional paths, 2,050 in all, every one a
sg13g2_dlygate4sd3_1. A cell that reaches more than one class counts in the first of SRAM, scan, functional.

.. image:: r19_units.png

.. image:: r19_congestion.png

Not run: a clean rebuild of r19 under the default variant name; r19 and r19_repair were built from the
committed files of cc03d42 with the stamps of r18's placement, which has the same inputs.
