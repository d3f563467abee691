Mardan-MUD integration
======================

Mardan-MUD is one slice of the gateway receiver, and the chip carries four of them, one for each cochannel
pair. Each slice is the same hard block, ``mardan_mud``, in IHP SG13G2. It is one flat netlist with eight
SRAM macros, laid out as a strip with the channelizer on its north side and the two users' decoders on its
south side. The die is 3,040.16 x 775.04 um (the Mardan-MUD specification, section RTL freeze). Inside the
block signals use Metal2 to Metal5 and the supply grid ends on TopMetal1, so TopMetal2 is left to the chip.

What the block does at its ports is given in the Mardan-MUD interface. This note covers what the chip must
provide around it. Everything here holds for both revisions unless the last section says otherwise.

Clocks
------

Every flop runs on one of two clock ports. clk_core comes from the chip's clock, and clk_fe comes with the
channelizer's stream. The two are asynchronous. Every crossing between them ends inside the block on a
two-stage synchronizer or a handshake payload held until its acknowledge (the Mardan-MUD specification,
section Crossings), so the chip should declare the clocks asynchronous and time nothing between them.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source in the chip
     - uncertainty, setup and hold
   * - clk_core, 144 MHz grade
     - 6.944 ns (twelve times 12 MBd)
     - chip clock
     - 0.208 ns, 0.05 ns
   * - clk_core, 120 MHz grade
     - 8.333 ns (twelve times 10 MBd)
     - chip clock
     - 0.25 ns, 0.05 ns
   * - clk_fe
     - 16.667 ns (60 MHz)
     - channelizer
     - 0.5 ns, 0.05 ns
   * - both in shift
     - 40 ns (25 MHz)
     - tester
     - 1.2 ns, 0.05 ns

One layout serves both grades and is judged against the limits of each. The figures are those of constraints/grade.tcl,
constraints/func/clocks.sdc and constraints/shift/clocks.sdc. Both modes derate cell
and wire delays by 5% early and late for OCV. Inside, four clock gates (mud_clock_gate around a sg13g2_slgcp_1)
switch the array and, on one enable, three groups of the estimator's registers off clk_core, with their test
enable on test_mode. The latency of each tree is carried by the
Liberty views (section Hand-off views), and the chip balances its clocks against it.

Resets
------

rst_core_n and rst_fe_n are active low. Each is asserted asynchronously and released through a two-stage
synchronizer in its own domain (mud_reset_sync), which releases on the second edge of its clock. Each
synchronized reset also enters the other domain through a two-stage synchronizer as a level that says the
peer is in reset. No port accepts a transfer while the logic behind it is in reset. With test_mode high the
synchronizers pass the raw port, so scan controls every reset from its pin.

The Mardan-MUD interface, section Resets, gives the timing at the ports:

- Each reset must be held low for at least 133.4 ns, which is 8 cycles of clk_fe and 16 of clk_core.
- chn_ready is low on the first five edges of clk_fe after rst_fe_n rises, so the sixth can take a word when
  rst_core_n is already high.
- ap0_ready and ap1_ready are low on at least the first four edges of clk_core after rst_core_n rises.

The resets may come alone or together. Their sequence with the neighbours follows the rules of the interface:

- A reset of clk_core alone ends the decoders' current pass. Before rst_core_n is released, each decoder must
  drop ap_valid and discard every LLR that it has received or computed for the burst, because the a priori
  links carry no frame mark. The first a priori beat after the reset belongs to the first pass that ends
  after it. Resetting the decoders with rst_core_n meets this rule.
- After a reset of clk_fe alone the input unit discards samples until the next first-marked one, so the
  channelizer need not be reset with it.
- rst_core_n returns CONTROL, STATE and the counters to their reset values. A control write or readback in
  flight can be lost, and one taken after rst_core_n falls is carried out after the reset. rst_fe_n returns GEOMETRY and DEMOD to theirs. The host rewrites the registers of
  the domain that was reset wherever it needs other than their reset values, and repeats a lost request.

Port budgets
------------

Every output comes from a register, and no path runs from an input to an output. The budgets below are the
block's functional constraints in constraints/func. Each minimum delay is 0.0 ns.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input and output delay (max)
     - driver
     - load
   * - channelizer
     - chn_valid, chn_kind[2:0], chn_data[23:0], chn_ready
     - clk_fe
     - 6.7 ns
     - sg13g2_buf_4
     - 20 fF
   * - decoder links
     - ap0_valid, ap0_ready, ap0_data[11:0], ex0_valid, ex0_ready, ex0_data[11:0], ex0_last, ex0_final, and
       the same for user 1
     - clk_core
     - 3.3 ns
     - sg13g2_buf_4
     - 20 fF
   * - status
     - sts_valid, sts_ready, sts_data[15:0], sts_last
     - clk_core
     - 4.6 ns
     - sg13g2_buf_4
     - 20 fF
   * - scan and test
     - scan_in[7:0], scan_out[7:0], scan_en, test_mode
     - chain 0 on clk_fe, chains 1 to 7 on clk_core, scan_en and test_mode on both
     - 40% of the period of the port's clock
     - sg13g2_buf_4
     - 20 fF
   * - clocks and resets
     - clk_core, clk_fe, rst_core_n, rst_fe_n
     -
     - none, an 8.0 ns bound from the reset ports and no hold check
     - sg13g2_buf_8
     -

In shift mode every port has 16 ns (40% of 40 ns) on its own clock, the reset ports included
(constraints/shift). In the block's own constraints a delay counts from the mean clock arrival at the block's
registers. In the SDC views it counts from the clock edge at the port, and the Liberty views carry the
latency between them. What the budgets leave inside the block is derived in the Mardan-MUD specification,
section Timing budgets.

Changes since release 1.0
-------------------------

Release 1.1 moves estimate 0 from the east to the west end of the north row. The outline, the pins' names,
order, layers and pitch, the supplies and the feed points do not change.

.. list-table::
   :header-rows: 1

   * - neighbour
     - change since release 1.0
   * - channelizer
     - its 31 pins (clk_fe, chn_*, rst_fe_n) move 319.68 um east with the channel: x 1,637.76 to 1,724.16 um
       (was 1,318.08 to 1,404.48); same edge, order and pitch
   * - user 0's and user 1's decoders
     - none: pins, order and places equal
   * - status port
     - none: pins, order and places equal
   * - chip power and clocks
     - no change to supplies or feed points; clk_core's latency into the block is higher (section Clocks and
       the Liberty views of release 1.1), so the chip balances against the new views
   * - chip test
     - scan chains are restitched (their ends and lengths change); ports and shift timing are unchanged

Changes since release 1.1
-------------------------

Release 1.2 rebuilds clk_core's tree, the hold repair and the scan chains' order inside the same floorplan. The
outline, the macros, the pins and their order, layers and pitch (the LEF abstract is byte for byte that of release
1.1), the supplies, the feed points and the SDC views do not change.

.. list-table::
   :header-rows: 1

   * - neighbour
     - change since release 1.1
   * - channelizer, both decoders, status port
     - none at the pins; the port registers now clock earlier, so the Liberty views' clock-to-output and setup
       figures change (clock to ex0_valid 2.192 against 3.370 ns at the slow corner, views of run r38)
   * - chip power and clocks
     - no change to supplies or feed points; clk_core's tree inside the block runs from 0.425 to 1.876 ns at
       the slow corner (3.507 ns at most in release 1.1), and the chip balances against the new views
   * - chip test
     - the chains keep their members, ends and lengths (211, then 365 or 366 flops) and are reordered inside;
       ports and shift timing are unchanged

Changes since release 1.2
-------------------------

Release 1.3 adds spare cells to the base and makes the ECO revision a change of metal and via masks alone. The
outline, the macros, the pins and their order, layers and pitch, the supplies, the feed points and the SDC views do
not change.

.. list-table::
   :header-rows: 1

   * - neighbour
     - change since release 1.2
   * - channelizer, both decoders, status port
     - none at the pins; the Liberty views are written afresh from the new layout
   * - chip power and clocks
     - no change to supplies or feed points; 25 spare flops hang on free leaves of clk_core's tree
       (specification, section Spare cells), and the spares' share of the workload power is given in the run
       record
   * - chip test
     - chains 1 to 7 hold 369 flops each with the 25 spare flops (365 or 366 in release 1.2); chain 0 is
       unchanged at 211; ports and shift timing are unchanged
   * - mask shop
     - the ECO revision shares every base layer with the base; only its metal and via layers differ (section
       ECO revision)

Changes since release 1.3
-------------------------

Release 1.4 adds the 144 MHz grade on one layout with the 120 MHz grade of release 1.3. The outline, the macros
and their places, the pins and their order, layers and pitch, the supplies and the feed points do not change, and
every port budget keeps its value in nanoseconds, so a neighbour built to release 1.3 meets either grade as it
stands. No port takes a cycle more or less than in release 1.3: A1P is inside the array, and the a priori read
moves a cycle ahead to pay for it.

.. list-table::
   :header-rows: 1

   * - neighbour
     - change since release 1.3
   * - channelizer
     - none: clk_fe stays at 60 MHz with 6.7 ns on its port, which at 12 MBd carries a sample every five cycles
   * - both decoders
     - at 144 MHz the links run on a 6.944 ns clock with 3.3 ns outside the block, as at 120 MHz; the same
       cycle counts take a sixth less time (1,944 cycles of block time for the workload's bursts, 13.5 us at 144
       MHz against 16.2 us at 120 MHz)
   * - status port
     - at 144 MHz 4.6 ns outside the block, as at 120 MHz
   * - chip clocks
     - clk_core at 6.944 ns with 0.208 ns of setup uncertainty for the faster grade; the bound on crossings
       and asynchronous inputs is 6.6 ns there; the SRAM read ports' clocks lead their read registers by at
       least 0.85 ns (512x32) and 0.65 ns (512x16) inside the block, which the chip does not see
   * - chip power
     - the workload power rises with the clock and the symbol rate: 29.68 mW at 144 MHz with 12 MBd traffic
       and 24.94 mW at 120 MHz with 10 MBd in the base, 29.71 and 24.96 mW in the ECO revision (runs r47 and
       r49, the release run)
   * - chip test
     - chains 1 to 7 hold 384 or 385 flops (369 in release 1.3), with the new stages and both DAMPING spare
       flops; chain 0 is unchanged at 211; ports and shift timing are unchanged
   * - hand-off views
     - the SDC views come for both grades, sdc/mardan_mud_<grade>_<mode>.sdc; the Liberty views are timed with
       the 144 MHz constraints

Changes since release 1.4
-------------------------

Release 1.5 mends two reset faults at the input unit on a new layout. The outline, the macros and their places,
the pins and their order, layers and pitch, the supplies, the feed points, the port budgets and the LEF abstract do
not change.

.. list-table::
   :header-rows: 1

   * - neighbour
     - change since release 1.4
   * - channelizer
     - a control write or readback taken on the clk_fe edges after rst_core_n falls is carried out once the
       core has left reset, where release 1.4 could lose it; the core takes a full buffer one clk_fe edge later
       after the last sample (the Mardan-MUD interface, section Resets)
   * - both decoders
     - passes keep their cycle counts at the ports, N + at most 16 (specification, section Pass schedule and
       throughput); the workload's bursts take 1,948 cycles of block time at 144 MHz, the extra cycles falling
       before the first pass's last beat
   * - status port
     - an ESTIMATE readback is answered one cycle later
   * - chip power
     - the workload power rises to 30.59 mW at 144 MHz with 12 MBd traffic and 25.73 mW at 120 MHz with 10 MBd
       in the base, 30.62 and 25.75 mW in the ECO revision (run r54), from the registers in front of the SRAM inputs
   * - chip test
     - chains 1 to 7 hold 393 or 394 flops and chain 0 holds 250, with the macro port registers and the sample
       write port; ports and shift timing are unchanged
   * - hand-off views
     - written afresh from the new layout; the LEF abstract is byte for byte release 1.3's

Pin orders
----------

The signal pins stand in four groups, one for each neighbour, and one file under pins/ gives each group's
order for the chip's routing. A file lists every pin with its index, direction, layer and centre in um from
the die origin.

.. list-table::
   :header-rows: 1

   * - file
     - neighbour
     - edge and order
     - pins
     - layer and pitch
     - span (um)
   * - pins/channelizer.txt
     - channelizer
     - north, west to east
     - 31 (clk_fe, chn_*, rst_fe_n)
     - Metal4, 2.88 um
     - x 1,637.76 to 1,724.16
   * - pins/decoder0.txt
     - user 0's decoder
     - south, west to east
     - 30 (ex0_*, ap0_*)
     - Metal4, 2.88 um
     - x 1,830.72 to 1,914.24
   * - pins/decoder1.txt
     - user 1's decoder
     - south, west to east
     - 30 (ap1_*, ex1_*)
     - Metal4, 2.88 um
     - x 1,922.88 to 2,006.40
   * - pins/status.txt
     - status port
     - east, south to north
     - 19 (sts_*)
     - Metal3, 2.94 um
     - y 360.36 to 413.28

The channelizer pins stand in the channel between the two sample buffers, and the decoder pins in the channel
between the two a priori buffers (flow/pins.tcl). clk_core and rst_core_n sit between the two decoder groups
and belong to neither file. The scan and test pins are on the west edge on Metal3, at the block's mid-height.
The LEF abstract gives the place of every pin.

The files are generated, not written by hand. ``make pin-order`` runs scripts/pin_order.tcl on a final
database (by default the variant's 6_final.odb) and writes them, and the committed set comes from flow variant
base of run r33 (release 1.1). ``make check-pin-order`` writes the ECO revision's orders afresh from its own
final database and compares them with pins/ (scripts/check_pin_order.py). It fails on any field or pin row
that differs, so a pass shows that both revisions present the same pins.

Power
-----

VDD and VSS are the block's only supplies. The SRAMs' VDD!, VDDARRAY! and VSS! join them inside. The grid
(flow/pdn.tcl) has Metal1 followpins, Metal5 straps over the macros to their Metal4 supply pins, and upright
TopMetal1 straps over the whole die, which are the block's supply pins. The TopMetal1 straps are 4.0 um wide,
VSS and VDD 4.0 um apart in each pair, and the pairs stand at a pitch of 45.6 um from x = 20.08 um (VSS) and
28.08 um (VDD).

The static-drop analysis assumed the chip's TopMetal2 straps running east to west, one VDD strap every 180 um
with a VSS strap halfway between: VDD at y = 90, 270, 450 and 630 um and VSS at y = 180, 360, 540 and 720 um
from the block's south edge. Each feed point is the crossing of such a strap with a TopMetal1 strap of its
net, on the 66 straps of each net west of x = 3,000 um, so each net has 264 points. The last straps at the
east end are cut short and move with the core width, so they take none.
``make feed-points`` runs scripts/feed_points.tcl on the final database, fails when a point falls off its
strap, and writes the points into signoff/mardan_mud_power.toml, which sign-off's static-drop analysis reads.
The committed file comes from flow variant base of run r33; its points equal those that r19_repair gave,
because the outline and the straps did not change.

With those points run r33 gave a static drop of 0.059% (0.71 mV) at 26.3 mW in the workload, against the
limit of 3% a rail. The chip must place its TopMetal2 straps at these heights and via them down to every
TopMetal1 strap that they cross. A chip with another pitch or offset sets FEED_PITCH, FEED_VDD_OFFSET and
FEED_VSS_OFFSET, reruns ``make feed-points`` and repeats the analysis. The 3% is the block's own share, and
the drop in the chip's grid down to the feed points adds to it.

Scan
----

The flow replaces every flop by its scan twin and stitches eight chains after global placement
(flow/scan_stitch.tcl). No chain crosses a clock, so there are no lockup latches, and no chain ends on the
first stage of a synchronizer. Each chain starts and ends on interior flops at the west end, near the ports'
height, and each scan_out is driven by a buffer of its own.

.. list-table::
   :header-rows: 1

   * - chain k, from scan_in[k] to scan_out[k]
     - clock
     - flops in run r54
   * - 0
     - clk_fe
     - 250
   * - 1, 3, 5
     - clk_core
     - 393 each
   * - 2, 4, 6, 7
     - clk_core
     - 394 each

The spare flops are among them. The lengths come from the scan shift simulation on run r54's ECO netlist, which
passed through all eight chains with the base's lengths. No chain ends on a spare flop, whose data input is tied low.

.. list-table::
   :header-rows: 1

   * - pin
     - operation
     - scan shift
   * - scan_en
     - 0
     - 1, every flop takes its scan input
   * - test_mode
     - 0
     - 1, clock gates open and reset synchronizers bypassed
   * - clk_core, clk_fe
     - functional clocks
     - shift clocks from the tester
   * - rst_core_n, rst_fe_n
     - through their synchronizers
     - straight to every flop of their domain, driven as inputs

The chip must hold scan_en and test_mode low in operation, because the functional timing assumes both at 0
(constraints/func/mode.sdc). The block's constraints have two modes, func and shift. Capture is not
constrained as a mode of its own.

In the ECO revision the DAMPING register is the two spare flops u_control_status.damping0 and damping1, which
the same write loads and the base's chains already hold, so every chain keeps the base's length. ``make
eco-scan-sim`` shifts through every chain of the ECO netlist with those lengths.

SRAM BIST and delay pins
------------------------

Every macro sits in a wrapper, and its constant inputs are tied there (rtl/mud_sram_sample.sv,
rtl/mud_sram_llr.sv, rtl/mud_sram_estimate.sv).

.. list-table::
   :header-rows: 1

   * - wrapper and macro
     - instances
     - tied high
     - tied low
   * - mud_sram_sample, RM_IHPSG13_2P_512x32_c2_bm_bist
     - u_sample0, u_sample1
     - A_DLY, B_DLY, A_BM[23:0], B_BM[23:0]
     - every A_BIST_* and B_BIST_* input, A_REN, B_WEN, B_DIN, A_DIN[31:24], A_BM[31:24], B_BM[31:24]
   * - mud_sram_llr, RM_IHPSG13_2P_512x16_c2_bm_bist
     - u_apriori0, u_apriori1, u_extrinsic0, u_extrinsic1
     - A_DLY, B_DLY, A_BM[11:0], B_BM[11:0]
     - every A_BIST_* and B_BIST_* input, A_REN, B_WEN, B_DIN, A_DIN[15:12], A_BM[15:12], B_BM[15:12]
   * - mud_sram_estimate, RM_IHPSG13_1P_64x64_c2_bm_bist
     - u_estimate0, u_estimate1
     - A_DLY, A_BM[63:0]
     - every A_BIST_* input

A_DLY and B_DLY are tied high because the kit's datasheet of each macro (section Macro Interface Signal
List) makes a 1 on them mandatory. The A_DOUT of a two-port write port is left open. No BIST pin is brought
out of the block, so the chip can't reach the macros' BIST.

Hand-off views
--------------

``make views`` builds the views of both revisions from their finished layouts, the base from FLOW_VARIANT and
the ECO revision from ECO_VARIANT, each into build/views/<variant>/. It reads the final databases and builds
no layout.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - GDS
     - gds/mardan_mud.gds
     - the flow's streamed layout
   * - LEF abstract
     - lef/mardan_mud.lef
     - every layer that the block uses is blocked over its whole area, so the chip routes over it on
       TopMetal2 only
   * - Liberty
     - lib/mardan_mud_slow_1p08V_125C.lib, lib/mardan_mud_typ_1p20V_25C.lib, lib/mardan_mud_fast_1p32V_m40C.lib
     - timing model of the routed block with its corner's SPEF and the func SDC view, each corner written in
       an OpenROAD session of its own. The macros' fast Liberty is characterised at -55 C, the cells' at
       -40 C.
   * - netlists
     - netlist/mardan_mud.v, netlist/mardan_mud_power.v
     - functional cells only, and every cell with its supply pins to match the layout
   * - SPEF
     - spef/mardan_mud_<corner>.spef, one for each Liberty corner
     - the kit's one set of extraction rules, with the capacitance times 1.12 at the slow corner and 0.88 at
       the fast one, as sign-off's corners take it
   * - SDC
     - sdc/mardan_mud_144_func.sdc, sdc/mardan_mud_144_shift.sdc, sdc/mardan_mud_120_func.sdc,
       sdc/mardan_mud_120_shift.sdc
     - every command of the mode that names only ports and clocks, at each speed grade
   * - manifest
     - manifest.txt
     - size and sha256 of every file and of the routed database, and the Liberty figures of each corner

The SDC views are generated from the mode's constraint files (flow/views/port_sdc.tcl). Commands that name
cells inside the block stay in them only as comments, and drivers and loads at the ports are left out,
because they belong to the chip. The manifest is written only when every view is present, the
clock-to-output falls from the slow to the fast corner and the slow and fast SPEF files hold 1.12 and 0.88 times
the typical file's capacitance, within 1%. It lists the min and max clock-tree paths that the Liberty views carry,
which for clk_core at the slow corner are 0.425 to 1.876 ns (views of run r38; 1.912 to 3.507 ns in release 1.1,
1.287 to 2.890 ns in release 1.0).

ECO revision
------------

The ECO revision adds a priori damping under CONTROL bit 1 (DAMPING, address 0x10). With DAMPING set each of
the four a priori LLRs is scaled by three quarters, rounded toward zero, before the metric lanes. DAMPING
resets to 0 with rst_core_n and keeps its value across rst_fe_n alone. With it clear the block behaves
exactly as the base revision. The host changes it in two CONTROL writes, the first with RUN at 0 and the
second once STATE shows BUSY clear (the Mardan-MUD interface, section ECO revision).

The layout is a metal-only round on the base's final database (``make eco``), not a new build:

- The DAMPING register is the two spare flops u_control_status.damping0 and damping1, which the same write
  loads. Each stands on a free leaf of the tree and in a scan chain in the base. The round connects their data
  inputs and resets.
- The scaling and the CONTROL readback are made of the base's spare cells by rewiring (specification, section
  Spare cells). Base cells that the old logic leaves unused are disconnected and stay in place.
- No cell is added, removed, resized or moved, and the fill and the power grid stay as they are; the ECO
  configuration proves the shared base layers, the placement and TopVia1 and TopMetal1 (signoff/mardan_mud_eco.toml).
- Ports, pins, pin order, outline, macros and the clock tree are held frozen, and the grid and its feed points
  are the base's.

Masks. The ECO revision's GDS differs from the base's on Metal1 to Metal5 and Via1 to Via4 alone, by an XOR of
the two GDS files layer by layer (scripts/mask_changes.py on r41's databases, runs/r39_r42_release_1_3.rst). Metal1
changes only where the router's pin patches and via enclosures meet the rewired pins. Every other layer, the base
layers (wells, Activ, GatPoly, implants, Cont) and TopVia1 and TopMetal1, is the base's, so the ECO revision reuses
those masks; the block draws nothing on TopVia2 or TopMetal2.

For the chip the ECO revision is therefore a drop-in replacement. Its outline, pins, SDC views and power
feed are those of the base, and ``make views`` writes its GDS, Liberty, netlists and SPEF in the same form.
Its timing views must still be read afresh, because the round changes cells and wires inside the block.
