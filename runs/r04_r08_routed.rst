r04 to r08: first routed layouts and full sign-off runs
=======================================================

From r04 on every run goes from synthesis to a streamed GDS (``make final``) and is judged by the full
``signoff run signoff/mardan_mud.toml`` in both modes, func and shift, at the slow, typical and fast corners
with extracted parasitics. Runs r06 and r08 were judged in their own folders with ``-D variant=...`` and
``--out``; r08 was recorded (runs/signoff.csv).

r04: the first tree and the first verdict
-----------------------------------------

The stock tree put the SRAM clock pins on one macro tree, with clock-pin slew up to 1.13 ns and SRAM clocks
later than their read registers. Sign-off failed slack and electrical:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
   FAIL  slack        32 of 42 items passed
   setup_slack_func_slow_1p08V_125C_ns  -0.4215
   setup_slack_shift_slow_1p08V_125C_ns -12.5377
   hold_slack_func_fast_1p32V_m40C_ns   -0.0733

The shift figure came from the crossing bound in the shift constraints, which began at every clk_fe
register, SRAM ports included. It now starts at the flops only. The tree now takes the SRAM clock pins off
before it is built and feeds each from its own branch, at least 0.2 ns ahead of its read registers, with
repeaters every 250 um on long branches. Hold repair runs with a 0.2 ns margin.

r05: electrical and hold clean, two setup paths left
----------------------------------------------------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.41873 ns, u_sequencer.pilot_code[1]$_DFFE_PP_/Q to u_estimator.e4_user0_h_q[6]$_DFF_P_/D
   fail setup/shift/slow_1p08V_125C: -0.076196 ns, u_input_unit.request_payload[8]$_DFFE_PP_/Q to u_control_status.value[8]$_DFFE_PP_/D

Both were RTL faults, fixed in e00f67d. The pilot code crossed the die from the sequencer's descriptor into
the estimator's shift selects, and the estimator now keeps a local copy. The request payload was decoded on
its way from the input unit to the status unit, 7.7 ns against the 8 ns crossing bound, and the core now
copies it when the synchronized request is seen and decodes the copy a cycle later. The rtl check also
flagged sts_data[12] and [13], because the status unit kept each packet's constant type bits in registers
that synthesis tied off.

r06: a port that lent its name to an inner net
----------------------------------------------

.. code-block:: text

   fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (scan_out_7__port_buffer, wire15010, ...)
   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[7]
   fail final/test=registers: ... readback of address 20 ... expected 0092, seen 0012
   fail setup/func/slow_1p08V_125C: -0.16959 ns, u_sample1.u_macro/B_DOUT[14] to u_sequencer.a1_sample1[14]$_DFF_P_/D

The scan stitch tied scan_out[7] straight to the Q net of chain 7's last flop, which also fed logic. Repair
then named that net after the port, and a later port buffer left a second net of the port's name, which the
netlist writer joined to the port. The stitch now gives each scan output a buffer and a net of its own
(6d82cf0), and the status beats take their type bits as constants at the port register. A rerun on this
database with the net renamed by hand left only the setup path above, a removal miss of 0.002 ns on
rst_core_n in shift at the fast corner, and feed points beyond the east end of the grid. ir alone then passed
with 0.079% (0.95 mV). The feed points now stop west of x = 3,000 um.

r08: the first run with nothing open but one path and the channels
--------------------------------------------------------------------

r08 (variant r07) was built from 6d82cf0 with the flow of bacddc4 and judged in full. Structure, equiv, rtl,
gatesim, electrical, clocks, crossings, power, ir, routing, antenna, drc and lvs pass. One setup path misses:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1429 s
   PASS  ir           2 of 2 items passed
   fail setup/func/slow_1p08V_125C: -0.014577 ns (at least 0), u_extrinsic0.u_macro/B_DOUT[3] to u_link0.read_word[3]$_DFF_P_/D; 1 of 5905 endpoints miss
   SIGNOFF FAIL mardan_mud (not signed off): 28 passed; failed: slack

The verdict reads FAIL rather than OPEN only because signoff/pending still held r06's rows, one of which
(the shift removal on rst_core_n) no longer failed. The rows now name r08's figures. The sample read path of
r06 now meets, and the one left is the same kind of path on an extrinsic buffer: the SRAM read takes 6.6 ns
at the slow corner, so a read register that is not placed at its DOUT pins has no room for its wire. The
cure is to place the A1 and link read registers at their macros before global placement. The clock tree
check passed on the final database (clock-pin slew 73 ps at typical, each SRAM clocked before its read
registers), and the scan shift simulation passed through all eight chains of r08's final netlist (211 flops
on clk_fe, 364 or 365 on each clk_core chain). Static drop was 0.052% (0.63 mV) at 24.8 mW.

Hold repair with its 0.2 ns margin placed 2,047 hold cells in r06, 143 of them on 107 of the 374 switching
SRAM inputs (design-review R11); the worst hold path there ran from u_array.u_maxlog.x_word1[11] into
u_extrinsic1's A_DIN[11]. In r08 the worst hold slack is +0.064 ns (fast corner), and the A1 to A2 a priori
stage kept 5.43 ns at the slow corner in r06, against the 2 ns that the functional ECO needs.

.. image:: r08_final.png

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
     - r06
     - r08
   * - setup, func slow (ns)
     - -0.422
     - -0.419
     - -0.170
     - -0.015
   * - setup, shift slow (ns)
     - -12.5
     - -0.076
     - met
     - met
   * - hold, worst corner (ns)
     - -0.073
     - +0.061
     - +0.031
     - +0.064
   * - placed cells
     - 30,719
     - 34,483
     - -
     - 34,842
   * - cell area (um2)
     - 454,574
     - 507,477
     - 515,177
     - 511,191
   * - power, workload (mW)
     - 23.6
     - 24.1
     - 25.7
     - 24.8

The global-route check (``make check-congestion``) failed in every run. r05's map, from the flow's
congestion picture, shows the hot gcells at the pin edges of u_sample1 and u_apriori1, where the DOUT and DIN
buses jog inside the halo at the first rows.

.. image:: r05_congestion.png

Not run or not met: the functional ECO has not started; no ECO stage has been run on the routed database to
close the last path; the setup miss and the congestion above stand in signoff/pending.
