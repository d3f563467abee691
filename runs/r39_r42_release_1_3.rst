Release 1.3: spare cells in the base and a metal-only ECO revision (r39 to r42)
================================================================================

Release 1.2 (r38) was signed off with the damping ECO as a placement change: 208 cells added, 62 removed, so the
ECO revision needed a full new mask set. These runs put spare cells into the base (specification, section Spare
cells) and make the ECO of them by rewiring alone, so that the ECO revision shares every base layer with the base.
The function, the macros, the outline and the pins do not change.

Runs r39 and r40 built in the working checkout's build folder from variants of the flow that were not committed as
run (named below); r41 is ``make signoff`` of 5945488 in a clone into an empty build folder, at 8 threads, with the
ECO round at 4, followed by ``make signoff-eco`` of 7ebf90d in the same clone (the base's stamps matched, so only
the ECO's stages ran); r42 is ``make signoff`` of the record commit in a clone whose build folder is r41's, so that
every stage's stamp matched and only sign-off and the project's checks ran again.

Sizing the reserve
------------------

``make eco-spare-synth`` synthesizes the ECO's RTL with every combinational cell outside the spare set given to
synthesis as dont-use (flow/spares.py), flops, latches, clock gates and tie cells free (design review R23): 25,711
logic cells against the base's 24,901 (synth_cells). ``make spare-reserve`` runs the cone script on that netlist
against the base's and writes flow/spare_reserve.tcl:

- whole cones: 231 cells (77 nand2, 48 inv, 46 a21oi, 41 nor2, 18 xor2, 1 mux2) after 113 of ABC's buffers are
  merged, with 22 cone nets proved equal to base nets and reused;
- with the delta forms (flow/eco_cones.py --delta): 205 cells (63 nand2, 46 inv, 35 a21oi, 39 nor2, 18 xor2,
  4 mux2), the CONTROL readback's bit 1 as its old next state ORed with a cone of 11 cells (a whole cone of 31
  reaches the estimate readback registers across the die), and the sign bits a2_apriori[5] and [11] as their old
  next states ANDed with small cones (whole cones of 67 and 57 cells);
- 6 buffers for the two patch nets of more than seven loads (damping, 19; one shared term, 18).

The reserve takes one and a half times each type, at least 12 buffers, 8 delay cells and 4 diodes, in two halves
(specification, section Spare cells, with its table by type and region).

The runs
--------

- r39 (5bc087e with an uncommitted single damping group of 370 cells at (1,783, 288) um, the whole-cone patch):
  the base signed off (SIGNOFF PASS, 30 passed: setup +0.527 ns, hold +0.053 ns, 24.48 mW, the record check
  against r36's record included). The metal round used 219 spares, rerouted 274 nets and needed 4 spare diodes;
  sign-off's frozen check passed 9 of 9 (base_layers, placement, TopVia1, TopMetal1 included), and the ECO's
  clock-tree check, scan simulation, frozen macros, pin orders and congestion (83.3%) passed, but setup missed by
  0.349 ns on the damping flop to a2_apriori[16]: one group of spares over 229 um between the two users' registers,
  which sit 700 um apart, left a scaler with an XOR in the band east of it. Hence the two halves.
- r40 (the two halves, the delta forms written as an inverter and a NAND or NOR): the patch spread over the
  damping halves, the junction band and the south port group, and the round's estimate read -3.08 ns, because the
  damping net (20 loads) drew every cell's wanted place to the control unit. Hence parts of the patch placed in
  one group each, wanted places over nets of at most eight patch cells, and one multiplexer as the delta gate;
  the round's estimate then read +0.886 ns on the patch paths.
- r41: the base passed everything (below). Its first ECO revision (5945488) passed every check but setup: -0.980
  ns at sign-off on the damping flop to a2_apriori[16], where the round's placement estimate had read about +0.9
  ns. The damping flop drove 0.214 pF (0.157 pF estimated) to buffers 1,141 um apart, and a shared inverter 0.16
  pF. 3b874cb cuts fanout groups at the widest gap between loads and buffers every spare-driven net over 400 um at
  its driver: sign-off then read -0.097 ns on the same path (the round's estimate +1.073 ns), where the damping
  flop's complement, made once in damping1, reached damping0 through a 177 fF net. 97b1711 clones such an inverter
  from a free spare inverter in each far group: setup +0.467 ns at sign-off (the base's own worst path), with
  +0.471 ns on the damping paths. Two rounds of 97b1711 (variants eco_c and eco) then differed in the wires of 155
  nets, because the patch's nets were sorted as database handles; 7ebf90d sorts them by name, and the ECO revision
  of r41 is ``make signoff-eco`` of 7ebf90d, repeated once as variant eco_d to show that it repeats.
- r42: the release run (below).

Trial e1, holding Via4 and Metal5: on r40's ECO, the 305 nets without wires were routed in a scratch session from
the DEF with the other 31,012 nets made special wiring (their segments, vias and patches as special shapes, scripts
outside the repository). The detailed router went from 741 violations to about 50 by its 8th iteration and stayed
there to its 33rd, when it was stopped. Via4 and Metal5 are therefore not under frozen layers; the router's
changes to them are counted below.

The spares in the base
----------------------

r41's base (base_repair), from ``make spare-picture`` and ``make spare-power`` on its sign-off run:

- 655 spares and 28 tie cells of their own: 602 gates and diodes, 24 spare flops and the DAMPING spare, 7,045 um2
  in all with the ties, 1.5% of the cell area (469,510 um2 without fill); 31,604 placed cells against r38's
  30,930;
- after legalisation the damping halves span x 1,324 to 1,705 um (damping0) and 2,055 to 2,421 um (damping1), both
  within y 276 to 325 um, over the a priori buffers' read registers;
- the 25 spare flops: every one on an ungated leaf (``make check-clock-tree``), the DAMPING spare on a leaf of 7
  sinks at 0.037 ns of slew; the chains hold 211, then 369 flops each (r38: 365 or 366), and no chain ends on a
  spare;
- the spares' share of the workload power: 0.131 mW of their own (leakage 0.08 uW at the typical corner) and
  0.013 mW for the spare flops' clock pins (25 x 2.94 fF x 1.2 V squared at 120 MHz), 0.144 mW of 24.33 mW (0.59%).

.. image:: r41_spares_base.png

The ECO round
-------------

From the round's log (r41's ECO revision, 7ebf90d):

- the patch: 205 cells in six parts (joined by nets of at most four patch cells): 90 cells (user 0's two scalers,
  which that rule does not separate) in damping0, 49 and 49 (user 1's scalers) and the readback's 15 in damping1,
  and two single cells;
- spares used, 223 in all: 63 nand2, 48 inv (2 of them clones of an inverter for far loads), 39 nor2, 35 a21oi,
  18 xor2, 4 mux2, 12 buf_2 (10 for the fanout of the damping net, the pass-1 zero and a shared term, 2 at the
  drivers of long nets), 3 diodes for antennas, and the DAMPING flop; no delay cell, as no changed net was under
  0.05 ns of hold;
- 35 base cells left unused, their inputs tied low at the nearest spare tie cell: 22 nor2b of the old a2_apriori
  cones (the two sign bits keep theirs), and 5 buffers and 8 hold delay cells on them;
- 275 nets rerouted by the round; against the base's DEF, 361 nets have changed wires (scripts/wire_changes.py):
  Metal1 335, Via1 335, Metal2 354, Via2 334, Metal3 338, Via3 185, Metal4 188, Via4 95, Metal5 95 nets, and no
  special net (the grid and fill); 361 against 275 rerouted, because the router also moved neighbouring wires;
- hold cells (``make count-hold-cells``): 295 in use (220 SRAM, 65 scan, 10 functional) and 8 left in place with
  their outputs open on the old cones; the base has 303 (220, 65, 18);
- the GDS XOR by layer (scripts/mask_changes.py) against the base: of the 34 layer and datatype pairs in the two files, nine differ, all drawn metal or via: Metal1 8/0 (171
  polygons, 1.9 um2, the router's pin patches and via enclosures at rewired pins), Via1 19/0 (535), Metal2 10/0
  (1,766), Via2 29/0 (1,887), Metal3 30/0 (1,102), Via3 49/0 (557), Metal4 50/0 (435), Via4 66/0 (352) and Metal5
  67/0 (169). Activ 1/0, GatPoly 5/0, Cont 6/0, pSD 14/0, NWell 31/0, the other base layers, the pin and text
  layers, TopVia1 125/0 and TopMetal1 126/0 have no differing polygon;
- ``make eco-spare-check`` assigns the same 220 spares on the base alone; with ECO_SPARE_EXCLUDE="spare_damping*"
  (the reserve cut short on purpose) it stops with FLW-0976 (no free nor2 within 600 um of the control unit).

.. image:: r41_spares_eco.png

For comparison, release 1.2's ECO revision (r38) against its base: 418 nets with changed wires, and the GDS differs
on Activ (1/0), GatPoly (5/0), Cont (6/0), pSD (14/0), NWell (31/0), Recog.diode (99/31), Metal1 (8/0 and 8/2),
Via1 to Via4 and Metal2 to Metal5. ``signoff run signoff/mardan_mud_eco.toml --only frozen`` on r38's base and ECO
databases with this release's [frozen] (base_layers and placement added) failed: base_layers 872 changes, placement
62 (removed cells), clock_tree 1 (the added flop).

Before and after
----------------

Sign-off figures of r38 (release 1.2) and r41 (release 1.3, signed off again unchanged by r42).

.. list-table::
   :header-rows: 1

   * - figure
     - r38, base
     - r41, base
     - r38, ECO
     - r41, ECO
   * - setup slack (func, slow), sign-off
     - +0.325 ns
     - +0.467 ns
     - +0.325 ns
     - +0.219 ns (damping flop to a2_apriori[16])
   * - hold slack (fast), sign-off
     - +0.053 ns
     - +0.079 ns
     - +0.053 ns
     - +0.078 ns
   * - shift-mode setup (slow)
     -
     - +3.023 ns
     -
     - +3.021 ns
   * - A1 to A2 slack, slow, sign-off's parasitics
     - 6.169 ns
     - 6.171 ns
     - 2.403 ns
     - 1.372 ns
   * - mean clk_core arrival over every register, slow, sign-off's parasitics
     - 1.583 ns
     - 1.585 ns (2,583 registers, latest 1.984 ns)
     -
     -
   * - slow Liberty view's tree (``make variant-views``)
     - 0.425 to 1.876 ns
     - 0.405 to 1.889 ns
     -
     - 0.406 to 1.889 ns
   * - port registers off clk_core's mean, func, slow
     - 0.293 ns
     - 0.293 ns
     -
     -
   * - SRAM clock lead, least
     - 0.256 ns
     - 0.257 ns
     -
     -
   * - power at the workload, sign-off
     - 24.25 mW
     - 24.33 mW (spares 0.144 mW)
     - 24.27 mW
     - 24.37 mW
   * - hold cells: SRAM, scan, functional, total
     - 219, 63, 18, 300
     - 220, 65, 18, 303
     - 219, 63, 9, 291
     - 220, 65, 10, 295 (8 more left open)
   * - placed cells, cell area
     - 30,930, 462,641 um2
     - 31,604, 469,510 um2
     - 463,770 um2
     - 469,510 um2
   * - gcell use beside macros, after global route
     - 80.0%
     - 83.3%
     - 80.0%
     - 83.3%
   * - ECO: cells added, removed, resized, moved
     -
     -
     - 208, 62, 0, 0
     - 0, 0, 0, 0 (223 spares used)
   * - ECO: nets rerouted (sign-off's figure)
     -
     -
     - 424
     - 369
   * - ECO: masks that differ from the base's
     -
     -
     - base layers and metal
     - Metal1 to Metal5, Via1 to Via4

The base's final picture (the flow's final_all image of base_repair, scaled) and the ECO revision's:

.. image:: r41_final.png

.. image:: r41_eco_final.png

The record and the release run
------------------------------

``signoff run --record`` on r41's databases, with its own --out for each configuration, printed SIGNOFF PASS for the
base (29 passed) and the ECO revision (30 passed) and wrote runs/signoff.csv, committed as f0e0b9b. The cell area
rose 1.5% (462,625 to 469,510 um2), within the record check's 2%, and the ECO's synth_cells figure is now that of its
synthesis on the spare set (39,186 cells with ABC's buffers, against 24,935), so both were recorded again.

r42 is ``make signoff`` of f0e0b9b in a clone whose build folder was r41's: make found nothing to do for any stage
(the base, its repair round and the ECO round, each stamp matched), so it ran sign-off and the project's checks again:

- base: SIGNOFF PASS, 30 passed, the record check against the new record included; ``make check-clock-tree`` passed
  (24 spare flops on ungated leaves, the DAMPING spare on a leaf of 7 sinks at 0.037 ns, SRAM leads from 0.257 ns),
  ``make check-congestion`` 83.3% at worst with every SRAM pin reached, ``make scan-sim`` shifted all eight chains
  (211, then 369 flops);
- ECO revision: SIGNOFF PASS, 31 passed, the record check included; the DAMPING spare's leaf (``make
  check-clock-tree`` with LEAF_FLOP), the chains with the base's lengths (``make eco-scan-sim``), the frozen macros,
  the pin orders against pins/ and the ECO's congestion (83.3%) passed; make exited 0 after 44 min 55 s.

``signoff run --release`` on the same databases, each with its own --out: base SIGNOFF PASS (30 passed), ECO revision
SIGNOFF PASS (31 passed).

CI (.ci/run in an empty environment on a fresh clone of f0e0b9b) passed 9 of 9 parts in 14 min 27 s.
