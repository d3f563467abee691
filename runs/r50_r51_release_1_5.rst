r50 and r51: release 1.5, the reset mends on a new layout
=========================================================

Release 1.4's input unit had two reset faults. A readback or CONTROL write that chn_ready took on the first clk_fe
edge after rst_core_n fell was started as a request on the next edge, while the input unit's copy of the core's
reset still read low, and dropped on the edge after that, so the core never saw it. The locked testbench now
requires such a request to be carried out, and on 3a69acc it fails reset_both at seed 39 at 120 MHz ("readback
response for address 10 while the oldest request is for 00") and at seed 8 at 144 MHz ("address 12 while the
oldest is for 10"). A scan of seeds 1 to 700 on 3a69acc found nine failing seeds, each at one grade only. The
other fault was structural: the sample buffers' A_MEN and A_WEN were gates on fill_side, burst_open and the skid's
out_valid, which rst_fe_n clears asynchronously, so a reset of clk_fe alone could pulse a write into the buffer
that the core was reading. No zero-delay simulation shows that.

The fixes
---------

The input unit keeps a request that rose on either of the two clk_fe edges before core_in_reset was first high.
Such a request rose after rst_core_n fell, so the core was already in reset and cannot have acted on it. It stays
high through the reset, its age stops while core_in_reset is high, and the core carries it out once it has left
reset. A request that rose three or more edges before is dropped as before, since the core may have acted on it.
An asynchronous clear of chn_ready from the core's reset was not used: it would change a ready output between
clk_fe edges and race the channelizer's own sample of it, which could lose a sample of the burst being filled.

Every SRAM input is now a register at the macro pins or a tie. The sample write port's enables (reset to 0),
address and data are registers in the input unit, and full rises with the last sample's write. In the sequencer
the sample, a priori and estimate reads leave a cycle after the address counters, with the tokens a cycle longer,
and the estimate buffers take the estimator's next write and address, so the writes keep their cycle. The
extrinsic read enable is set from the next cycle's counts, with a fourth queue entry so that ex_ready stays off the
path. A pass takes one cycle more. Synthesis gives 2,977 flops against 2,876, and sign-off counts 24,641 synthesized
cells against 24,249.

``make ci-macro-inputs`` (scripts/check_macro_inputs.py) proves on the synthesized netlist that every SRAM input
pin comes straight from a register output or a tie and that no enable pin comes from a register output that rises
when its reset asserts. Its tests (tests/test_macro_inputs.py) fail it on a gated, an inverted, a buffered (strict
mode) and a reset-rising enable and on every case in which it can't run. On 3a69acc's netlist:

.. code-block:: text

   FAIL u_sample0.u_macro A_MEN net u_sample0.write_enable: sg13g2_nor2_1 _21109_/Y
   FAIL u_estimate0.u_macro A_REN net _00292_: sg13g2_inv_1 _37428_/Y
   FAIL u_apriori0.u_macro B_MEN net apriori_read_enable: sg13g2_a21oi_1 _21189_/Y
   ...
   8 macros checked in strict mode, 68 failing bits
   MACRO INPUTS FAIL

On this RTL: 8 macros, 1,888 bits judged (374 from registers, 1,514 tied), 0 failing, MACRO INPUTS PASS. ``make
check-macro-inputs`` passed on the final databases of base_repair and eco through their hold buffers.

The new base synthesis keeps point[15] and point[90] of the hypothesis generator, the low bits of a point sum
whose difference partner has the same low bit, where the ECO's synthesis on the spare set keeps point[75] and
point[30]. flow/eco_cones.py stopped on "registers removed by the ECO"; it now gives each such pair one word and
proves their next states equal before it matches them. The spare reserve, derived again from this base, changed
by type (nand2 39 to 32, nor2 47 to 44, a21oi 50 to 57).

r50: the first build
--------------------

r50 was ``make signoff SIGNOFF_OPTIONS=--record`` of 04810e3 in the working checkout, started at 09:13:02. Every
stage reran from synthesis, since the synthesis inputs had changed since the build folder's earlier trial. The
flow's own final report read +0.15 ns at 144 MHz. The repair round on sign-off's parasitics found 6 endpoints
under zero (-0.262 ns), resized 6 cells and swapped the pins of one, and read +0.164 ns. The ECO round used 171
spares, added, removed, resized and moved no cell, and its setup repair made no move, since the patch's worst
endpoint, the CONTROL readback, had 0.374 ns against the 0.15 ns margin.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - synthesis, floorplan, placement, clock tree, global route
     - 09:26:54
   * - detailed route, final database and GDS
     - 09:43:11
   * - repair round (variant base_repair)
     - 09:58:26
   * - sign-off of base_repair at 144 and 120 MHz, with the clock-tree, congestion, scan and macro-input checks
     - 10:56:23
   * - the ECO patch and the metal-only round (variant eco)
     - 10:44:36
   * - sign-off of eco at 144 and 120 MHz, with its own checks
     - 11:51:02

The machine also ran the RTL checks of both revisions and scratch bench builds during the base's sign-off, so the
times are longer than an idle run's.

.. code-block:: text

   SIGNOFF PASS mardan_mud_144: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mardan_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK CLOCK TREE PASSED
   6053 gcells beside macros, the most used 86.7% (u_sample1.u_macro at (1757.0, 504.0) um)
   CHECK CONGESTION PASSED
   SCAN PASS
   MACRO INPUTS PASS
   CHECK MACROS FROZEN PASSED: 8 macros keep their names, masters, places and orientations
   CHECK PIN ORDER PASSED: 4 files equal
   6053 gcells beside macros, the most used 83.3% (u_sample1.u_macro at (1757.0, 504.0) um)
   CHECK CONGESTION PASSED
   SIGNOFF PASS mardan_mud_144_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mardan_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   === views of base_repair and eco: written

The record check is not applicable in a run that records; runs/signoff.csv was renewed from r50's figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r49)
     - r50
   * - setup, 144 MHz / 120 MHz (ns)
     - +0.127 / +1.474
     - +0.164 / +1.511, u_array.g_lane[6].u_lane.bounded[0] to cost[6]
   * - hold, fast corner (ns)
     - +0.068
     - +0.065, u_sequencer.shift[0] to u_array.lane_shift[0]
   * - power at the workload, 144 MHz at 12 MBd / 120 MHz at 10 MBd (mW)
     - 29.68 / 24.94
     - 31.25 / 26.27
   * - burst cycles, 144 / 120 MHz
     - 1,944 / 1,943
     - 1,951 / 1,950
   * - cells, buffers and ties aside / cell area (um2)
     - 22,472 / 476,516
     - 22,839 / 488,952
   * - synthesized area at floorplan
     - 47.16%
     - 47.47% (band 46.5 to 47.5%)
   * - mean clk_core arrival, latest (ns, slow, sign-off's parasitics)
     - 1.614, 2.040 (r44)
     - 1.648, 2.094
   * - slow Liberty clk_core tree
     - 0.418 to 1.941
     - 0.446 to 1.987
   * - port skew, func, slow (ns)
     - 0.280 (r44)
     - 0.130, 0 of 133 over
   * - hold cells (SRAM, scan, functional)
     - 276 (188, 72, 16)
     - 327 (216, 78, 33)
   * - gcell use beside macros, base / ECO
     - 86.7% / 86.7%
     - 86.7% / 83.3%
   * - static drop, VSS, 144 MHz
     - 0.100%
     - 0.086%
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 19 of 20
   * - ECO: spares used, A1 to A1P at 144 MHz (ns)
     - 167, 2.401 (r44)
     - 171, 2.247

Power rose by 1.57 mW at 144 MHz. Sign-off's split gives 16.82 mW to the clock network, 10.11 mW to the flops,
2.66 mW to the other cells and 1.66 mW to the macros, against 15.15, 9.63, 3.08 and 1.80 mW in r47's split at 12
MBd, so the rise is the clock network's. The new registers are clocked in every cycle on the free clk_core leaves.
Release 1.4's targets of 30.2 and 25.2 mW, which are the project's own and not among the limits, are not met. The
spares draw 0.194 mW of the 31.25 mW (0.62%) and 0.162 of 26.27 mW at 120 MHz.

The control mutant that survives is the readback arbitration's write exclusion stuck at 1
(rtl/mud_sequencer.sv, ``readback_take``), which grants an ESTIMATE readback in an estimator write cycle. No
sign-off run asks for ESTIMATE in such a cycle. Seed 108 of the random test does, and ``make ci-estimate-access``
now runs it with the access check bound; in a scratch copy of the RTL with that mutant it fails at both grades
("estimate buffer read in a cycle that writes address 3"), and the RTL passes.

The new views
-------------

``make views`` wrote both revisions' views. The LEF abstract is byte for byte release 1.3's (sha256 cb50b0bb...),
and the base's slow Liberty view gives a clk_core tree of 0.446 to 1.987 ns.


r51: the clean run
------------------

r51 was ``make signoff SIGNOFF_OPTIONS=--record`` of ec68864, started at 11:06:10 in a fresh clone of that commit
whose build/ was a link to a new, empty folder. The commits after 04810e3 up to ec68864 change the documents and
the estimate access check's runs, which are not flow inputs. The machine was shared with r50's ECO sign-off until
11:51 and with a CI run of ec68864 from 11:52 to 12:50, so the times are long.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - synthesis to the GDS
     - 11:46:38
   * - repair round
     - 12:02:53
   * - ECO patch and metal-only round
     - 13:01:24
   * - sign-off of base_repair at both grades, with its checks
     - 13:15
   * - sign-off of eco at both grades, with its checks, and the views
     - 14:05 (sign-off); the views followed

Every stage stamp but those that hash the synthesized netlist's text (which names the clone's folder) equals
r50's, and the final DEF files are byte for byte r50's:

.. code-block:: text

   dee83239972085111af00ced2bf817ae90c3250195f26d1a43f1654b75a3c1c1  base/6_final.def
   c32a520f342c9b37af0b15ffff9ee9089565fc4b98af7e29f87ff00c0666a3ea  base_repair/6_final.def
   c66ca2b8c00ae2d3303a7529c5a7ae6f04786784827571fb9b24b5545700b029  eco/6_final.def

.. code-block:: text

   SIGNOFF PASS mardan_mud_144: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mardan_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK CLOCK TREE PASSED
   CHECK CONGESTION PASSED
   SCAN PASS
   MACRO INPUTS PASS
   CHECK MACROS FROZEN PASSED: 8 macros keep their names, masters, places and orientations
   CHECK PIN ORDER PASSED: 4 files equal
   SIGNOFF PASS mardan_mud_144_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mardan_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures lines equal r50's to the printed digit, and runs/signoff.csv as r51 wrote it equals the file that r50
wrote. ``signoff run --release`` was not run on release 1.5's databases.

CI
--

``.ci/run`` on a fresh clone of ec68864, with an empty HOME and environment but PATH and PDK_ROOT: 14 passed, 0
failed, in 57 min 30 s, while r51 ran beside it. The new part ``ci-macro-inputs`` passed in the flow group.

.. image:: r50_final.png

What stays open
---------------

- ``signoff run --release`` was not run on release 1.5's databases.
- The workload power is above release 1.4's targets at both grades (above).
- One control mutant survives the sign-off draw (above).
- Via4 and Metal5 are not held in the ECO revision.
- The testbench's listed weaknesses, as in release 1.4. The estimate read-enable mutant of release 1.4's draw is
  not a survivor of this RTL's draw, whose only survivor is the control mutant above.
- The round's setup repair made no move at the released 0.15 ns margin on this layout either.
