Runs
====

Each row is one run of the flow on the full design. Up to r03 timing is func mode at the slow corner (1.08 V,
125 C) with 5% OCV and the specification's uncertainty, from the flow's own reports (``make timing``) with
ideal clocks, so hold is left out there. From r04 on the figures are sign-off's, on the routed and extracted
layout, worst over both modes and all three corners; the flow variant (``FLOW_VARIANT``) is given with the
run.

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
   * - r04
     - 220187d, flow edits uncommitted
     - sign-off (variant base)
     - -0.422 func, -12.5 shift
     -
     - -0.073
     - 0
     - 0
     - 454,574
     - r04_r08_routed.rst
   * - r05
     - 220187d, flow edits uncommitted
     - sign-off (variant round2)
     - -0.419 func, -0.076 shift
     -
     - +0.061
     - 0
     - 0
     - 507,477
     - r04_r08_routed.rst
   * - r06
     - e00f67d
     - sign-off (variant r05)
     - -0.170
     - -0.78
     - +0.031
     - 0
     - 0
     - 515,177
     - r04_r08_routed.rst
   * - r08
     - 6d82cf0, flow bacddc4
     - sign-off (variant r07)
     - -0.015
     - -0.015
     - +0.064
     - 0
     - 0
     - 511,191
     - r04_r08_routed.rst
   * - r09
     - d8c3ae7 (variant r09)
     - sign-off
     - +0.031
     - 0
     - +0.022
     - 0
     - 0
     - 503,206
     - r09_r19_closure.rst
   * - r10
     - variant r10, not committed
     - global route
     -
     -
     -
     - 0
     -
     -
     - r09_r19_closure.rst
   * - r11
     - variant r11, not committed
     - routed
     -
     -
     -
     - 0
     -
     -
     - r09_r19_closure.rst
   * - r14
     - d8c3ae7 (variant r14)
     - sign-off
     - +0.125
     - 0
     - -0.121
     - 0
     - 0
     - 489,835
     - r09_r19_closure.rst
   * - r17
     - variant r17 (0a2099e without the reset constraint)
     - sign-off
     - +0.021
     - 0
     - -0.077
     - 0
     - 0
     - 505,871
     - r09_r19_closure.rst
   * - r18
     - 0a2099e (variant base)
     - sign-off, stopped after slack
     - -0.233
     - -0.746
     -
     - 0
     -
     -
     - r09_r19_closure.rst
   * - r19
     - cc03d42 (variant r19, repair round r19_repair)
     - sign-off, SIGNOFF PASS
     - +0.042
     - 0
     - +0.141
     - 0
     - 0
     - 506,611
     - r09_r19_closure.rst
   * - r20
     - 72d7918 (clean ``make signoff``: base, base_repair, eco, eco_repair)
     - sign-off of both revisions, SIGNOFF PASS; congestion check failed
     - +0.042 (ECO +0.058)
     - 0
     - +0.141 (ECO +0.128)
     - 0
     - 0
     - 506,611 (ECO 507,718)
     - r20_release.rst
   * - r21
     - variant x1, not committed (72d7918 with the north-west corner blocked)
     - global route, stopped in repair_timing (88.2% beside macros in a global route without repair)
     -
     -
     -
     - 0
     -
     -
     - r20_release.rst
   * - r22
     - variant x2, not committed (72d7918 with the estimator in a placement region)
     - global placement, diverged (GPL-0305)
     -
     -
     -
     -
     -
     -
     - r20_release.rst
   * - r23
     - variant m1, not committed (estimate 0 west, two estimator gates)
     - global route; estimator gate cloned, port skew (flow) 0.693 ns
     - -0.008 (global route)
     -
     -
     - 0
     -
     -
     - r23_r33_release_1_1.rst
   * - r24
     - variants g1 and g2, not committed (gates fixed)
     - tree; port skew (flow) 0.693 and 0.696 ns, chains ending on SRAM read registers
     -
     -
     -
     -
     -
     -
     - r23_r33_release_1_1.rst
   * - r25
     - variant g3 (content of ae8fa64)
     - global route; port skew (flow) 0.216 ns, 83.3% beside macros
     - -0.011 (global route)
     -
     -
     - 0
     -
     -
     - r23_r33_release_1_1.rst
   * - r26
     - ae8fa64 (clean ``make signoff``)
     - routed; repair round stopped (RSZ-0074)
     - -1.407 (before repair)
     -
     - -0.043
     - 0
     -
     -
     - r23_r33_release_1_1.rst
   * - r27
     - variant g4, not committed (gates at the array gate)
     - tree; no better
     -
     -
     -
     -
     -
     -
     - r23_r33_release_1_1.rst
   * - r28
     - variants h1 and h2 (content of ec69f78)
     - tree; three estimator gates, port skew (flow) 0.254 and 0.196 ns
     -
     -
     -
     -
     -
     -
     - r23_r33_release_1_1.rst
   * - r30
     - 2225813 (clean ``make signoff``)
     - sign-off, SIGNOFF FAIL (clocks, goals, record)
     - +0.008
     - 0
     - +0.052
     - 0
     - 0
     - 497,610
     - r23_r33_release_1_1.rst
   * - r32
     - 67dc100 (clean ``make signoff``, stopped)
     - tree; port skew (flow) 0.360 ns
     -
     -
     -
     -
     -
     -
     - r23_r33_release_1_1.rst
   * - r33
     - 9334dec (clean ``make signoff``: base, base_repair, eco, eco_repair)
     - sign-off of both revisions; base passes all but the record check, then recorded and released
     - +0.031 (ECO +0.068)
     - 0
     - +0.054 (ECO +0.055)
     - 0
     - 0
     - 496,091 (ECO 497,309)
     - r23_r33_release_1_1.rst
   * - t01 to t14
     - trial trees in the working checkout on r33's placement (contents of cd77f5f to dfd59cc and variants)
     - tree; mean clk_core arrival (flow) 2.820 ns (t01, r33's tree) down to 1.672 ns (t07, t09)
     -
     -
     -
     -
     -
     -
     - r34_r38_release_1_2.rst
   * - r34
     - cd77f5f (clone, stages to placement copied from r33)
     - sign-off of both revisions, SIGNOFF FAIL (equiv, rtl, crossings: sample write clocks on clk_core)
     - +0.376 (ECO +0.378)
     - 0
     - +0.063 (ECO +0.058)
     - 0
     - 0
     - 461,015
     - r34_r38_release_1_2.rst
   * - r35
     - 0232866 (clone, as r34, stopped)
     - repair round
     -
     -
     -
     -
     -
     -
     - r34_r38_release_1_2.rst
   * - r36
     - dfd59cc (clone, stages to placement copied from r33)
     - sign-off of both revisions with ``--record``: SIGNOFF PASS (29 and 30 passed)
     - +0.430 (ECO +0.430)
     - 0
     - +0.058 (ECO +0.057)
     - 0
     - 0
     - 462,625 (ECO 463,759)
     - r34_r38_release_1_2.rst
   * - r37
     - 1888c9d (clean ``make signoff``, stopped in the ECO round)
     - base signed off (SIGNOFF PASS, 30 passed, against r36's record)
     - +0.447
     - 0
     - +0.054
     - 0
     - 0
     - 462,647
     - r34_r38_release_1_2.rst
   * - r38
     - 4de4b00 (clean ``make signoff``: base, base_repair, eco, eco_repair)
     - sign-off of both revisions, ``--release`` of both; release 1.2
     - +0.325 (ECO +0.325)
     - 0
     - +0.053 (ECO +0.053)
     - 0
     - 0
     - 462,641 (ECO 463,770)
     - r34_r38_release_1_2.rst
   * - r39
     - 5bc087e with one uncommitted damping group (working checkout, variants base, base_repair, eco)
     - sign-off of the base (SIGNOFF PASS, 30 passed) and of a first metal-only ECO (setup missed)
     - +0.527 (ECO -0.349)
     - 0
     - +0.053
     - 0
     - 0
     - 470,160
     - r39_r42_release_1_3.rst
   * - r40
     - uncommitted variant of 5945488 (working checkout, variants s2_repair, s2_eco)
     - ECO round only; the base on sign-off's parasitics read +0.566 ns, hold +0.078 ns
     -
     -
     -
     -
     -
     -
     - r39_r42_release_1_3.rst
   * - r41
     - 5945488 (clean ``make signoff``), then ``make signoff-eco`` of 7ebf90d in the same clone
     - base signed off (SIGNOFF PASS, 30 passed, against r36's record); ECO revision: every check passed but the record (30 passed, against r36's record), then ``--record`` of both
     - +0.467 (ECO +0.219)
     - 0
     - +0.079 (ECO +0.078)
     - 0
     - 0
     - 469,510 (ECO 469,510)
     - r39_r42_release_1_3.rst
   * - r42
     - f0e0b9b (clean clone, r41's build folder, every stamp matched)
     - sign-off of both revisions against the new record, ``--release`` of both; release 1.3
     - +0.467 (ECO +0.219)
     - 0
     - +0.079 (ECO +0.078)
     - 0
     - 0
     - 469,510 (ECO 469,510)
     - r39_r42_release_1_3.rst
   * - t144, t144b
     - f19f020 (RTL drafts, uncommitted between them)
     - trial synthesis and placement at 144 MHz, placement estimate, ideal clocks
     - -0.525 (SRAM reads before their lead); +0.114 on logic (t144b)
     -
     -
     -
     -
     -
     - r43_r44_release_1_4.rst
   * - r43
     - 4cfca14 with the SRAM leads
     - base routed and repaired at 144 MHz; sign-off timing only
     - +0.074 at 144 MHz (before the round's port budget fix), +0.158 after it
     -
     - +0.073
     - 0
     -
     -
     - r43_r44_release_1_4.rst
   * - r44
     - 005d272 (base), cc52826's ECO round (variant eco15)
     - both revisions signed off at both grades, ``--record``
     - +0.127 at 144 MHz, +1.474 at 120 MHz
     - 0
     - +0.068
     - 0
     - 0
     - 476,516
     - r43_r44_release_1_4.rst
   * - r45
     - 005d272 (``make final``, empty build folder), then ``make signoff`` of c1bfa49 in the same clone
     - both revisions signed off at both grades, every project check passed, make exited 0; final DEF files byte
       for byte r44's
     - +0.127 at 144 MHz, +1.474 at 120 MHz
     - 0
     - +0.068
     - 0
     - 0
     - 476,516
     - r43_r44_release_1_4.rst
   * - r46
     - 06c90c5 on r44's repaired base (variant eco17)
     - ECO revision by the round with its setup repair, signed off at both grades; no repair move, final DEF byte
       for byte eco15's
     - +0.127 at 144 MHz, +1.474 at 120 MHz
     - 0
     - +0.068
     - 0
     - 0
     - 476,516
     - r46_eco_round_repair.rst
   * - r47
     - 3e864fb's testbench on r44's databases (base_repair, eco15)
     - four configurations signed off, ``--record``; every check but the lock passes, 144 MHz power at 12 MBd
     - +0.127 at 144 MHz, +1.474 at 120 MHz
     - 0
     - +0.068
     - 0
     - 0
     - 476,516
     - r47_testbench_144.rst
   * - r48
     - d8d5f8e on r44's repaired base, ECO_SETUP_MARGIN 0.5 (eco_m05) and 2.2 (eco_m22), trials
     - eco_m05 byte for byte eco15; eco_m22 with four repair moves signed off at both grades, only the lock failed
     - +0.127 at 144 MHz, +1.474 at 120 MHz
     - 0
     - +0.068
     - 0
     - 0
     - 476,516
     - r46_eco_round_repair.rst
   * - r49
     - a7f6798, ``make signoff`` alone in a fresh clone into an empty build folder (base_repair, eco)
     - release 1.4: four configurations SIGNOFF PASS and ``--release`` passes; final DEF files byte for byte r44's
     - +0.127 at 144 MHz, +1.474 at 120 MHz
     - 0
     - +0.068
     - 0
     - 0
     - 476,516
     - r49_release_1_4.rst
   * - r50
     - 04810e3, ``make signoff SIGNOFF_OPTIONS=--record`` in the working checkout (base_repair, eco)
     - release 1.5's new layout: four configurations SIGNOFF PASS, runs/signoff.csv renewed
     - +0.164 at 144 MHz, +1.511 at 120 MHz
     - 0
     - +0.065
     - 0
     - 0
     - 488,952
     - r50_r51_release_1_5.rst
   * - r51
     - ec68864, ``make signoff SIGNOFF_OPTIONS=--record`` alone in a fresh clone into an empty build folder
     - release 1.5: four configurations SIGNOFF PASS; final DEF files byte for byte r50's
     - +0.164 at 144 MHz, +1.511 at 120 MHz
     - 0
     - +0.065
     - 0
     - 0
     - 488,952
     - r50_r51_release_1_5.rst
   * - r52
     - 4727729, ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone into an empty build folder
     - base GDS; the repair round crashed in OpenROAD's buffer removal (signal 11)
     - -0.498 at 144 MHz on sign-off's parasitics, before repair
     -
     -
     - 0
     - 0
     -
     - r52_r54_release_1_5.rst
   * - r53
     - ef4bff4, ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone into an empty build folder; ECO trials
     - base and repair round signed off at both grades; the metal-only round stopped (FLW-0976), then missed setup by
       1.8 ns in two trials, and met it in a third with cc4b722's files
     - +0.041 at 144 MHz, +1.388 at 120 MHz
     - 0
     - +0.081
     - 0
     - 0
     - 484,744
     - r52_r54_release_1_5.rst
   * - r54
     - 83a31aa, ``make signoff SIGNOFF_OPTIONS=--record`` in a clean checkout on r53's stages
     - release 1.5: four configurations SIGNOFF PASS, runs/signoff.csv renewed; ``--release`` passes for all four
     - +0.041 at 144 MHz, +1.388 at 120 MHz
     - 0
     - +0.081
     - 0
     - 0
     - 484,744
     - r52_r54_release_1_5.rst
