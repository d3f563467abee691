Hand-off views of r33 and of its ECO revision (release 1.1)
=========================================================

``make views FLOW_VARIANT=base_repair ECO_VARIANT=eco_repair`` was run in the clone of 9334dec that ran r33, and
wrote both revisions' views into build/views/ (make/views.mk). Each Liberty corner was written in an OpenROAD
session of its own, from the routed database with that corner's SPEF. The SPEF files are the flow's own
extraction, with the platform's one set of rules, so the three corners' files hold the same parasitics and the
corners differ by their cell and SRAM Liberty only. Sign-off extracts its own corners, so these views read
slightly optimistic at the slow corner and pessimistic at the fast one next to sign-off. The SDC views name only
ports, and equal release 1.0's byte for byte. The manifests list every file with its size and SHA-256, and are
copied below.

Against release 1.0 (runs/views_r19_eco.rst), clk_core's tree in the views is about 0.6 ns longer at the slow
corner (1.912 to 3.507 ns, against 1.287 to 2.890 ns) and the clock to ex0_valid 0.40 ns later, because of the
higher clock latency that runs/r23_r33_release_1_1.rst describes. The chip balances its clocks against these
views.

.. code-block:: text

   Hand-off views of mardan_mud, variant base_repair
   Routed database build/flow/results/ihp-sg13g2/mardan_mud/base_repair/6_final.odb (sha256 1c868488932c33662419197623fb3ba6a1c34aa8419058cbf196c8f65da09399)

          bytes  sha256                                                            file
       37444712  bb2a656dae741087c17e5bc9120c0fef672079beacba2b90dd651888bc10c296  gds/mardan_mud.gds
          37166  cb50b0bb36412248219ab35e7912ab4696940010efac20283fe6a4529db652d3  lef/mardan_mud.lef
         102517  2103795c77a12faf942f7678a00b5def4b3651ea299a987a3e3a4989c1fc40a3  lib/mardan_mud_fast_1p32V_m40C.lib
         102520  8cb43696549540f8aca4047850edcafe7bc64953d7db6644088c85946e9c7224  lib/mardan_mud_slow_1p08V_125C.lib
         102518  c2c612d5ad4d6e7ff48efb15a8ad0f177d6a33f1a684323ece738370fc72fb0c  lib/mardan_mud_typ_1p20V_25C.lib
        3718698  3c253de212e6c70032f8a841cbfe21e01cf81beeac8db8957eb76f47c08a6c8d  netlist/mardan_mud.v
        8418040  c8670aebbe3fa5bc776304aa6d5a768fb5052974ed6f7ba35be69ed37d25aafc  netlist/mardan_mud_power.v
           3984  2344598546d2089681df13fab893724a6449ddec1be49e3b8f27c20ff8c358b3  sdc/mardan_mud_func.sdc
           3498  fe201171e7ff5bb64ad735c671da6553f6d83a018267d1697c6bbd7dde6278d7  sdc/mardan_mud_shift.sdc
       28145722  9642ac3d44156115bad61604f568dc41f8eabb1db8bf29bfe28ced3b16d5e69f  spef/mardan_mud_fast_1p32V_m40C.spef
       28145722  d64e1a914d8fc21d38af6be76db641893aaa7e20e921a7a37fad52598663e8b2  spef/mardan_mud_slow_1p08V_125C.spef
       28145722  d613f779d3d5607c321bc330d8d321882ac541f9a4eefd64e3b19cf2b134f83a  spef/mardan_mud_typ_1p20V_25C.spef

   Liberty figures in ns, worse of rise and fall, clk_core rising, output load 1 fF
   corner                clock to ex0_valid   setup ap0_valid  tree min  tree max
   slow_1p08V_125C                    3.370             0.745     1.912     3.507
   typ_1p20V_25C                      2.201             0.405     1.267     2.330
   fast_1p32V_m40C                    1.556             0.181     0.907     1.640

   The SPEF files hold the same parasitics at every corner, from the platform's one set of
   extraction rules. The corners differ by their cell and SRAM Liberty only.

   Hand-off views of mardan_mud, variant eco_repair
   Routed database build/flow/results/ihp-sg13g2/mardan_mud/eco_repair/6_final.odb (sha256 ac7e173ed7d6b710d32a7b0261c5f5cf29d796d29bc736670f3ddf5be101959b)

          bytes  sha256                                                            file
       37683096  45f3625c880624ba6851267502449952ae55155cb022491af37ffc8d74e5cedb  gds/mardan_mud.gds
          37166  cb50b0bb36412248219ab35e7912ab4696940010efac20283fe6a4529db652d3  lef/mardan_mud.lef
         102517  271d886da691bca2d7621a668b38bf3d69b109c0aa1304ac78f144ea0dafc507  lib/mardan_mud_fast_1p32V_m40C.lib
         102520  258d1d35c4bd834805f61cd84392ba0de9a53acf6c55e2ec712d311b3e835427  lib/mardan_mud_slow_1p08V_125C.lib
         102518  0556d1fe20a7e3f03c213cfea16a3bb697973d0cce6f3a44ea6022a34e4f9877  lib/mardan_mud_typ_1p20V_25C.lib
        3736373  7e09397fe675d902c933073902fe4951a400cff3f4d83ac23b04d317f1cd27f6  netlist/mardan_mud.v
        8430895  497ef9c0499f51852ad55f842a28fa5326aa3aa82604780a1bacc84e44027f1c  netlist/mardan_mud_power.v
           3984  2344598546d2089681df13fab893724a6449ddec1be49e3b8f27c20ff8c358b3  sdc/mardan_mud_func.sdc
           3498  fe201171e7ff5bb64ad735c671da6553f6d83a018267d1697c6bbd7dde6278d7  sdc/mardan_mud_shift.sdc
       28403339  ad7150c80422f6070c0c6ab57e7a9d9029d35ef29e3bc54112389bfaa09e6b8c  spef/mardan_mud_fast_1p32V_m40C.spef
       28403339  d9352ebb005cb0de8278a55139a5d57a84cca3fbfb879ae671e002403f185ca4  spef/mardan_mud_slow_1p08V_125C.spef
       28403339  72b07314c7117480c880a3c63581ff3c57e56f5eea9cc1c27c4a0b2ba4bd463e  spef/mardan_mud_typ_1p20V_25C.spef

   Liberty figures in ns, worse of rise and fall, clk_core rising, output load 1 fF
   corner                clock to ex0_valid   setup ap0_valid  tree min  tree max
   slow_1p08V_125C                    3.373             0.779     1.913     3.514
   typ_1p20V_25C                      2.203             0.426     1.267     2.336
   fast_1p32V_m40C                    1.558             0.194     0.907     1.645

   The SPEF files hold the same parasitics at every corner, from the platform's one set of
   extraction rules. The corners differ by their cell and SRAM Liberty only.
