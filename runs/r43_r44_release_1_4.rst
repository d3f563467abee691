Release 1.4: a 144 MHz grade on release 1.3's layout (trials t144 and t144b, runs r43 and r44)
==============================================================================================

Release 1.3 (r41) was closed at 120 MHz with +0.467 ns of setup. At 6.944 ns every path longer than about 6.3 ns of
the 120 MHz budget fails, and the 512-word SRAM reads cannot be captured at equal clock latency at all. These runs
close the same outline, macros and pins at 144 MHz, and sign the one layout off at both grades.

The trials, r43 and r44 ran in the working checkout's build folder, at 8 threads for the flow and 4 for the
rounds. The flow inputs of r44's base are those of 005d272.

Trials at 144 MHz
-----------------

scripts/long_paths.tcl (``make long-paths``) lists the setup paths with less than 5% of the period to spare, by
the registers at both ends. On r41's routed base timed at 144 MHz with sign-off's parasitics (120 MHz synthesis),
482 endpoints fell under 0.347 ns:

.. code-block:: text

     -0.880    90  u_array.a2_sample_i[*] -> u_array.g_lane[*].u_lane.g_axis[*].magnitude[*]
     -0.758    24  u_array.u_hypothesis_gen.point[*] -> u_array.g_lane[*].u_lane.g_axis[*].magnitude[*]
     -0.695    82  u_sequencer.gain[*] -> u_array.g_lane[*].u_lane.cost[*]
     -0.649    16  sts_ready -> u_control_status.sts_data[*]
     -0.561    36  ex1_ready -> u_link1.queue_data[*][*]
     -0.293    24  u_sample0.u_macro/B_DOUT[*] -> u_sequencer.a1_sample0[*]
     -0.127    12  u_control_status.readback_select[*] -> u_control_status.value[*]

The lane path is logic: a 16-bit add, then the sign fanned out to 15 XORs, the shift multiplexers, the overflow
chain, the plus one and the saturation. The complement commutes with the bit selection, so the A3 register now
takes the shifted difference, its sign and an overflow flag formed from both an OR and an AND chain, and the
complement, the plus one and the saturation move in front of the square, which had 2.4 ns to spare. The gain and
shift registers sat in the sequencer; the array now keeps copies beside the lanes. The link's queue write and the
status port's next word were taken out from behind the ready inputs. A1P was added from the first synthesis
(design review R24).

Trial t144 (first 144 MHz synthesis, placed with scan flops, clock gates, OCV and uncertainty): 134 endpoints under
5%, none below -0.347 ns except the SRAM reads (-0.525 ns on the 512x32 macros, -0.32 ns on the 512x16 ones), whose
lead exists only once the tree is built. The gain copy then drove some 200 gates a bit (+0.052 ns). A copy for each
lane was merged back into one by synthesis, keep attribute or not, so each group of four lanes loads its copy from
the group before it; trial t144b gave +0.189 ns there, and its worst non-SRAM path was the estimator's derotation
at +0.114 ns. The synthesized area is 47.16% of the frozen core at floorplan, against the band of 46.5 to 47.5%
(design review R26).

SRAM leads
----------

scripts/sram_leads.py derives the least lead of each read port from the Liberty views (specification, section SRAM
leads): 0.85 ns for the 512x32 ports, 0.65 ns for the 512x16 ones, none for the estimate buffers. On t144's
placement the tree then gave every read path positive slack at the placement estimate (-0.289 ns before, +0.290
ns at worst after). Far macros cannot be clocked that early from the trunk, so the read registers still short of
the lead go on a delay branch of their own.

r43: the first base
-------------------

r43 built the base of 4cfca14 with the leads. The flow's final report read +0.07 ns; sign-off at 144 MHz read
-0.301 ns on four endpoints, the CONTROL readback from the estimate buffers across the die. The repair round on
sign-off's parasitics (``make eco-repair``) reported +0.050 ns, and sign-off then read +0.074 ns on sts_ready to
sts_data. A second round at a 0.15 ns margin reported +0.156 ns and sign-off still read +0.074 ns. The round had
sourced the port budgets before it read sign-off's SPEF, so at_mean_arrival counted the status budget from a
register whose arrival it took 0.09 ns early. With the budgets sourced again after the extraction the round read
what sign-off read, but its repair stopped on RSZ-0074 (the status enable's net, whose global route missed a pin);
run again without buffering it reached +0.161 ns, and sign-off +0.158 ns.

Two things were fixed for r44. The status registers are clocked 0.32 ns before the clock's mean, and their enable
had the packet choice folded in behind sts_ready (inv, nor2, nor2, inv, then the buffers). Between packets the
data and report flag now take fixed values, so the enable is the ready term alone. The repair round sources the
port budgets after the extraction, reads the parasitics once more, and retries with fewer kinds of move when one
stops on a broken global route.

r44: the release candidate
--------------------------

r44 is the base of 005d272 (``make final``, then ``make eco-repair`` at the 0.15 ns margin that cc52826 makes the
default). The flow's final report read +0.04 ns and sign-off at 144 MHz -0.517 ns, on the estimator's write enable
to u_estimate1's A_MEN: the estimator and the sequencer had moved in placement, and the enable crossed the strip
twice. The round stopped twice on RSZ-0074 (that net's global route missed a pin), with every move and without
buffering, and met 0.127 ns without buffering, cloning and buffer removal. A clean build of the same commit into
an empty build folder gave a final DEF byte for byte equal to r44's.

.. list-table::
   :header-rows: 1

   * - figure (base)
     - r41 at 120 MHz
     - r44 at 144 MHz
     - r44 at 120 MHz
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (locked bench rows)
     - SIGNOFF PASS
   * - setup, slow corner (ns)
     - +0.467
     - +0.127 (group_gain to a lane's cost)
     - +1.474
   * - hold, fast corner (ns)
     - +0.079
     - +0.068
     - +0.068
   * - power at the workload (mW)
     - 24.33
     - 27.84
     - 24.94
   * - mean clk_core arrival, slow, sign-off's parasitics (ns)
     - 1.585
     - 1.614
     - 1.614
   * - slow Liberty view's tree maximum (ns)
     - 1.889
     - 1.941
     - 1.941
   * - port-register skew, func, slow (ns)
     - 0.293
     - 0.280
     - 0.280
   * - least SRAM lead (ns)
     - 0.257
     - 0.731 (u_apriori1, against 0.65)
     - same
   * - hold cells (SRAM, scan, functional)
     - 303 (220, 65, 18)
     - 276 (188, 72, 16)
     - same
   * - gcell use beside macros after global route
     - 83.3%
     - 86.7%
     - same
   * - A1 to A1P slack, slow, sign-off's parasitics (ns)
     - (A1 to A2: 6.171)
     - 5.452
     - same
   * - cell area (um2)
     - 469,510
     - 476,516
     - same

The SRAM leads took 32 hold cells off the SRAM inputs. The slow Liberty tree runs from 0.418 to 1.941 ns (views of
r44), and the LEF abstract is byte for byte release 1.3's. At 144 MHz the workload of the locked testbench carries
10 MBd traffic. Of its 27.84 mW, 14.72 mW are the clock network, 9.07 mW the flops, 1.36 mW the macros and 2.68 mW
the other cells (sign-off's per-instance power). At 12 MBd the array is busy a fifth more of the time, so the
other cells and the macros would draw about 0.8 mW more, about 28.7 mW in all. This is an estimate; the flops'
power was not split between their clocks and their data.

.. image:: r44_final.png

.. image:: r44_clocks.png

The ECO revision
----------------

``make spare-reserve`` on the 144 MHz synthesis sized the reserve from a patch of 161 cells (specification, section
Spare cells). The ECO's round on r44's base (variant eco15) used 167 spares: the scaler and the readback's delta
form, both DAMPING spare flops, 8 buffers. Its first run left a base placement buffer at ten loads, eight of its
own and two scaler inputs, and sign-off's fanout check failed in both grades. cc52826 moves the patch's loads on
such a net behind a spare buffer, with the nearest base load, so that the base driver is back at eight.

.. list-table::
   :header-rows: 1

   * - figure (ECO revision)
     - r41 at 120 MHz
     - r44 at 144 MHz
     - r44 at 120 MHz
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (locked bench rows)
     - SIGNOFF PASS
   * - setup, slow corner (ns)
     - +0.219 (damping flop to a2_apriori[16])
     - +0.127 (the base's path)
     - +1.474
   * - A1 to A2 (r41) or A1 to A1P (r44) slack, slow, sign-off's parasitics (ns)
     - 1.372
     - 2.401
     - 3.748
   * - hold, fast corner (ns)
     - +0.078
     - +0.068
     - +0.068
   * - power at the workload (mW)
     - 24.37
     - 27.86
     - 24.96
   * - spares used; nets rerouted
     - 223; 369
     - 167; 210
     - same layout
   * - frozen items; cells added, removed, resized, moved
     - 9 of 9; 0, 0, 0, 0
     - 9 of 9; 0, 0, 0, 0
     - same layout

The round of release 1.3 has no setup repair, and it estimates the patch's nets from placement. On r44 the patch
is far from binding. The flow's extraction of the round's result read 2.635 ns on the A1 to A1P path, 0.234 ns more
than sign-off. A repair in the round, timed on its own routing of the changed nets over sign-off's extraction of
the base, was tried on release 1.3's base and is not in this release (see below).

Sign-off and the release runs
-----------------------------

``signoff run --record`` on r44's databases wrote the four configurations' rows of runs/signoff.csv (c1bfa49 for
the base, 83590c7 for the ECO revision). ``signoff run --release`` on the same databases printed SIGNOFF PASS for
mardan_mud (30 passed) and mardan_mud_eco (31 passed); it was not run for the 144 MHz configurations, whose
open rows it would refuse. ``make views`` wrote both revisions' views with both grades' SDC views; the LEF abstract
is byte for byte release 1.3's (sha256 cb50b0bb...), and ``make check-pin-order`` passed on both revisions.

What failed or went unchecked
-----------------------------

- The locked testbench's run reset_both,seed=1 fails at 144 MHz on every RTL tried, release 1.3's included: after a
  core reset it files the beats of one burst under an earlier burst of equal content and then finds the later
  burst's report ahead of its beats. The bench, gate-level simulation, coverage and mutant checks of both 144 MHz
  configurations rest on it and stand in tb/pending.
- A setup repair for the metal-only round, on spare cells and timed on the round's own detailed routing of the
  changed nets, reached +0.007 ns from -1.125 ns on release 1.3's base at 144 MHz, and its routed view was within
  3 ps of sign-off there; the placement estimate of release 1.3's round had read 1.13 ns too much and a global
  route estimate 1.65 ns too much. Its first draft wrote the database after an extraction that drops the router's
  patches, and sign-off failed 9,834 minimum-area rules on it; the finished version was not run through sign-off
  and is not in this release.
- Via4 and Metal5 are not held, as in release 1.3.

r45: the clean run
------------------

r45 is ``make final`` of 005d272 in a fresh clone into an empty build folder, then ``make signoff`` of c1bfa49 in
the same clone (the same flow inputs but for the repair round's margin, so the round ran there), with 83590c7's
ECO records pulled in before the ECO's sign-off. The final DEF files of the base, the repaired base and the ECO
revision are byte for byte r44's, and every figure that sign-off records equals r44's but the RTL simulation's
seconds. make exited 0 after about 70 minutes of ``make signoff`` on a loaded machine:

.. code-block:: text

   SIGNOFF OPEN mardan_mud_144 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF PASS mardan_mud: 30 passed
   SIGNOFF OPEN mardan_mud_144_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF PASS mardan_mud_eco: 31 passed
   CHECK CLOCK TREE PASSED, CHECK CONGESTION PASSED, SCAN PASS (base and ECO revision)
   CHECK MACROS FROZEN PASSED, CHECK PIN ORDER PASSED: 4 files equal

.. image:: r44_spares_base.png

.. image:: r44_spares_eco.png
