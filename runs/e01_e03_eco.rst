e01 to e03: the ECO revision on the signed-off base
=====================================================

The ECO revision adds the DAMPING bit and the a priori scaling (eco/rtl, doc/interface.rst section ECO
revision). ``make eco BASE_VARIANT=r19_repair`` synthesized the ECO's RTL with the flow's own synthesis
(variant eco_synth), compared it with the base's synthesized netlist register by register
(flow/eco_cones.py), and copied the changed cones into r19_repair's routed database (flow/eco_patch.tcl).
The round then repaired on sign-off's parasitics of the base and routed incrementally (flow/eco_round.tcl).
Each round used 4 threads. Macros, the clock tree and every unchanged cell were held.

.. code-block:: text

   changed u_array.a2_apriori[0] ... [23], changed u_control_status.value[1]
   new u_control_status.damping$_DFFE_PN0P_ (sg13g2_dfrbpq_1), joins u_control_status.run
   cone cells: 189 (17 buffers merged), leaves: 49, of which 15 are base nets proved equal
   functional patch: 25 registers changed, 1 new flops, 190 cells added, 64 swept

The new flop is a sg13g2_sdfrbpq_1 on the CONTROL register's leaf (the leaf that the tree kept at seven sinks),
on RUN's reset net and scan enable, and joins chain 6 between u_control_status.run and its old successor.

e01: first round
----------------

205 cells were added and none moved. Sign-off found one patch net of 680 um, from the estimate readback
mux at mid-strip to the readback logic at the east, at 2.565 ns of slew against the 2.507 ns limit, and setup
0.086 ns short behind it. The round's repair had passed the net on its placement estimate without margin.
A functional round now repairs slew and capacitance with a 20% margin (ECO_SLEW_MARGIN).

e02: slew margin
----------------

The repair found the two slew violations and buffered them (205 cells added, 64 removed, 3 resized, none
moved). Electrical passed; setup missed by 0.103 ns on u_control_status.request_held[8] to value[10], a
readback path that shares nets with the patch, where the round had read +0.051 ns before routing.

e03: repair round on the ECO
----------------------------

``make eco-repair BASE_VARIANT=eco REPAIR_VARIANT=eco_repair``, the base's last-picosecond stage, read
sign-off's parasitics of e02, resized one cell and routed again. ``make signoff-eco`` now runs it after the
functional round.

.. code-block:: text

   worst slack max -0.103
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   worst slack max 0.058
   cells added 0, removed 0, resized 1, moved 0

``signoff run signoff/mardan_mud_eco.toml -D variant=eco_repair -D base=r19_repair --record``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS mardan_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record

[frozen] against r19_repair: 205 cells added (limit 250), 64 removed, 3 resized, none moved (limit 400), 454 nets
rerouted. Setup +0.058 ns, hold +0.128 ns, 34,071 placed cells, 25.3 mW. The figures are in runs/signoff.csv
under mardan_mud_eco.

The project's own checks on eco_repair:

.. code-block:: text

   u_control_status.damping$_DFFE_PN0P_ added to chain 6
   chain 6: 366 flops, 257 bits shifted through, as expected
   SCAN PASS
   CHECK MACROS FROZEN PASSED: 8 macros keep their names, masters, places and orientations
   CHECK CLOCK TREE PASSED
   CHECK PIN ORDER PASSED: 4 files equal

Timing of eco_repair on the flow's extraction (``make eco-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner (ns)
     - fast corner (ns)
   * - A1 to A2 a priori slack (u_sequencer.a1_apriori0[8] to u_array.a2_apriori[9])
     - +1.593
     - +5.452
   * - worst setup through the new cells (u_control_status.damping to u_array.a2_apriori[4])
     - +1.433
     - +5.425
   * - worst hold through the new cells (u_sequencer.a1_apriori0 to u_array.a2_apriori[1])
     - +0.806
     - +0.269

The base kept 5.885 ns on the A1 to A2 stage (r19), and the scaling took about 4.3 ns of it, which is more
than the 1.3 ns that the RTL estimate gave without wire: the scaling cells sit near A2, and the A1 registers
stand at the a priori buffers' pins.

Not run on the ECO revision: a clean rebuild under the default variant names, and ``signoff run --release``
(the base's congestion row is open).
