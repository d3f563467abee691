r49: release 1.4 signed off from one clean run
==============================================

r49 is ``make signoff`` of commit a7f6798, alone, in a fresh clone of that commit whose build/ was a link to a new,
empty folder. The testbench's locked copy holds the tb/ files of e3b952e, and ``signoff lock`` passes at
262ceb8 and at a7f6798 (0 of 13 locked files missing or changed). The flow inputs, RTL, constraints, limits,
pins/ and LEF abstract are those of r44; a7f6798 changes only the Makefile, which puts the lock check and
sign-off's early run back into CI and has ``make signoff`` write both revisions' hand-off views. No stage came from
an earlier build and no other commit was mixed into the run. It ran on an otherwise idle machine but for one
preview sign-off run of r44's database (below).

The run
-------

One command, ``make signoff``, rebuilt every level from the committed files. Times are the stamps' and logs'.

.. list-table::
   :header-rows: 1

   * - step
     - finished
   * - start, 2026-12-25
     - 23:09:43
   * - base synthesis, floorplan, placement, clock tree, global route
     - 23:16:25
   * - detailed route
     - 23:23:01
   * - final database and GDS
     - 23:24:29
   * - repair round on sign-off's parasitics (variant base_repair)
     - 23:33:40
   * - the ECO patch synthesized on the spare set, the metal-only round with its setup repair (variant eco)
     - 23:47:39
   * - sign-off of base_repair at 144 and 120 MHz, with the clock-tree, congestion and scan checks
     - 23:57:01
   * - hand-off views of base_repair and eco
     - 23:59:13
   * - sign-off of eco at 144 and 120 MHz, with the clock-tree, scan, frozen-macro, pin-order and congestion
       checks
     - 00:19:52 (2026-12-26)

make exited 0 after 70 min 12 s. Its summary lines:

.. code-block:: text

   === signoff run signoff/mardan_mud_144.toml
   SIGNOFF PASS mardan_mud_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === signoff run signoff/mardan_mud.toml
   SIGNOFF PASS mardan_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CHECK CLOCK TREE PASSED
   SCAN PASS
   CHECK MACROS FROZEN PASSED: 8 macros keep their names, masters, places and orientations
   CHECK PIN ORDER PASSED: 4 files equal
   CHECK CONGESTION PASSED
   === signoff run signoff/mardan_mud_144_eco.toml
   SIGNOFF PASS mardan_mud_144_eco: 31 passed; not applicable: rebuilt, levels, faults
   === signoff run signoff/mardan_mud_eco.toml
   SIGNOFF PASS mardan_mud_eco: 31 passed; not applicable: rebuilt, levels, faults
   === views of base_repair and eco: written

The base's own checks (clock tree, congestion, scan) passed beside its sign-off too; the two SIGNOFF PARTIAL lines
of the log are the repair round's and the ECO round's parasitics-only runs.

Figures
-------

Sign-off's figures of the four configurations, as printed by make signoff's runs:

.. code-block:: text

   mardan_mud_144      setup +0.12662 ns, hold +0.068253 ns, power 29.68 mW (12 MBd), burst cycles 1944
   mardan_mud          setup +1.4736 ns,  hold +0.068253 ns, power 24.937 mW (10 MBd), burst cycles 1943
   mardan_mud_144_eco  setup +0.12685 ns, hold +0.068238 ns, power 29.71 mW (12 MBd), burst cycles 1944
   mardan_mud_eco      setup +1.4739 ns,  hold +0.068238 ns, power 24.962 mW (10 MBd), burst cycles 1943

At both grades in both revisions the mutant draw caught 29 of 30 (3 proved equivalent, 1 set aside) and 20 of 20
on the control modules, and coverage was 100% of lines and branches (743 and 334 points in the base, 751 and 339 in
the ECO revision). The ECO revision's frozen check passed 9 of 9 and its goals gave 0 cells added, removed, resized
and moved. Every figure equals r47's (runs/signoff.csv of 1d803d6) to the printed digit, and each run's record
check passed 16 of 16 items, so runs/signoff.csv is not rewritten.

The spares' share of the workload power, from ``make spare-power`` on each of the four runs' per-instance power
(sign-off's typical corner; the spare flops' clock pins charged at each configuration's grade, which
make/handoff.mk now derives from the run's folder name):

.. code-block:: text

   mardan_mud_144      592 spare cells, 28 flops; 0.1936 mW of 29.680 mW (0.65%)
   mardan_mud          592 spare cells, 28 flops; 0.1614 mW of 24.937 mW (0.65%)
   mardan_mud_144_eco  592 spare cells, 28 flops; 0.2115 mW of 29.710 mW (0.71%)
   mardan_mud_eco      592 spare cells, 28 flops; 0.1763 mW of 24.962 mW (0.71%)

The release bars
----------------

``signoff run signoff/NAME.toml --release`` on this run's databases (base_repair; eco with base base_repair), each
with its own --out. Each exited 0, and its figures line equals the one of make signoff's run of the same
configuration:

.. code-block:: text

   $ signoff run signoff/mardan_mud_144.toml --release -D variant=base_repair
   SIGNOFF PASS mardan_mud_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run signoff/mardan_mud.toml --release -D variant=base_repair
   SIGNOFF PASS mardan_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run signoff/mardan_mud_144_eco.toml --release -D variant=eco -D base=base_repair
   SIGNOFF PASS mardan_mud_144_eco: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/mardan_mud_eco.toml --release -D variant=eco -D base=base_repair
   SIGNOFF PASS mardan_mud_eco: 31 passed; not applicable: rebuilt, levels, faults

The same command for mardan_mud_144 on r44's databases, run beside the clean build as a preview, also gave SIGNOFF
PASS (30 passed).

The final DEF files
-------------------

The final DEF files of the base, the repaired base and the ECO revision are byte for byte r44's (r44's ECO
revision is its variant eco15):

.. code-block:: text

   057a9719ab32bc13947866bd0d6f981bba877c018edde4c9a9ae19392c9e1952  base/6_final.def
   8cf5d7fa3e496c69793ea91e84021dbac5bdeb8af1f0d975a8ef09c560b8f0ec  base_repair/6_final.def
   1a5347723c27fbc15236b5533039e321fc8d96fd759433179d2c8759d9a578f3  eco/6_final.def (r44: eco15)

The synthesized netlist differs from r44's in text only: Yosys writes each cell's source path, which names the
clone's folder. Its cell counts are r44's (22,480 logic cells, 24,257 in all).

The hand-off views
------------------

``make views FLOW_VARIANT=base_repair ECO_VARIANT=eco``, run by make signoff, wrote each revision's views into
build/views/ (make/views.mk), each Liberty corner in an OpenROAD session of its own. For each revision: the GDS
(gds/mardan_mud.gds), the LEF abstract (lef/mardan_mud.lef), Liberty at the slow, typical and fast corners
(lib/mardan_mud_<corner>.lib, timed with the 144 MHz constraints), the netlist with and without supply pins
(netlist/mardan_mud.v, mardan_mud_power.v), SPEF at the three corners (spef/mardan_mud_<corner>.spef) and the port
constraints of both grades in both modes (sdc/mardan_mud_144_func.sdc, 144_shift, 120_func, 120_shift). Both
manifests give the routed databases' SHA-256 of r44 and list the same files, sizes and SHA-256 as the views of r44, but for the GDS and the three SPEF files of
each revision. Those differ only in their dates: the SPEF files in the DATE line alone, and the GDS files, compared
record by record with a scratch script that is not part of the project (it failed on the base's GDS against the
ECO revision's, 3,014,873 records differing), only in the BGNLIB and BGNSTR records, which carry the write time.
The LEF abstract is byte for byte release 1.3's (sha256 cb50b0bb...). The base's manifest:

.. code-block:: text

   Hand-off views of mardan_mud, variant base_repair
   Routed database build/flow/results/ihp-sg13g2/mardan_mud/base_repair/6_final.odb (sha256 c57cb5445f96ad0418e415335e6cbc47e879e1667a8f60d95efbb314aa138b55)

          bytes  sha256                                                            file
       37072072  20cf4b757f73f8a7e6ea53910977780fdbdf2524dc71a86a9a6f5816cd2e5952  gds/mardan_mud.gds
          37166  cb50b0bb36412248219ab35e7912ab4696940010efac20283fe6a4529db652d3  lef/mardan_mud.lef
         102500  a5ac3c30501ef155ed6ae1e8c210a086bf70d056fbc119c8ff844affc524a0c0  lib/mardan_mud_fast_1p32V_m40C.lib
         102519  b82344e51e36fe06edb9455d33b08e5196dc8a5bbe086845f23968cc62a02af4  lib/mardan_mud_slow_1p08V_125C.lib
         102510  e3235eb73798127e96f825475ccc3f5a6390fe7ae2bcc09c84402159f2e36891  lib/mardan_mud_typ_1p20V_25C.lib
        3735293  db2e12453c84226dc7ad6f2459c13af5afc629820890392712fa52face9b3029  netlist/mardan_mud.v
        8514350  2644dd7c8174d279f53f41083815d723ce70e98a4e000c0f8f8668d7e6f73895  netlist/mardan_mud_power.v
           4005  7ffc463c28d3a07a39e94f5395f14aed2d88b9f4d794ae5e9d8c63d0e03884c4  sdc/mardan_mud_120_func.sdc
           3519  8f4e36e061d9435a0e3d18960210e4ad3ee726efcf92ba5e96e3ded1bcaff00e  sdc/mardan_mud_120_shift.sdc
           4006  b1f9494eb789f141c5e9065ba21aeee2b0697746d95fb269bde2765052a74ce5  sdc/mardan_mud_144_func.sdc
           3519  4721076d7fbf6ffdb7b5efb6a5358cfa18e568526e6ee07afc61459796f7cd6c  sdc/mardan_mud_144_shift.sdc
       27621954  076816383332b8e87e106d8474e43a42f72d7edfffb8a2875070bc2e6d021663  spef/mardan_mud_fast_1p32V_m40C.spef
       27606909  06447aa4390bdbd37850608892119a2f1d8f6c2c1e65da0c9884c3f0f9e4bda9  spef/mardan_mud_slow_1p08V_125C.spef
       27613004  acab6f917232b2692c37ad622860f792bcefb35b7aa437fb8137380b2547d070  spef/mardan_mud_typ_1p20V_25C.spef

   Liberty figures in ns, worse of rise and fall, clk_core rising, output load 1 fF
   corner                clock to ex0_valid   setup ap0_valid  tree min  tree max
   slow_1p08V_125C                    2.280             1.041     0.418     1.941
   typ_1p20V_25C                      1.432             0.545     0.267     1.267
   fast_1p32V_m40C                    0.960             0.285     0.184     0.879

   The SPEF files come from the platform's one set of extraction rules, with the capacitance times
   1.12 at the slow corner and 0.88 at the fast one, as at sign-off's corners. Total net capacitance: slow_1p08V_125C 258.5, typ_1p20V_25C 230.8, fast_1p32V_m40C 203.1 (SPEF units).

The ECO revision's manifest:

.. code-block:: text

   Hand-off views of mardan_mud, variant eco
   Routed database build/flow/results/ihp-sg13g2/mardan_mud/eco/6_final.odb (sha256 0312d2a53caa1f1ed32a476d5233e797706918c6693b1a1c20bc4fd747eb04d4)

          bytes  sha256                                                            file
       37152944  5250be2ac82acea6ab90e479d5c83000b134d35fe3711aff05075f8e07634445  gds/mardan_mud.gds
          37166  cb50b0bb36412248219ab35e7912ab4696940010efac20283fe6a4529db652d3  lef/mardan_mud.lef
         102500  6bcdfbaea7d4043014715e0b4868fec00862c2b51eae88755b90bd11ae70de6e  lib/mardan_mud_fast_1p32V_m40C.lib
         102519  99d055328d3c00ce781ccf7632ce47bf485724c04b4cac7bd0130802e7a51b04  lib/mardan_mud_slow_1p08V_125C.lib
         102510  7f66e15505e4a3aa1c64af672fc2ec5fb617d21089b3a49f86cb186a96224383  lib/mardan_mud_typ_1p20V_25C.lib
        3737467  f0e049c05baa4c0bc15adb41d47e7833524c7a594b0ca7ef67be53e1640616f4  netlist/mardan_mud.v
        8516524  4bc0c21713c53dacf2f0081ccd17a24f097a25b1f328d0d98848dc79aaaf13f1  netlist/mardan_mud_power.v
           4005  7ffc463c28d3a07a39e94f5395f14aed2d88b9f4d794ae5e9d8c63d0e03884c4  sdc/mardan_mud_120_func.sdc
           3519  8f4e36e061d9435a0e3d18960210e4ad3ee726efcf92ba5e96e3ded1bcaff00e  sdc/mardan_mud_120_shift.sdc
           4006  b1f9494eb789f141c5e9065ba21aeee2b0697746d95fb269bde2765052a74ce5  sdc/mardan_mud_144_func.sdc
           3519  4721076d7fbf6ffdb7b5efb6a5358cfa18e568526e6ee07afc61459796f7cd6c  sdc/mardan_mud_144_shift.sdc
       27724660  6abb31107c8b744ac785998dee6e7fedeada3f1e95e10ebb6aa97800743525a1  spef/mardan_mud_fast_1p32V_m40C.spef
       27709464  88f4da011740d2a7d067ae1dec800ef08d3df359dcba83fd736d429d5343e902  spef/mardan_mud_slow_1p08V_125C.spef
       27715479  5f613e71150231956df42979c904c5ba0d2b43f092e02cf279d6fa60cd69992a  spef/mardan_mud_typ_1p20V_25C.spef

   Liberty figures in ns, worse of rise and fall, clk_core rising, output load 1 fF
   corner                clock to ex0_valid   setup ap0_valid  tree min  tree max
   slow_1p08V_125C                    2.283             1.038     0.418     1.941
   typ_1p20V_25C                      1.433             0.543     0.267     1.267
   fast_1p32V_m40C                    0.960             0.284     0.184     0.879

   The SPEF files come from the platform's one set of extraction rules, with the capacitance times
   1.12 at the slow corner and 0.88 at the fast one, as at sign-off's corners. Total net capacitance: slow_1p08V_125C 261.5, typ_1p20V_25C 233.5, fast_1p32V_m40C 205.5 (SPEF units).

CI
--

``.ci/run`` on a fresh clone of a7f6798, with an empty HOME and environment but PATH and PDK_ROOT: 13 passed,
0 failed, in 16 min 59 s. The lock check ran in all four configurations' parts and passed, and ``make ci-early``
ran sign-off's early run on the placed database.

What stays open
---------------

- Via4 and Metal5 are not held in the ECO revision, as in release 1.3.
- The testbench's listed weaknesses: a request that waits in the input unit's skid buffer through a whole core
  reset and is lost passes, since no port shows when it starts; bursts equal in every beat and report field
  cannot be told apart, and the report is filed under the earliest; readback histories still open when the bench
  settles keep the one that answered the latest requests; the estimate read-enable mutant survives (29 of 30).
- The round's setup repair makes no move on this layout at the released 0.15 ns margin; its moves were exercised
  only in trial r48, at raised margins.

.. image:: r49_final.png
