Hand-off views of r19 and of the ECO revision
=============================================

``make views FLOW_VARIANT=r19_repair ECO_VARIANT=eco_repair`` wrote both revisions' views into build/views/
(make/views.mk). Each Liberty corner was written in an OpenROAD session of its own, from the routed database
with that corner's SPEF. The SPEF files are the flow's own extraction, with the platform's one set of rules,
so the three corners' files hold the same parasitics and the corners differ by their cell and SRAM Liberty
only. Sign-off extracts its own corners, so these views read slightly optimistic at the slow corner and
pessimistic at the fast one next to sign-off. The SDC views name only ports. The manifests list every file
with its size and SHA-256, and are copied below.

Base revision, r19_repair. Liberty figures in ns at 1 fF, clk_core rising:

.. list-table::
   :header-rows: 1

   * - corner
     - clock to ex0_valid
     - setup ap0_valid
     - clk_core tree, min to max
   * - slow_1p08V_125C
     - 2.974
     - 1.025
     - 1.287 to 2.890
   * - typ_1p20V_25C
     - 1.913
     - 0.595
     - 0.846 to 1.916
   * - fast_1p32V_m40C
     - 1.316
     - 0.321
     - 0.609 to 1.342

The three SPEF files hold the same nominal parasitics, because the platform has one set of extraction rules.

.. code-block:: text

   Routed database build/flow/results/ihp-sg13g2/mardan_mud/r19_repair/6_final.odb (sha256 1880551f9a18e32ac72d9c3128413047d34b7226d0e5ed5d213593e64f9ea521)

          bytes  sha256                                                            file
       38459504  5d40c9337b19daac22835c485856e429be7bc40d1cdbba1d766a1761ab89aae6  gds/mardan_mud.gds
          37166  a3a9028c2077460b628b74c1541b54d580e29634e32fdcff2c38dfd88a7c1c70  lef/mardan_mud.lef
         102503  f4a5b315e01350c0650a4861e7871f833644282e8fbd6a56efedf0b3934f5321  lib/mardan_mud_fast_1p32V_m40C.lib
         102517  22e66d859a8e094fdeba8abb587f169137e1085056c958272cefb73ebf4e989e  lib/mardan_mud_slow_1p08V_125C.lib
         102506  acde93c7dc32f1cb6e16f5fc26015f4bacdb3073e3b82c74a2817b145c626194  lib/mardan_mud_typ_1p20V_25C.lib
        3798004  771e555775fea5fadb9f863b0f1740e6f784c673d3a959847284d238fe53bae4  netlist/mardan_mud.v
        8514062  2a37aec1a71c83ffa212e31a978c2794f5172dc63ab767bc88dedcd75d13859e  netlist/mardan_mud_power.v
           3984  2344598546d2089681df13fab893724a6449ddec1be49e3b8f27c20ff8c358b3  sdc/mardan_mud_func.sdc
           3498  fe201171e7ff5bb64ad735c671da6553f6d83a018267d1697c6bbd7dde6278d7  sdc/mardan_mud_shift.sdc
       29459743  3ab5fdd6f7a7cbde2e617634c917dec00a16a36883c993a2dd8ca1a5b0ec6cf3  spef/mardan_mud_fast_1p32V_m40C.spef
       29459743  02baa99286bbb3c5ff4f63499cdf990abe4dd583f27f626e76e8275f3c950f61  spef/mardan_mud_slow_1p08V_125C.spef
       29459743  df74ed716c15faddf6f0f21bcfbdc7dcd03c851a6fd49293982b789490137a00  spef/mardan_mud_typ_1p20V_25C.spef

ECO revision, eco_repair. Liberty figures in ns at 1 fF, clk_core rising:

.. list-table::
   :header-rows: 1

   * - corner
     - clock to ex0_valid
     - setup ap0_valid
     - clk_core tree, min to max
   * - slow_1p08V_125C
     - 3.008
     - 1.022
     - 1.287 to 2.897
   * - typ_1p20V_25C
     - 1.936
     - 0.593
     - 0.846 to 1.924
   * - fast_1p32V_m40C
     - 1.330
     - 0.319
     - 0.609 to 1.350

The three SPEF files hold the same nominal parasitics, because the platform has one set of extraction rules.

.. code-block:: text

   Routed database build/flow/results/ihp-sg13g2/mardan_mud/eco_repair/6_final.odb (sha256 77dba49771bd326440631af2a1c08f6e934b1e896b433a8d67f53818597bd7e4)

          bytes  sha256                                                            file
       38717090  6226b73c7fed94f79bf324749b10856200db672decd7898a2308f43b45284024  gds/mardan_mud.gds
          37166  a3a9028c2077460b628b74c1541b54d580e29634e32fdcff2c38dfd88a7c1c70  lef/mardan_mud.lef
         102503  54b29e900b98ca8e68f0d5f6c987cff849ea01dfda6371f6b622159cbfa925e7  lib/mardan_mud_fast_1p32V_m40C.lib
         102517  af58c92a528d3fc90d6ec8bd35c4445e1be8f60e76a435fe747d063aecd384bc  lib/mardan_mud_slow_1p08V_125C.lib
         102506  9bda74eb64731353721034b71b92290849a98a9ce4695de6517b1fa876a36512  lib/mardan_mud_typ_1p20V_25C.lib
        3814768  aab05204d4d265e4289a6d058fb43ba93eb0b84453c8107322d9ec5de2bde58c  netlist/mardan_mud.v
        8532089  73b5fca4aa1cb9e34bfad3aced5a699a0e8552fd42e5c943c80475c454bc1b50  netlist/mardan_mud_power.v
           3984  2344598546d2089681df13fab893724a6449ddec1be49e3b8f27c20ff8c358b3  sdc/mardan_mud_func.sdc
           3498  fe201171e7ff5bb64ad735c671da6553f6d83a018267d1697c6bbd7dde6278d7  sdc/mardan_mud_shift.sdc
       29732217  89ab9bf8381f2c08351409732c16809af52e5491ab825d18b29e8bc66e659077  spef/mardan_mud_fast_1p32V_m40C.spef
       29732217  d3a97eec1decf1cfc7b2c6de25712e847a9918b75ea4aebfcd2c01bade2aa91b  spef/mardan_mud_slow_1p08V_125C.spef
       29732217  8d3d624ec3fee1e2acc76a3b885f09b18b3a4f063366c6379c07aa6c362bc0bd  spef/mardan_mud_typ_1p20V_25C.spef

As a sanity check against sign-off: the slow view's clock to ex0_valid (2.974 ns on the base, 3.008 ns on the
ECO revision) and the decoder's 3.3 ns budget together stay within the 8.333 ns period, as sign-off's output
checks found, and the fast view's clock to output (1.316 and 1.330 ns) is below the slow one, so the corners
did not mix. Each setup figure falls from slow to fast in the same way.
