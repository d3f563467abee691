r46: the metal-only round's setup repair on release 1.4's base
===============================================================

Release 1.4's ECO revision (variant eco15) was built by release 1.3's metal-only round with the fanout fix of
cc52826. That round estimates the patch's nets from placement and has no setup repair. A repair on spare cells,
timed on the round's own detailed routing of the changed nets over sign-off's extraction of the base, had been
developed on release 1.3's base (-1.125 to +0.007 ns at 144 MHz there) but had not worked together with the fanout
fix, and its first draft wrote a database that sign-off failed. r46 mends both and builds the ECO revision with the
repair from r44's repaired base (variant base_repair) as variant eco17, with ``make eco BASE_VARIANT=base_repair
ECO_VARIANT=eco17 ECO_THREADS=8`` at 144 MHz from the flow files of 06c90c5. The round took 6 minutes.

FLW-0978 with the fanout fix
----------------------------

On release 1.3's base the round with both changes stopped before its first routing:

.. code-block:: text

   net u_control_status.damping_scan_q: 20 loads, 4 spare buffers
   base net spare_band_junction_tielo_net: 66 loads, the patch's 25 behind 5 spare buffers
   base net spare_band_west1_tielo_net: 45 loads, the patch's 6 behind 1 spare buffers
   base net spare_damping0_tielo_net: 164 loads, the patch's 22 behind 6 spare buffers
   [ERROR FLW-0978] no free sg13g2_buf_2 within 600 um of (2296.4, 289.9) um

The fanout fix looks for base nets that the patch has pushed over eight loads. It counted the spare groups' tie
nets among them. Those hold over a hundred loads in the signed-off base, and the base cells that the patch leaves
unused have their inputs tied there (35 cells on 1.3's base), so the fix put constant inputs behind spare buffers.
Ten buffers had gone to the patch's own fanout and twelve to tie nets when the east damping half ran out. The setup
repair, which needs the same buffers near the same registers, never ran. A tie net carries a constant, so the
split now skips nets driven by a tie cell. On release 1.3's base the round then passes the patch and its setup
repair runs as before (below). On r44's base the split acts on one real net, the CONTROL register's reset, as in
eco15.

Patches lost to the extraction
------------------------------

The draft extracted the whole block in the round's own session after each routing and wrote the database after
that. extract_parasitics puts every net's wire into its own order and drops the detailed router's patches as it
does so. On r44's base, a DEF written before and after one extraction:

.. code-block:: text

   before:            49,928 patch rectangles (RECT in a net's wiring), 36.0 MB
   after extraction:       2 patch rectangles, 22.2 MB

This is why sign-off failed 9,834 minimum-area rules on the draft's database. The round now writes its routed
database and extracts the changed nets in a child session (flow/eco_extract.tcl), so its own database is never
extracted. eco17's final DEF holds 50,017 patch rectangles, as eco15's does.

The round on r44's base
-----------------------

The patch and its buffering are eco15's, and the first routing left every patch endpoint above the 0.15 ns margin,
so the repair made no move and no hold or antenna fix was needed:

.. code-block:: text

   base net net10051: 10 loads, the patch's 2 behind 1 spare buffers
   functional patch on spares: 25 registers changed, 2 new flops, 167 spares used (5 buffers for fanout, 3 for long nets, 0 inverter clones), 2 base cells left unused
   210 nets routed again
   round 1 routed: 0 patch endpoints under the margin of 0.150 ns, worst 0.374 ns, shortfall 0.000 ns
   cells added 0, removed 0, resized 0, moved 0; spares used 167, hold delay cells 0

eco17's 6_final.odb, 6_final.def and 6_final.v are byte for byte eco15's. The same round at 120 MHz (variant
eco16_120, ``MUD_GRADE=120``, flow files of 6d24bcf, which differ from 06c90c5 only in a guard on the report's last
line) gave the same DEF.

The table compares the round's routed view, the flow's extraction of the final database (``make eco-timing``,
with MUD_GRADE=120 for the lower grade) and sign-off's parasitics, in ns of setup slack at the slow corner. The
round's figure at 120 MHz comes from eco16_120, whose report lists only endpoints with less than 2.15 ns of slack.

.. list-table::
   :header-rows: 1

   * - path
     - grade (MHz)
     - round
     - flow extraction
     - sign-off
   * - A1 to A1P, a1_apriori0[2] to a1p_apriori[4]
     - 144
     - 2.401
     - 2.635
     - 2.401
   * - same
     - 120
     - 3.748
     - 3.982
     - 3.748
   * - damping1 to a1p_apriori[16]
     - 144
     - 1.704
     - 1.971
     - 1.702
   * - same
     - 120
     - not listed
     - 3.318
     - 3.049
   * - damping0 to a1p_apriori[4]
     - 144
     - 2.038
     - 2.321
     - 2.040
   * - same
     - 120
     - not listed
     - 3.668
     - 3.387
   * - readback_select[2] to value[1] (CONTROL readback)
     - 144
     - 0.374
     - 0.657
     - 0.374
   * - same
     - 120
     - 1.721
     - 2.004
     - 1.721

The round reads within 2 ps of sign-off. The flow's extraction reads 0.23 to 0.28 ns more, since it takes the
rules at nominal where sign-off takes capacitance at 1.12 times nominal at the slow corner.

The round on release 1.3's base
-------------------------------

To see both changes act where the repair has work, the round of 06c90c5 ran on release 1.3's repaired base with
its sign-off parasitics, at 144 MHz and a 0.05 ns margin, as the draft had. The fanout split found no base net to
split, the patch took 220 spares as before, and the repair made the draft's four moves in its first round:

.. code-block:: text

   round 1 routed: 6 patch endpoints under the margin of 0.050 ns, worst -1.125 ns, shortfall 2.748 ns
   setup -1.125 ns at u_array.a2_apriori[16]$_SDFF_PP0_/D: 1 load of eco_net_219 on spare spare_damping1_buf_2_3, a clone of spare_band_junction_buf_2_2, +0.634 ns estimated
   setup -0.491 ns at u_array.a2_apriori[16]$_SDFF_PP0_/D: spare_damping1_xor2_1_1 moves to spare spare_damping1_xor2_1_9 (sg13g2_xor2_1), +0.462 ns estimated
   setup -0.250 ns at u_array.a2_apriori[11]$_SDFF_PP0_/D: spare_damping0_mux2_1_3 moves to spare spare_band_west1_mux2_1_1 (sg13g2_mux2_1), +0.670 ns estimated
   setup -0.028 ns at u_array.a2_apriori[16]$_SDFF_PP0_/D: 1 load of eco_net_16 behind spare spare_damping1_buf_2_2 (sg13g2_buf_2), +0.139 ns estimated
   round 2 routed: 2 patch endpoints under the margin of 0.050 ns, worst -0.159 ns, shortfall 0.253 ns
   [WARNING FLW-0987] 2 patch endpoints stay under ECO_SETUP_MARGIN after the repair

a2_apriori[16] went from -1.125 to +0.007 ns, and the CONTROL readback stayed at -0.159 ns, where no move helped.
The database that it wrote after two routings and three extractions holds 50,169 patch rectangles (the base 50,014);
the draft's database of the same round held 2. An earlier run of 6d24bcf stopped with STA-0511 on the report's new
A1 to A1P line, after it had written its database, since 1.3's base has no A1P. 06c90c5 reports that line only
where the stage exists.

Sign-off and checks
-------------------

``signoff run signoff/mardan_mud_eco.toml -D variant=eco17 -D base=base_repair`` gave SIGNOFF PASS (31 passed), and
the 144 MHz configuration SIGNOFF OPEN (27 passed, open only on bench, coverage, mutants and gatesim, the locked
testbench's rows in tb/pending). Every figure that sign-off records equals eco15's record but the RTL simulation's
seconds: setup +1.474 and +0.127 ns, hold +0.068 ns, 24.96 and 27.86 mW, frozen 9 of 9, cells added, removed,
resized and moved 0, 255 nets with changed wires. The DAMPING spares' leaves and the SRAM leads (``make
check-clock-tree``), the chains with the base's lengths (``make eco-scan-sim``), the frozen macros, the pin orders
and the ECO's global route (86.7% beside u_sample1, every SRAM pin reached) passed.

r48: the repair's moves on r44's base
-------------------------------------

On r44's base the repair had nothing to do at the 0.15 ns margin. To see its moves and the fanout split act in one
round on release 1.4's layout, the round of d8d5f8e ran from base_repair at 144 MHz twice more with the margin
raised, ``make eco BASE_VARIANT=base_repair ECO_VARIANT=eco_m05 ECO_SETUP_MARGIN=0.5 ECO_THREADS=8`` and the same
with ECO_SETUP_MARGIN=2.2 as eco_m22. These are trials of the mechanism. The released margin stays 0.15 ns, and
neither variant is the ECO revision.

At 0.5 ns only the CONTROL readback (0.374 ns) fell under the margin, and no move helped it; eco_m05's 6_final.odb
is byte for byte eco15's, built this time in the release's build folder. At 2.2 ns the split moved the CONTROL
register's reset loads behind a spare buffer as in eco15, and the repair made four moves in its first round:

.. code-block:: text

   base net net10051: 10 loads, the patch's 2 behind 1 spare buffers
   round 1 routed: 3 patch endpoints under the margin of 2.200 ns, worst 0.374 ns, shortfall 2.483 ns
   setup 1.704 ns at u_array.a1p_apriori[16]$_DFF_P_/D: 1 load of eco_net_19 on spare spare_damping1_inv_1_9, a clone of spare_damping1_inv_1_13, +0.283 ns estimated
   setup 1.987 ns at u_array.a1p_apriori[16]$_DFF_P_/D: 7 loads of eco_net_161 on spare spare_damping1_buf_2_4, a clone of spare_damping1_buf_2_5, +0.185 ns estimated
   setup 2.038 ns at u_array.a1p_apriori[4]$_DFF_P_/D: 5 loads of eco_net_158 on spare spare_damping0_buf_2_6, a clone of spare_damping0_buf_2_5, +0.154 ns estimated
   setup 2.192 ns at u_array.a1p_apriori[4]$_DFF_P_/D: 3 loads of eco_net_143 behind spare spare_damping0_buf_2_4 (sg13g2_buf_2), +0.165 ns estimated
   round 2 routed: 1 patch endpoints under the margin of 2.200 ns, worst 0.37 ns, shortfall 1.830 ns
   cells added 0, removed 0, resized 0, moved 0; spares used 171, hold delay cells 0

The second routing changed 12 nets. Sign-off of eco_m22 (``-D variant=eco_m22 -D base=base_repair``, the testbench
of 3e864fb) failed only the lock at both grades: mardan_mud_144_eco and mardan_mud_eco 30 passed each, frozen 9 of
9, cells added, removed, resized and moved 0, DRC and LVS clean, setup +0.127 and +1.474 ns, hold +0.068 ns. The
table gives setup slack in ns at the slow corner at 144 MHz: at the first routing, as the round finally routed and
extracted it, and on sign-off's parasitics (timed with OpenROAD on sign-off's slow SPEF and SDC of m22_144).

.. list-table::
   :header-rows: 1

   * - endpoint
     - first routing
     - round, final
     - sign-off's parasitics
   * - u_array.a1p_apriori[16]
     - 1.704
     - 2.201
     - 2.199
   * - u_array.a1p_apriori[4]
     - 2.038
     - 2.283
     - 2.284
   * - u_array.a1p_apriori[22]
     - 2.231
     - 2.339
     - 2.337
   * - u_array.a1p_apriori[23]
     - 2.311
     - 2.421
     - 2.417
   * - u_control_status.damping0
     - 2.602
     - 2.610
     - 2.607
   * - u_control_status.value[1] (CONTROL readback)
     - 0.374
     - 0.370
     - 0.370

The repair lifted the worst damping endpoint by 0.497 ns, and the round's final view is within 4 ps of sign-off's
parasitics on every endpoint that it moved. For the CONTROL readback the round found no
move that helps, at either margin.

What failed or went unchecked
-----------------------------

- On r44's base at the released margin the repair had nothing to do. Its moves on release 1.4's layout, with the
  fanout split in the same round, were exercised only at raised margins in trial r48 (eco_m22), which sign-off
  passed but for the lock. The trial on release 1.3's base was not signed off.
- On release 1.3's base the repair left the CONTROL readback 0.209 ns under its margin. On r44's base the same
  path has 0.374 ns at 144 MHz.
- Via4 and Metal5 are not held, as in release 1.3.
