r52 to r54: release 1.5 with the pass schedule restored at the ports
===================================================================

Release 1.5 as first laid out (r50, r51) registered every SRAM input at the macro pins, which put a pass's first
read a cycle after pass_go. The LLR link raised apriori_complete with the write of the set's last word, one edge
after the handshake that completes the set, so a demodulation pass 2 to 4 took N + 17 cycles counted at the ports
(2 N + 17 at LANES 8), one more than the pass schedule allows. The project's figure, N + 16, counted from the
internal flag. Release 1.4 (3a69acc) took N + 16 at the ports.

The fix and its checks
----------------------

apriori_complete now rises at the handshake of the set's last beat (4727729). The skid's output register takes the
word at that edge and the macro writes it at the next, at which the read enable register takes pass_go at the
earliest, so the first a priori read still follows the last write by an edge, also for N = 1. Every SRAM input
stays a register or a tie (``make ci-macro-inputs`` passed in CI, ``make check-macro-inputs`` on both final
databases).

Two checks fail on the previous RTL (e435dee, with the new checks copied in) and pass now:

.. list-table::
   :header-rows: 1

   * - check
     - e435dee
     - 4727729 and later
   * - ``make ci-lanes8``, burst cycles at LANES 8, 120 / 144 MHz
     - 2,828 / 2,829 against 2,826 / 2,827: fail
     - 2,826 / 2,827: pass
   * - pass schedule check (tb/mud_pass_schedule_check.sv), base at 120 MHz, bench runs
     - every run that judges a pass fails by one cycle ("pass of N = 448 took 465 clk_core cycles ... over the
       bound of 464")
     - 269 passes judged, each at its bound (0 against it)
   * - the same at LANES 8
     - 913 cycles against 912
     - 912 against 912

The check is bound into the top in both of the project's bench builds. Over the base's runs it judged 269 passes at
120 MHz and 268 at 144 MHz, and 269 and 268 in the ECO revision, all at their bound; the random runs judge none,
since their decoders hold ex_ready low at times. In CI it runs in ``ci-lanes8``, ``ci-lanes8-144``,
``ci-estimate-access`` and the new ``ci-estimate-access-eco``.

r52: the repair round crashed
-----------------------------

r52 was ``make signoff SIGNOFF_OPTIONS=--record`` of 4727729 in a fresh clone into an empty build folder. The base
reached its GDS in 22 minutes (the flow's final report read -0.10 ns at 144 MHz). The repair round, on sign-off's
parasitics, found 6 endpoints under zero, the worst the CONTROL readback path from
u_control_status.readback_select[1] at the west end to value[11] at the east end (-0.498 ns), and OpenROAD stopped
in its first move:

.. code-block:: text

   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)

A crash is not caught by the round's retries. ef4bff4 skips buffer removal in every try; no earlier round had
removed a buffer. A continuation of r52 with that change read +0.157 ns and was stopped for r53.

r53: the clean run of ef4bff4
-----------------------------

r53 was the same command of ef4bff4 in a fresh clone into an empty build folder, started at 15:48. Its base DEF is
byte for byte r52's. The repair round resized 9 cells and swapped the pins of 7, for +0.157 ns on its own estimate,
and the base signed off at both grades (29 passed each) with every project check passing. Setup at 144 MHz is
+0.041 ns on the same readback path, since sign-off's extraction of the rerouted nets reads 0.116 ns less than the
round. A trial round at a 0.30 ns margin (base_repair_m30, not used) made 21 sizing moves, stopped buffering on
RSZ-0074, and read +0.176 ns itself and +0.066 ns at sign-off (``--only parasitics,slack``).

The metal-only round then stopped twice:

- FLW-0976, no free sg13g2_a21oi_1 within 600 um of (538.0, 548.8) um for a patch cell that joins
  u_sequencer.a1_estimate0[49] into the readback of value[1]. The new spare synthesis has no net that is the
  DAMPING readback term alone, so no delta form was found and the patch copied value[1]'s whole readback cone (95
  cells), which starts at the estimate readback registers at the west end. At 800 um the spares fitted (465b913),
  but the round's first route was 1.816 ns short at u_control_status.damping1/D, 0.708 ns at value[11] and 0.502 ns
  at value[1].
- The damping1 path ran through _07968_, an inverted copy of the CONTROL decode at x = 860 um, 1,350 um from the
  spare, which eco_cones had reused as the first proved net in netlist order.

cc4b722 keeps the DAMPING readback term as a net of the ECO RTL (damping_read, ORed in at the readback register, with
the same function), so that value[1] takes the delta form again (old next state OR damping_read, for 95 cells of
its whole cone), and eco_cones reuses only proved nets driven within 800 um of the register that the cone feeds,
nearest first. With the reach alone the round was still 1.803 ns short at value[1]; with both the patch is 153
cells on 166 spares, and the round's first route read +0.031 ns at u_control_status.damping0/D, where no move helps
against the 0.15 ns margin. a2347f1 mends ``make eco-spare-check``, which had stopped after the assignment since
release 1.4 ("can't read start_pins"); it now fails at 600 um on the whole-cone patch and passes at 600 um on the
present one.

flow/spare_reserve.tcl stays as ``make spare-reserve`` wrote it at 4727729, from the whole-cone patch, so the
reserve is larger than the present patch needs. Regenerating it would change the base layout.

r54: the sign-off of 83a31aa
----------------------------

r54 was ``make signoff SIGNOFF_OPTIONS=--record`` of 83a31aa, started at 18:02 in r53's clone after it was moved
to 83a31aa with nothing left uncommitted. The build folder held r53's stages, and each stage ran again only where
the content of its inputs had changed: none of the base's did, and the ECO's patch and round were those of the
trial of cc4b722's files on r53's repaired base, whose inputs equal 83a31aa's. So r54 signed off and checked
again what r53 and that trial built. A CI run of 83a31aa shared the machine until 18:42.

.. code-block:: text

   CHECK CLOCK TREE PASSED
   6053 gcells beside macros, the most used 80.0% (u_sample1.u_macro at (1757.0, 518.4) um)
   CHECK CONGESTION PASSED
   SCAN PASS
   MACRO INPUTS PASS
   SIGNOFF PASS mardan_mud_144: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mardan_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK MACROS FROZEN PASSED: 8 macros keep their names, masters, places and orientations
   CHECK PIN ORDER PASSED: 4 files equal
   6053 gcells beside macros, the most used 80.0% (u_sample1.u_macro at (1757.0, 504.0) um)
   CHECK CONGESTION PASSED
   SIGNOFF PASS mardan_mud_144_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mardan_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   === views of base_repair and eco: written

The base's figures equal r53's to the printed digit, and the base's lines of runs/signoff.csv as r54 wrote them
equal r53's. ``signoff run --release`` of both base configurations on r54's databases, each into a folder of its own, started
at 18:53 beside r54's ECO sign-off:

.. code-block:: text

   SIGNOFF PASS mardan_mud_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mardan_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs of the ECO configurations started at 19:50, once r54 had ended:

.. code-block:: text

   SIGNOFF PASS mardan_mud_144_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mardan_mud_eco: 31 passed; not applicable: rebuilt, levels, faults

``make ci-lanes8 BENCH_DESIGN=eco/design.json`` and its 144 MHz twin passed on 0404e52's ECO RTL (2,826 and 2,827
cycles, 8 passes judged, each at its bound).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 as first laid out (r50)
     - r54
   * - pass cycles at the ports, passes 2 to 4
     - N + 17 (2 N + 17 at LANES 8)
     - N + 16 (2 N + 16)
   * - burst cycles, 144 / 120 MHz; LANES 8
     - 1,951 / 1,950; 2,829 / 2,828
     - 1,948 / 1,947; 2,827 / 2,826
   * - setup, base, 144 MHz / 120 MHz (ns)
     - +0.164 / +1.511, a lane path
     - +0.041 / +1.388, readback_select[1] to value[11]
   * - setup, ECO, 144 MHz / 120 MHz (ns)
     - +0.164 / +1.511, the base's lane path
     - +0.036 / +1.383, u_sync_request.q to damping0
   * - hold, fast corner (ns)
     - +0.065
     - +0.081 (ECO +0.081)
   * - power at the workload, base, 144 at 12 MBd / 120 at 10 MBd (mW)
     - 31.25 / 26.27
     - 30.59 / 25.73 (ECO 30.62 / 25.75)
   * - clock network power at 144 MHz (mW)
     - 16.82
     - 16.18
   * - cells, buffers and ties aside / cell area (um2)
     - 22,839 / 488,952
     - 22,758 / 484,744
   * - mean clk_core arrival, latest (ns)
     - 1.648, 2.094
     - 1.614, 2.050
   * - port skew, func, slow (ns)
     - 0.130, 0 of 133 over
     - 0.325, 0 of 135 over
   * - hold cells (SRAM, scan, functional)
     - 327 (216, 78, 33)
     - 314 (217, 63, 34)
   * - gcell use beside macros, base / ECO
     - 86.7% / 83.3%
     - 80.0% / 80.0%
   * - ECO: spares used; cells added, removed, resized, moved
     - 171; 0, 0, 0, 0
     - 166; 0, 0, 0, 0
   * - mutants, base all / control; ECO all / control
     - 30 of 30 / 19 of 20; 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20; 29 of 30 / 19 of 20
   * - slow Liberty clk_core tree (ns)
     - 0.446 to 1.987
     - 0.432 to 1.950

The ECO draw's new survivor is rtl/mud_sync2.sv line 14, u_sync_fe_in_reset.sync_stage2 stuck at 0, which removes
the hold-off of a take while clk_fe is in reset. The base's draw of the same logic does not hold it. A scratch copy
of the RTL with fe_in_reset tied to 0 passed the bench's runs with both project checks bound, and seeds 1 to 30 of
each of reset_fe, reset_both and random (90 runs) at 120 MHz, so no run found shows it at the ports. Whether it can
be seen at all was not analysed. The other survivor is the readback arbitration's write
exclusion, as in r50, which ``make ci-estimate-access`` kills with seed 108.

The LEF abstract is byte for byte release 1.3's (sha256 cb50b0bb...), and the base's slow Liberty view gives a
clk_core tree of 0.432 to 1.950 ns.

.. image:: r54_final.png

CI
--

``.ci/run`` on a fresh clone of 83a31aa, with an empty HOME and environment but PATH and PDK_ROOT: 15 passed, 0
failed, in 39 min, while r54 ran beside it. ef4bff4 gave 15 passed, 0 failed in 28 min 33 s. The new part
``ci-estimate-access-eco`` passed in both.

What stays open
---------------

- Setup at 144 MHz is under the +0.1 ns target in both revisions (+0.041 ns base, +0.036 ns ECO), over sign-off's
  limit of 0. The base's path is the CONTROL readback across the die, the ECO's the damping0 spare's data input.
- The workload power is above release 1.4's targets at both grades.
- Two mutants survive the ECO revision's draw, one the base's.
- The pass schedule check judges no pass in the random runs, whose decoders hold ex_ready low at times.
- flow/spare_reserve.tcl is as written at 4727729, larger than the present patch needs.
- Via4 and Metal5 are not held in the ECO revision; the testbench's listed weaknesses, as in release 1.4.
