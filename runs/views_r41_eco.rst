Hand-off views of r41 and of its ECO revision (release 1.3)
===========================================================

``make variant-views`` was run for base_repair and for eco (with signoff/mardan_mud_eco.toml), the two steps of
``make views FLOW_VARIANT=base_repair ECO_VARIANT=eco``, in the clone that ran r41, on the databases that r42 signed
off, and wrote both revisions' views into build/views/ (make/views.mk). Each Liberty corner was written in an
OpenROAD session of its own, from the routed database with that corner's SPEF, scaled by corner as in release 1.2;
the manifest step's capacitance ratio check passed for both.

The LEF abstract of both revisions is release 1.2's byte for byte (sha256 cb50b0bb...), and so are the SDC views of
the base. clk_core's tree in the slow view runs from 0.405 to 1.889 ns in the base and 0.406 to 1.889 ns in the ECO
revision (release 1.2: 0.425 to 1.876 ns); the clock to ex0_valid is 2.242 ns (1.2: 2.192 ns). The ECO revision's
setup figure at ap0_valid is 1.266 ns against the base's 1.034 ns at the slow corner; its GDS differs from the
base's on metal and via layers alone (runs/r39_r42_release_1_3.rst). The chip reads the ECO revision's timing views
afresh. The manifests list every file with its size and SHA-256, and are copied below.

.. code-block:: text

   Hand-off views of mardan_mud, variant base_repair
   Routed database build/flow/results/ihp-sg13g2/mardan_mud/base_repair/6_final.odb (sha256 3951a40050ee20ea619bed86493849c97526a7345898aec04535d6a065f71e2c)
   
          bytes  sha256                                                            file
       36895250  dd08bed0f6336cb978bd2e9a9440ac5a7a0632dbdfd89088bfede8495446a669  gds/mardan_mud.gds
          37166  cb50b0bb36412248219ab35e7912ab4696940010efac20283fe6a4529db652d3  lef/mardan_mud.lef
         102487  f7b94865f2da385a3fc1a9b951684102127d6ccb450bb95172a4d753074bc232  lib/mardan_mud_fast_1p32V_m40C.lib
         102517  8cfcf3b4a2dab9b7adf21cc9ad7de9806998cea756675267e6822b94ba8f5a54  lib/mardan_mud_slow_1p08V_125C.lib
         102510  8961f653c74ad53ee1cddd8a4a6d5a3e1182721ae54fe0d65e0f98b3c4fbcbad  lib/mardan_mud_typ_1p20V_25C.lib
        3691182  5091d1fa388e4c5d92a21a0ef527a33936a70a3f61ac4c5fddf97afbd4953a03  netlist/mardan_mud.v
        8493513  23f61c4af8ef557090694b5e9d417717eff5a37c71b6dd2c7bcbb20373f89dad  netlist/mardan_mud_power.v
           3984  2344598546d2089681df13fab893724a6449ddec1be49e3b8f27c20ff8c358b3  sdc/mardan_mud_func.sdc
           3498  fe201171e7ff5bb64ad735c671da6553f6d83a018267d1697c6bbd7dde6278d7  sdc/mardan_mud_shift.sdc
       27288758  f77e4f58bd16a6fcc12cb2352735d04f4c56c1beb3ec7d42e33e1e6cda75095b  spef/mardan_mud_fast_1p32V_m40C.spef
       27274007  a9d9fb3f08875e39d184059e0c759ae1f4453949d1714188f1f9c6ca04798bfb  spef/mardan_mud_slow_1p08V_125C.spef
       27279425  5e54e2c28873ffadf5c45ad16a2daa6efe4fd73c6cad8e2b519d03af74fce372  spef/mardan_mud_typ_1p20V_25C.spef
   
   Liberty figures in ns, worse of rise and fall, clk_core rising, output load 1 fF
   corner                clock to ex0_valid   setup ap0_valid  tree min  tree max
   slow_1p08V_125C                    2.242             1.034     0.405     1.889
   typ_1p20V_25C                      1.402             0.557     0.262     1.246
   fast_1p32V_m40C                    0.934             0.283     0.184     0.875
   
   The SPEF files come from the platform's one set of extraction rules, with the capacitance times
   1.12 at the slow corner and 0.88 at the fast one, as at sign-off's corners. Total net capacitance: slow_1p08V_125C 247.7, typ_1p20V_25C 221.2, fast_1p32V_m40C 194.7 (SPEF units).

   Hand-off views of mardan_mud, variant eco
   Routed database build/flow/results/ihp-sg13g2/mardan_mud/eco/6_final.odb (sha256 f302b8315b7b5ad9f4b6166ab07634f8693d23e9df2445a6a45cbef94ca0f13e)
   
          bytes  sha256                                                            file
       37046444  7601b224bf340a4885f010d0e88717bad1abe56c9d8aa2e1a2c83459ebd32ec1  gds/mardan_mud.gds
          37166  cb50b0bb36412248219ab35e7912ab4696940010efac20283fe6a4529db652d3  lef/mardan_mud.lef
         102487  85521ded73d701bb4cce3b06f02f84021cde851c9d4c950f82a46814cf20b058  lib/mardan_mud_fast_1p32V_m40C.lib
         102517  c3e954d0ccf352c85752ab8a371410a8c55870069305c2d89c60eb35224c40d6  lib/mardan_mud_slow_1p08V_125C.lib
         102510  2c3ae7761cba28cf0de4fab9f2fd2246304fa9be0ddf4900f99c0aefed0c19ca  lib/mardan_mud_typ_1p20V_25C.lib
        3694382  0b6f5e35402b83d44ff479a828e15be37b13fc4806947d0cd82b4842a3ed0ea1  netlist/mardan_mud.v
        8496774  c06013de1d734d08ef785a7edd8ac7128f71acfc1c47e8fed3473e93738252e7  netlist/mardan_mud_power.v
           3984  2344598546d2089681df13fab893724a6449ddec1be49e3b8f27c20ff8c358b3  sdc/mardan_mud_func.sdc
           3498  fe201171e7ff5bb64ad735c671da6553f6d83a018267d1697c6bbd7dde6278d7  sdc/mardan_mud_shift.sdc
       27477084  c6240073d88159ef342bfa4d20f45cb8cc1eca1f4bbccea83f3ef7e4054be9f8  spef/mardan_mud_fast_1p32V_m40C.spef
       27462043  a7beb3e8307e2c085aba061f588e09295f5869dbe69cc2a8a1fd2e106651fa3d  spef/mardan_mud_slow_1p08V_125C.spef
       27467772  64da6a996c9480221bb2ef24c589df2422ad0e2f5d21c321fe0baa2432857055  spef/mardan_mud_typ_1p20V_25C.spef
   
   Liberty figures in ns, worse of rise and fall, clk_core rising, output load 1 fF
   corner                clock to ex0_valid   setup ap0_valid  tree min  tree max
   slow_1p08V_125C                    2.243             1.266     0.406     1.889
   typ_1p20V_25C                      1.403             0.688     0.263     1.246
   fast_1p32V_m40C                    0.935             0.354     0.185     0.875
   
   The SPEF files come from the platform's one set of extraction rules, with the capacitance times
   1.12 at the slow corner and 0.88 at the fast one, as at sign-off's corners. Total net capacitance: slow_1p08V_125C 253.8, typ_1p20V_25C 226.6, fast_1p32V_m40C 199.4 (SPEF units).
