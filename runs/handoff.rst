Hand-off views and their read-back
==================================

Release 1.1
-----------

``make handoff THREADS=2`` ran after the release run of commit c075c47
(runs, release 1.1), in that run's clean clone and build folder, on its final
layouts, into ``build/handoff``, in 18 minutes 46 seconds, 7 of them for the
read-back. It ended with exit status 0. The method is the one described under
Release 1.0 below. Every level's hand-off constraints carry
``set_max_transition -clock_path 70`` in both modes at each corner.

Every level passed in both modes at SS, TT and FF, with the same two
accepted findings at the top (the asynchronous reset pin and the reset
synchronizer's first stage). The table of ``readback.txt``, slack in ps of
the flow's extraction (sign-off read +20.0 ps setup at SS and +7.3 ps hold at
FF at the top for the same layouts)::

  level      mode  corner findings unannotated  setup WNS    setup TNS   hold WNS     hold TNS constraints
  rxe_parser func  SS            0           0     32.148        0.000     22.291        0.000 same
  rxe_parser func  TT            0           0    105.463        0.000     11.846        0.000 same
  rxe_parser func  FF            0           0    141.340        0.000      3.136        0.000 same
  rxe_parser shift SS            0           0   3747.893        0.000     22.291        0.000 same
  rxe_parser shift TT            0           0   3821.711        0.000     11.846        0.000 same
  rxe_parser shift FF            0           0   3860.579        0.000      3.136        0.000 same
  rxe_slice  func  SS            0           0     13.416        0.000     41.901        0.000 same
  rxe_slice  func  TT            0           0     85.031        0.000     23.980        0.000 same
  rxe_slice  func  FF            0           0    127.616        0.000      9.312        0.000 same
  rxe_slice  shift SS            0           0   3736.115        0.000     41.901        0.000 same
  rxe_slice  shift TT            0           0   3816.871        0.000     23.980        0.000 same
  rxe_slice  shift FF            0           0   3861.192        0.000      9.312        0.000 same
  rxe_top    func  SS            0           0     11.105        0.000     26.041        0.000 same
  rxe_top    func  TT            0           0    112.735        0.000     14.972        0.000 same
  rxe_top    func  FF            0           0    158.320        0.000      4.530        0.000 same
  rxe_top    shift SS            0           0    642.926        0.000     26.041        0.000 same
  rxe_top    shift TT            0           0    666.887        0.000     14.972        0.000 same
  rxe_top    shift FF            0           0    678.630        0.000      4.530        0.000 same

The read-back's figures and every file's SHA-256 equal those of the
clock-path limit design's hand-off below, made from the record run's
layouts, except the four GDS files, whose records carry their write date
(not compared record by record). Their SHA-256 in this hand-off::

  dadcff9316d0a351c2c51c9a13578430595e02db69a37bc1337fd47a2e5c1b16  rxe_parser/rxe_parser.gds
  8f3400fdfa0d2f7b277072dc1caba4c741195ffce114fe2ceb3827def99c256a  rxe_slice/rxe_slice.gds
  9a4b00453e5a92623bff4363871f1ca2a68f40d07e56d604ad1a925532658cb6  rxe_top/rxe_top.gds
  80bbe3c92b23848da1ec3cdf7effde0b34574f0be1170d01c9cfa02fa58baa2c  rxe_top/sensor/rxe_sensor.gds

The fault test was repeated on a copy of this hand-off's slice folder and its
figures, with the three faults of Release 1.0 below: the command ports'
delays taken out of the func SDC at SS, the project's setup figure at TT
raised by 5 ps, and the sensor's GDS in place of the slice's. Read back
alone (``READBACK_LEVELS=rxe_slice``) it ended with exit status 1::

  rxe_slice  func  SS          256           0     13.416        0.000     41.901        0.000 same
  rxe_slice  func  TT            0           0     85.031        0.000     23.980        0.000 differ
  rxe_slice: There are 126 unconstrained endpoints.
  rxe_slice: There are 129 input ports missing set_input_delay.
  rxe_slice: There is 1 output port missing set_output_delay.
  gds: top cells rxe_sensor, not rxe_slice
    rxe_slice FAIL 2 sessions with warnings, unannotated nets or other slack, GDS check failed

This time both the input and the output delays of the command ports were
taken out, so the findings are 256 against 254 in Release 1.0's test.

Clock-path limit design
-----------------------

``make handoff`` ran after the record run of commit c8c3ab5 (runs, release
1.1 record), in that run's clean clone and build folder, at 2 threads, on
its final layouts, into ``build/handoff``, in 22 minutes while CI ran beside
it. The method is the one described under Release 1.0 below. Every level's
hand-off constraints carry ``set_max_transition -clock_path 70`` in both
modes at each corner.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - findings
     - unannotated nets
     - setup WNS (ps)
     - hold WNS (ps)
     - same as the constraints
   * - ``rxe_parser``
     - func
     - SS
     - 0
     - 0
     - 32.148
     - 22.291
     - same
   * - ``rxe_parser``
     - func
     - TT
     - 0
     - 0
     - 105.463
     - 11.846
     - same
   * - ``rxe_parser``
     - func
     - FF
     - 0
     - 0
     - 141.340
     - 3.136
     - same
   * - ``rxe_parser``
     - shift
     - SS
     - 0
     - 0
     - 3747.893
     - 22.291
     - same
   * - ``rxe_parser``
     - shift
     - TT
     - 0
     - 0
     - 3821.711
     - 11.846
     - same
   * - ``rxe_parser``
     - shift
     - FF
     - 0
     - 0
     - 3860.579
     - 3.136
     - same
   * - ``rxe_slice``
     - func
     - SS
     - 0
     - 0
     - 13.416
     - 41.901
     - same
   * - ``rxe_slice``
     - func
     - TT
     - 0
     - 0
     - 85.031
     - 23.980
     - same
   * - ``rxe_slice``
     - func
     - FF
     - 0
     - 0
     - 127.616
     - 9.312
     - same
   * - ``rxe_slice``
     - shift
     - SS
     - 0
     - 0
     - 3736.115
     - 41.901
     - same
   * - ``rxe_slice``
     - shift
     - TT
     - 0
     - 0
     - 3816.871
     - 23.980
     - same
   * - ``rxe_slice``
     - shift
     - FF
     - 0
     - 0
     - 3861.192
     - 9.312
     - same
   * - ``rxe_top``
     - func
     - SS
     - 0
     - 0
     - 11.105
     - 26.041
     - same
   * - ``rxe_top``
     - func
     - TT
     - 0
     - 0
     - 112.735
     - 14.972
     - same
   * - ``rxe_top``
     - func
     - FF
     - 0
     - 0
     - 158.320
     - 4.530
     - same
   * - ``rxe_top``
     - shift
     - SS
     - 0
     - 0
     - 642.926
     - 26.041
     - same
   * - ``rxe_top``
     - shift
     - TT
     - 0
     - 0
     - 666.887
     - 14.972
     - same
   * - ``rxe_top``
     - shift
     - FF
     - 0
     - 0
     - 678.630
     - 4.530
     - same

``rxe_parser``: PASS.

``rxe_slice``: PASS.

``rxe_top``: PASS.

Every level passed in both modes at SS, TT and FF, with the same two
accepted findings at the top. The slack is that of the flow's extraction;
sign-off read +20.0 ps setup at SS and +7.3 ps hold at FF at the top for the
same layouts. The fault test was not repeated on these views. The SHA-256
of every file, as ``readback.txt`` lists them::

  a383b7daab6284c8d897142ab504e806cdbc1e7655c1cd245fb3a8ab0ab5b567  rxe_parser/rxe_parser.gds
  93db85bf1ff07677618ccf6ed59e7cd0ab84bd2c277ece216e4584e707ebf243  rxe_parser/rxe_parser.lef
  48df62fd5bd3c7a5a18aedb902a67cfb800f32956f7128f94729560e35d66adf  rxe_parser/rxe_parser.v
  b96d7e89769f5e54f32dc188c23db0367c311a10a8450a7d3408857f32b079bd  rxe_parser/rxe_parser_SS.lib
  a3be4539cef00511a8f3fce1fb46ff56a73ae6544985be9b8a1233b397622a3b  rxe_parser/rxe_parser_SS.spef
  e0b3b25c0a2a6adee13bc93329876907b2c56a9595c98f9912e0ba1e41f1308d  rxe_parser/rxe_parser_func_SS.sdc
  a0858fa241d4bd37b565731ddc1eb6a21a5618c24040a62d17e60da58d052c0f  rxe_parser/rxe_parser_shift_SS.sdc
  baefc609d6c4317379467ba4c689e8124d35044dbc2dceb3175ee4b2b0bd14f0  rxe_parser/rxe_parser_TT.lib
  a3be4539cef00511a8f3fce1fb46ff56a73ae6544985be9b8a1233b397622a3b  rxe_parser/rxe_parser_TT.spef
  bc285ccd445f55de9499fb42641b8c373b15d8458eb3a281a7f16b4b12992c60  rxe_parser/rxe_parser_func_TT.sdc
  349082edc8c5aa155d49d31a7c30b56aa97983650337297cc5ad64cbc24aa45d  rxe_parser/rxe_parser_shift_TT.sdc
  f3edaf350ca910dc31c0a772109c1818b13130c783e941aad6cb5b234e0d2586  rxe_parser/rxe_parser_FF.lib
  a3be4539cef00511a8f3fce1fb46ff56a73ae6544985be9b8a1233b397622a3b  rxe_parser/rxe_parser_FF.spef
  7f83dc55d5aa80e3967ec0dcbf46f9716dc5cf74202df373b9057814148f6b13  rxe_parser/rxe_parser_func_FF.sdc
  2c238d0c2341f0ce7e034328623df6c55f0209f2bf5758e0500a63a59a8d271c  rxe_parser/rxe_parser_shift_FF.sdc
  d0e3e1de6546250068d231b4912111de80911c4591d05cd378271508dbbe3ce9  rxe_slice/rxe_slice.gds
  42d9b1fd3483ecf31b1e9845c9aa088d1fda2a3982f7e376126fdcd2c2664201  rxe_slice/rxe_slice.lef
  bebb4cc8d7b23ed977f1dc5b3c2a271339ea0b2a1a76b1ecfeac2623c056e304  rxe_slice/rxe_slice.v
  b664a718c5787b2ac63c2c058b871f5e260959ceaec8be866cd7bf5678d95130  rxe_slice/rxe_slice_SS.lib
  35633062b85533bdfa9c5fa3259f6741a70e57ddd6b84ce3497346a98f5dbd94  rxe_slice/rxe_slice_SS.spef
  7c719676387951455d05444e7c7924868b34cbcb6893dbaf43f1dfd427065afc  rxe_slice/rxe_slice_func_SS.sdc
  371d37206fe06285f54c0b06d214f2594290c49a842988eeb68769ffe6004960  rxe_slice/rxe_slice_shift_SS.sdc
  7d9e7c4cc69651a53a45c72e3bd3fa33001fe6c1e3934bacd8f92eee56042bba  rxe_slice/rxe_slice_TT.lib
  35633062b85533bdfa9c5fa3259f6741a70e57ddd6b84ce3497346a98f5dbd94  rxe_slice/rxe_slice_TT.spef
  39c28870116256c721285111acd577d2af9531e8cc87e3e05b45f2b9081092b9  rxe_slice/rxe_slice_func_TT.sdc
  8bc417191d778282dcdd642ef5b3c59bbbb6d87a1302d0f7df010d26d2caa1fd  rxe_slice/rxe_slice_shift_TT.sdc
  cca96cf5103c7efcbb714e3dc73c9a33c2cfc23eaaa638c710b475cd271a0d46  rxe_slice/rxe_slice_FF.lib
  35633062b85533bdfa9c5fa3259f6741a70e57ddd6b84ce3497346a98f5dbd94  rxe_slice/rxe_slice_FF.spef
  b788b8a6f4487d6fea05961f6619f48ce2102f89744a007dd32176c4afd6b952  rxe_slice/rxe_slice_func_FF.sdc
  1f4165e794c40d11e0f9ee20977923e90091128143f2a5ce8a78ba9732d28a99  rxe_slice/rxe_slice_shift_FF.sdc
  40f47e8eb7e17419861e1771ab430013ebcab8f7c8ca78747b9b47ded5d346ef  rxe_top/rxe_top.gds
  e418d57d05dc958e17e9b89cc6d2c084cb1953e7df3a2a3d1e85a7d519b8c65f  rxe_top/rxe_top.lef
  4c1956f8e1469dc2bd4da2d7be0519f2be37ad595beb9fc6ad9ec41594669749  rxe_top/rxe_top.v
  3edd0b85b2bc44734fdc06e624fdfbc65c8fc79acf94653c21c406c5f2b8fde9  rxe_top/rxe_top_SS.lib
  1c95429f3b7e593806be02ca1de30a4da1bac7d81a1d2d8fd7374c94feba085b  rxe_top/rxe_top_SS.spef
  5e2c37a8dbd7025e45f4ea3e4f120e100bad24614b9261b37a5862cd0013d2ac  rxe_top/rxe_top_func_SS.sdc
  b09b6ce9c302191a0d2ff79e6eb1b11af4fcd3a63533ccc1d8436c071c2a48d3  rxe_top/rxe_top_shift_SS.sdc
  a295bedc76a9ac997a5b22efa1e1b2b3454e63e8a2f9912e791923cc116df106  rxe_top/rxe_top_TT.lib
  1c95429f3b7e593806be02ca1de30a4da1bac7d81a1d2d8fd7374c94feba085b  rxe_top/rxe_top_TT.spef
  bc4d6c3c4c334a98fc06828eeac01f1b434be2d16c683e18cfa0354ac0ab9e04  rxe_top/rxe_top_func_TT.sdc
  2cbcdd05cf2090634022f1a33c2feeac2842d5c22365ddfc895f20f0c016ba80  rxe_top/rxe_top_shift_TT.sdc
  cf5bfeeb4595235ee5fc1a82c2716c500908296cebe6ce9fb0154b88e1b7ecd6  rxe_top/rxe_top_FF.lib
  1c95429f3b7e593806be02ca1de30a4da1bac7d81a1d2d8fd7374c94feba085b  rxe_top/rxe_top_FF.spef
  7efcc9d78ed6d5672f451c52a4c1767cf02dca8b5b6549f844153c8300e2bed4  rxe_top/rxe_top_func_FF.sdc
  569df18e9441686958c485f45245a4724bac86559057199dcb1cd65e382ef71c  rxe_top/rxe_top_shift_FF.sdc
  7fea7675954914a152989f6c052aee9b8b26e8500816a5111e4425104c01ba2c  rxe_top/sensor/rxe_sensor.lef
  a697ace4c70142ab6f630009551824bcee52ca3eb4d35f75a45a19a6009a000c  rxe_top/sensor/rxe_sensor.gds
  926791e0f3903290538ecafd96c2426374b2f2a01313aba2aa0d1150daec4f59  rxe_top/sensor/rxe_sensor_model.sv
  0acb5c9bc751f4bc7d5ff891ff42c3360e55d7c874c070815a772d90a3ecdf84  rxe_top/sensor/rxe_sensor_SS.lib
  a045f1010d659c944baba8a266cb5f56996b60c87d0d5b29e5becbecd1abffee  rxe_top/sensor/rxe_sensor_TT.lib
  92ba29dddd987c412ed2b4e325eea6c7ea784ef7390dc4e4a2b3502f95c71368  rxe_top/sensor/rxe_sensor_FF.lib

Load marks design
-----------------

``make handoff`` ran after the load marks sign-off run of commit aa199df
(runs, load marks record), in that run's clean clone and build folder, at 2
threads, on its final layouts, into ``build/handoff``, in 21 minutes while
CI ran beside it. The method is the one described under Release 1.0 below.
The table is written by ``scripts/handoff_table.py`` from ``readback.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - findings
     - unannotated nets
     - setup WNS (ps)
     - hold WNS (ps)
     - same as the constraints
   * - ``rxe_parser``
     - func
     - SS
     - 0
     - 0
     - 24.968
     - 20.591
     - same
   * - ``rxe_parser``
     - func
     - TT
     - 0
     - 0
     - 106.324
     - 17.179
     - same
   * - ``rxe_parser``
     - func
     - FF
     - 0
     - 0
     - 145.746
     - 9.137
     - same
   * - ``rxe_parser``
     - shift
     - SS
     - 0
     - 0
     - 3742.965
     - 20.591
     - same
   * - ``rxe_parser``
     - shift
     - TT
     - 0
     - 0
     - 3824.945
     - 17.179
     - same
   * - ``rxe_parser``
     - shift
     - FF
     - 0
     - 0
     - 3869.369
     - 9.137
     - same
   * - ``rxe_slice``
     - func
     - SS
     - 0
     - 0
     - 12.038
     - 37.536
     - same
   * - ``rxe_slice``
     - func
     - TT
     - 0
     - 0
     - 96.536
     - 27.427
     - same
   * - ``rxe_slice``
     - func
     - FF
     - 0
     - 0
     - 135.053
     - 15.931
     - same
   * - ``rxe_slice``
     - shift
     - SS
     - 0
     - 0
     - 3731.690
     - 37.536
     - same
   * - ``rxe_slice``
     - shift
     - TT
     - 0
     - 0
     - 3819.631
     - 27.427
     - same
   * - ``rxe_slice``
     - shift
     - FF
     - 0
     - 0
     - 3864.986
     - 15.931
     - same
   * - ``rxe_top``
     - func
     - SS
     - 0
     - 0
     - 10.974
     - 29.355
     - same
   * - ``rxe_top``
     - func
     - TT
     - 0
     - 0
     - 110.408
     - 17.191
     - same
   * - ``rxe_top``
     - func
     - FF
     - 0
     - 0
     - 146.721
     - 7.607
     - same
   * - ``rxe_top``
     - shift
     - SS
     - 0
     - 0
     - 651.125
     - 29.355
     - same
   * - ``rxe_top``
     - shift
     - TT
     - 0
     - 0
     - 669.476
     - 17.191
     - same
   * - ``rxe_top``
     - shift
     - FF
     - 0
     - 0
     - 682.404
     - 7.607
     - same

``rxe_parser``: PASS.

``rxe_slice``: PASS.

``rxe_top``: PASS.

Every level passed in both modes at SS, TT and FF, with the same two
accepted findings at the top (the asynchronous reset pin and the reset
synchronizer's first stage). The slack is that of the flow's extraction;
sign-off read +10.3 ps setup at SS and +6.1 ps hold at FF at the top for the
same layouts. The fault test was not repeated on these views. The slice's
views have the checksums of release 1.0's, since its layout did not change,
except the GDS, whose records carry their write date (not compared record
by record this time).
The SHA-256 of every file, as ``readback.txt`` lists them::

  1ac2583c5994c6739fea196278c1bf4b5482d5584a1426acbfc0e0d4cd3534ad  rxe_parser/rxe_parser.gds
  93db85bf1ff07677618ccf6ed59e7cd0ab84bd2c277ece216e4584e707ebf243  rxe_parser/rxe_parser.lef
  bea9e333533b799dad7b0e6b317a61151ad563bb484dff4b98b1db7ec060e10e  rxe_parser/rxe_parser.v
  eea407f3c4162e005a81cd124e32620e8c886390cd5babcfe6d3cb0afa379567  rxe_parser/rxe_parser_SS.lib
  0e2db85acf825894c8cf50745ed4e8dac67cb6082b9a5ccd8a7c2ed5e286225f  rxe_parser/rxe_parser_SS.spef
  ccd3a70d52ea0a077134d2f7aaf0ac550e483ce6be9d7d842754523c0d1519ba  rxe_parser/rxe_parser_func_SS.sdc
  5cb26c495f756bdfca0722aea5abd14079e329698251ea6a1032ce160f284e07  rxe_parser/rxe_parser_shift_SS.sdc
  e18d415f62d915737117a66fe1e8c9e6233b6d8c6ca01a499afd86f1f5e2f788  rxe_parser/rxe_parser_TT.lib
  0e2db85acf825894c8cf50745ed4e8dac67cb6082b9a5ccd8a7c2ed5e286225f  rxe_parser/rxe_parser_TT.spef
  bcbebae92252b6087a58e2fbddbc0034b97526a62fb44b3cf93b99807e5b60aa  rxe_parser/rxe_parser_func_TT.sdc
  f6d7b9dbf885624b2c8f1dbdfccf68e092e2def65bffaedce891751d2f22944d  rxe_parser/rxe_parser_shift_TT.sdc
  ded1ad509b74cc98c42b2bddd7d0d2df2df4c5e4e9a07cb646f4044fa483915d  rxe_parser/rxe_parser_FF.lib
  0e2db85acf825894c8cf50745ed4e8dac67cb6082b9a5ccd8a7c2ed5e286225f  rxe_parser/rxe_parser_FF.spef
  e4aa455557cda2ff2e9ef8b885dc7976d3095c0eac0d4162c21af1796f62bd71  rxe_parser/rxe_parser_func_FF.sdc
  11d221d133e7860d78a1e92399f354332b9f67bce4d976367df720a651be3f93  rxe_parser/rxe_parser_shift_FF.sdc
  8a0d44a2b484c605706021f1a8731f021c887fa9f1c00c6b3dbd5ab1406ec491  rxe_slice/rxe_slice.gds
  42d9b1fd3483ecf31b1e9845c9aa088d1fda2a3982f7e376126fdcd2c2664201  rxe_slice/rxe_slice.lef
  625d1373fe3795c77b6c9e112842db654709ede5fba7bd32b86090e6e0a1f728  rxe_slice/rxe_slice.v
  1ee0bcbd538ffe4a636bddf1b5dbed67eb51b792d5fa33165ad27f54a66b766d  rxe_slice/rxe_slice_SS.lib
  aaf5d50fd5e57854152f45824c65b5cf1ceb7878c6d050840a9d73d460e64301  rxe_slice/rxe_slice_SS.spef
  ec190c3228e017a595e5bdbe8c31a9683e60c2fb34e448f7f7157a9594a4bbb8  rxe_slice/rxe_slice_func_SS.sdc
  5363a0e90d122b50b9a009c2a5e34256b0eb87d5c803b522e68b870b0faef3dd  rxe_slice/rxe_slice_shift_SS.sdc
  30a1c0767c4be2512a6b073bc24db78cb58e36e3ffccfff384d69e015c7dc1d3  rxe_slice/rxe_slice_TT.lib
  aaf5d50fd5e57854152f45824c65b5cf1ceb7878c6d050840a9d73d460e64301  rxe_slice/rxe_slice_TT.spef
  e3b6eda9b8ed006aa8e12fa33316efeba9ce146574bce1e9f9dc6f3719de0a2e  rxe_slice/rxe_slice_func_TT.sdc
  5397786e65c7042500b3bd3f616d39852704e53014d73c150d53f282ddce7f30  rxe_slice/rxe_slice_shift_TT.sdc
  607345edcde2127d8eefdfac13f95b1fefd43a655ba2a7b8235583f707b642f4  rxe_slice/rxe_slice_FF.lib
  aaf5d50fd5e57854152f45824c65b5cf1ceb7878c6d050840a9d73d460e64301  rxe_slice/rxe_slice_FF.spef
  b701337c679dabeed349324d68d38cf780b2c24ca3357caae81dd4f9d3955b9b  rxe_slice/rxe_slice_func_FF.sdc
  88e4c2ee83f41bc6b99a634d7290528ddced72681d276a94c9dbf584277afca7  rxe_slice/rxe_slice_shift_FF.sdc
  9e350d1c1c06c50c311fd56d9260027ff9a69978711aefeb3692828ec7cc4378  rxe_top/rxe_top.gds
  f897beb0263d7288a84344f8e0974e23d0b65dd83867ede634f7599afc6eca33  rxe_top/rxe_top.lef
  e5e86e420c260d883305e1ca427957ae1ee3447e541f2fc667e3782e0d256a93  rxe_top/rxe_top.v
  5efa23a69089cb5fbefb87f491191c19d7ecf41286d888b1af91e24cd4dd651a  rxe_top/rxe_top_SS.lib
  65f1cb51daf1da101d28df4d64c3a1c76ae1af1d0bdef07f51ed027eb7cbfd8b  rxe_top/rxe_top_SS.spef
  a311606f37140186aa2fe0b436f75e370ca104ae851cfe95d2fd269a70d471d5  rxe_top/rxe_top_func_SS.sdc
  f7069a52eedd98d5c48d295740da7fde4e4ca8bbade04fb27f6eec6ab1b1e99b  rxe_top/rxe_top_shift_SS.sdc
  f39ae939cc16d51cdaec107587819124dfabc67d1f21c38cfe870d5aa41f2378  rxe_top/rxe_top_TT.lib
  65f1cb51daf1da101d28df4d64c3a1c76ae1af1d0bdef07f51ed027eb7cbfd8b  rxe_top/rxe_top_TT.spef
  28d605e51d7dc522f434e10ab4c99fcd174ec41c2217acebe08a1e4637ff1624  rxe_top/rxe_top_func_TT.sdc
  26e2499a6784e8bb11a54a97baa8d5b9071e895fe7b3fde64cd31b63b96e8f9a  rxe_top/rxe_top_shift_TT.sdc
  995f4857132bd7d54617e8ba9581ffdb0ccefbf8186fdf29dfa23f24798572e3  rxe_top/rxe_top_FF.lib
  65f1cb51daf1da101d28df4d64c3a1c76ae1af1d0bdef07f51ed027eb7cbfd8b  rxe_top/rxe_top_FF.spef
  c622d1b0877656676f6379c42e5bd058228cb3a6edc8f5228b4ff381cf74de38  rxe_top/rxe_top_func_FF.sdc
  dba0af0f09c8cac7413ca2152122170c1ac1811169f6429bd1315e4f1d776680  rxe_top/rxe_top_shift_FF.sdc
  7fea7675954914a152989f6c052aee9b8b26e8500816a5111e4425104c01ba2c  rxe_top/sensor/rxe_sensor.lef
  cd269defe28ccf9d525277cc7b34f26e65a5790e187cacca8a3a6d09a33412ea  rxe_top/sensor/rxe_sensor.gds
  926791e0f3903290538ecafd96c2426374b2f2a01313aba2aa0d1150daec4f59  rxe_top/sensor/rxe_sensor_model.sv
  0acb5c9bc751f4bc7d5ff891ff42c3360e55d7c874c070815a772d90a3ecdf84  rxe_top/sensor/rxe_sensor_SS.lib
  a045f1010d659c944baba8a266cb5f56996b60c87d0d5b29e5becbecd1abffee  rxe_top/sensor/rxe_sensor_TT.lib
  92ba29dddd987c412ed2b4e325eea6c7ea784ef7390dc4e4a2b3502f95c71368  rxe_top/sensor/rxe_sensor_FF.lib

Release 1.0
-----------

``make handoff`` ran after the release run of commit 25d24dc (runs, release
1.0 record), in that run's clean clone and build folder, at 2 threads, on
the release run's final layouts, into ``build/handoff``. The table below is
written by ``scripts/handoff_table.py`` from ``readback.txt``.

Method
~~~~~~

``make handoff`` writes each level's views from its final layout into one
folder a level, then reads every level back into OpenSTA, one mode and
corner a session: the netlist, the Liberty of the cells, the SRAMs, the
sensor and the partitions' hand-off views, the level's SPEF and one
hand-off SDC. Each session runs ``check_setup`` and reports slack, which is
held to that of the project's own constraints on the same layout (read in
OpenROAD while the hand-off SDC is written).

The project's constraints count the port delays from the clock's arrival at
the register nearest the mean arrival, through a procedure that the sign-off
command provides. The hand-off SDC holds that arrival as numbers instead, one
file a mode and corner. OpenSTA takes the reference pin's late arrival for a maximum delay and
its early arrival for a minimum one, and an output's delay counts back from
it, so the numbers are written the same way. Slack then came out equal to the
project's constraints in every session.

The kit's clock gates carry a condition on their clock arc (ENA or SE at 1)
under which OpenSTA passes no edge. In shift, with ``scan_en`` held high, the
registers behind the gates were then unclocked (16,350 unconstrained endpoints
in the slice at SS). The timer sessions read a copy of the sequential
libraries without that condition, as sign-off does.

Outcome
~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - findings
     - unannotated nets
     - setup WNS (ps)
     - hold WNS (ps)
     - same as the constraints
   * - ``rxe_parser``
     - func
     - SS
     - 0
     - 0
     - 33.608
     - 19.340
     - same
   * - ``rxe_parser``
     - func
     - TT
     - 0
     - 0
     - 113.722
     - 15.944
     - same
   * - ``rxe_parser``
     - func
     - FF
     - 0
     - 0
     - 153.931
     - 11.510
     - same
   * - ``rxe_parser``
     - shift
     - SS
     - 0
     - 0
     - 3736.885
     - 19.340
     - same
   * - ``rxe_parser``
     - shift
     - TT
     - 0
     - 0
     - 3820.625
     - 15.944
     - same
   * - ``rxe_parser``
     - shift
     - FF
     - 0
     - 0
     - 3867.166
     - 11.510
     - same
   * - ``rxe_slice``
     - func
     - SS
     - 0
     - 0
     - 12.038
     - 37.536
     - same
   * - ``rxe_slice``
     - func
     - TT
     - 0
     - 0
     - 96.536
     - 27.427
     - same
   * - ``rxe_slice``
     - func
     - FF
     - 0
     - 0
     - 135.053
     - 15.931
     - same
   * - ``rxe_slice``
     - shift
     - SS
     - 0
     - 0
     - 3731.690
     - 37.536
     - same
   * - ``rxe_slice``
     - shift
     - TT
     - 0
     - 0
     - 3819.631
     - 27.427
     - same
   * - ``rxe_slice``
     - shift
     - FF
     - 0
     - 0
     - 3864.986
     - 15.931
     - same
   * - ``rxe_top``
     - func
     - SS
     - 0
     - 0
     - 3.218
     - 18.388
     - same
   * - ``rxe_top``
     - func
     - TT
     - 0
     - 0
     - 102.191
     - 13.775
     - same
   * - ``rxe_top``
     - func
     - FF
     - 0
     - 0
     - 138.033
     - 9.314
     - same
   * - ``rxe_top``
     - shift
     - SS
     - 0
     - 0
     - 654.038
     - 18.388
     - same
   * - ``rxe_top``
     - shift
     - TT
     - 0
     - 0
     - 673.374
     - 13.775
     - same
   * - ``rxe_top``
     - shift
     - FF
     - 0
     - 0
     - 683.434
     - 9.314
     - same

``rxe_parser``: PASS.

``rxe_slice``: PASS.

``rxe_top``: PASS.

Every level passed in both modes at SS, TT and FF. At the top, ``check_setup``
reports the reset pin without an input delay and the reset synchronizer's
first stage without a clocked path, in every session. The constraints bound
``rst_n`` by a maximum delay alone, as their written reason says, and the
read-back accepts exactly these two. The top's GDS holds the parser, the
slice and the sensor with their shapes. The end of ``readback.txt``::

  rxe_top: There is 1 input port missing set_input_delay.
  rxe_top: There is 1 unconstrained endpoint.
  Documented and accepted: rxe_top:rst_n rxe_top:u_reset_sync.u_sync.first_stage$_DFF_P_/D (the asynchronous reset pin and the synchronizer's first stage)
  gds: rxe_parser 1339068 shapes
  gds: rxe_slice 773153 shapes
  gds: rxe_sensor 76 shapes

  Outcome
    rxe_parser PASS
    rxe_slice PASS
    rxe_top PASS

The read-back was also run on a copy of the slice's folder with three faults:
the command ports' delays taken out of the func SDC at SS, the project's setup
figure at TT raised by 5 ps, and the sensor's GDS in place of the slice's. It
failed with 254 findings at SS, slack that differed at TT and a GDS whose top
cell was ``rxe_sensor``.

The fault test was repeated on a copy of the release run's slice folder with
the same three faults, read back alone (``READBACK_LEVELS=rxe_slice``). It
ended with exit status 1::

  rxe_slice  func  SS          254           0     12.038        0.000     37.536        0.000 same
  rxe_slice  func  TT            0           0     96.536        0.000     27.427        0.000 differ
  rxe_slice: There are 125 unconstrained endpoints.
  rxe_slice: There are 129 input ports missing set_input_delay.
  gds: top cells rxe_sensor, not rxe_slice
    rxe_slice FAIL 2 sessions with warnings, unannotated nets or other slack, GDS check failed

The slack is that of the flow's extraction, which every hand-off SPEF holds.
Sign-off extracts on its own: for the same layouts it read the figures in the
release 1.0 record: setup at SS +6.2 ps at the top against +3.2 ps
here, and hold at FF +5.7 ps (top), +9.2 ps (parser) and +14.6 ps (slice)
against +9.3, +11.5 and +15.9 ps here.

The run took 25 minutes at 2 threads, 10 of them for the read-back. Every
file but the GDS files has the checksum of the closing run's hand-off of
the same layouts, and the GDS files differ only in the dates of their
records.

Not checked
~~~~~~~~~~~

The LEF abstracts are not read back beyond their use by the top's views. The
SRAMs have no layout, so their GDS cells are empty. The sensor's GDS abstract
carries its write time, so its checksum changes with every run. The timing
model of the top leaves out the exceptions with ``-to`` (the scan outputs'
multicycle in func), so it is tighter there than the constraints.

Checksums
~~~~~~~~~

The SHA-256 of every file, as ``readback.txt`` lists them::

  43552a071c4951785ac163aed75a9c4b5992d3c8680a619870e34a5c55b504d1  rxe_parser/rxe_parser.gds
  4cde5e385947971b78150252cef38a9f27e126747568bc7c6084fd86ec207c83  rxe_parser/rxe_parser.lef
  c8f399bb55b671ba05250e5f0822ee329c2e459e9f4127cfbac338ef74d75b91  rxe_parser/rxe_parser.v
  75cbb194b86174da949358da14402452c5792387b67408ffbd2e8adf084d7244  rxe_parser/rxe_parser_SS.lib
  799ec76934df397abbe56b8165789d39e751363bf52d2be50eb44ee089cef802  rxe_parser/rxe_parser_SS.spef
  b223353530e575435d8c4182f3d80bf1c1592ed195cc40ebcd1157f7a130af91  rxe_parser/rxe_parser_func_SS.sdc
  f7aa61540041b96d77a4d61e779780ce0034ade0a668ee3ad4c1c7a19556690f  rxe_parser/rxe_parser_shift_SS.sdc
  11476d780a9a738222d8238d43a7cabf9944b0c5c225404f5547633bf189a53c  rxe_parser/rxe_parser_TT.lib
  799ec76934df397abbe56b8165789d39e751363bf52d2be50eb44ee089cef802  rxe_parser/rxe_parser_TT.spef
  dc73c69f5e3da9666e2d0f918cf2449bc14416c0000833502d4e35802779b737  rxe_parser/rxe_parser_func_TT.sdc
  27a0dd368a3c91ccc4f07fcb3fc8ccf0b8b3ede100a596355923418a657e0371  rxe_parser/rxe_parser_shift_TT.sdc
  43adb2401c7b2381aac7d78fb958f7aca423e56efcfbe69709c11bc532288925  rxe_parser/rxe_parser_FF.lib
  799ec76934df397abbe56b8165789d39e751363bf52d2be50eb44ee089cef802  rxe_parser/rxe_parser_FF.spef
  8a1472bf310032e1e4805ff9d077f806e5489c498e8bb3f35a2748e4f632f017  rxe_parser/rxe_parser_func_FF.sdc
  d3d451fe5e80c40ba77d3ae5d14db14b0cf5abff6a7cbb8e600612d29ac077d8  rxe_parser/rxe_parser_shift_FF.sdc
  56d7ea58e7872dbeedbc17a63c7b075a2e32088e027d21eeb31fbc8faffe0e5c  rxe_slice/rxe_slice.gds
  42d9b1fd3483ecf31b1e9845c9aa088d1fda2a3982f7e376126fdcd2c2664201  rxe_slice/rxe_slice.lef
  625d1373fe3795c77b6c9e112842db654709ede5fba7bd32b86090e6e0a1f728  rxe_slice/rxe_slice.v
  1ee0bcbd538ffe4a636bddf1b5dbed67eb51b792d5fa33165ad27f54a66b766d  rxe_slice/rxe_slice_SS.lib
  aaf5d50fd5e57854152f45824c65b5cf1ceb7878c6d050840a9d73d460e64301  rxe_slice/rxe_slice_SS.spef
  ec190c3228e017a595e5bdbe8c31a9683e60c2fb34e448f7f7157a9594a4bbb8  rxe_slice/rxe_slice_func_SS.sdc
  5363a0e90d122b50b9a009c2a5e34256b0eb87d5c803b522e68b870b0faef3dd  rxe_slice/rxe_slice_shift_SS.sdc
  30a1c0767c4be2512a6b073bc24db78cb58e36e3ffccfff384d69e015c7dc1d3  rxe_slice/rxe_slice_TT.lib
  aaf5d50fd5e57854152f45824c65b5cf1ceb7878c6d050840a9d73d460e64301  rxe_slice/rxe_slice_TT.spef
  e3b6eda9b8ed006aa8e12fa33316efeba9ce146574bce1e9f9dc6f3719de0a2e  rxe_slice/rxe_slice_func_TT.sdc
  5397786e65c7042500b3bd3f616d39852704e53014d73c150d53f282ddce7f30  rxe_slice/rxe_slice_shift_TT.sdc
  607345edcde2127d8eefdfac13f95b1fefd43a655ba2a7b8235583f707b642f4  rxe_slice/rxe_slice_FF.lib
  aaf5d50fd5e57854152f45824c65b5cf1ceb7878c6d050840a9d73d460e64301  rxe_slice/rxe_slice_FF.spef
  b701337c679dabeed349324d68d38cf780b2c24ca3357caae81dd4f9d3955b9b  rxe_slice/rxe_slice_func_FF.sdc
  88e4c2ee83f41bc6b99a634d7290528ddced72681d276a94c9dbf584277afca7  rxe_slice/rxe_slice_shift_FF.sdc
  716324b1f0a2fe8bb834a042883626dc763d5d6942301ff4ce60d6e5bfe100d7  rxe_top/rxe_top.gds
  f6f533465af2e2ab97efc97ac416006d2a0de4683bd3ff725c46f7cec9bc4d65  rxe_top/rxe_top.lef
  03ffb9035e280712d4319cda21b48cf814e4298ca0fca31ce2ed5ad021b619ae  rxe_top/rxe_top.v
  f3e7b45bda473e615f1a623028a74e84997025d28b3977b7bd15dd5026c3421b  rxe_top/rxe_top_SS.lib
  45962398c153122e2d1a9f234a24f79c181efb0927a7e11ba09072f2d7b05a10  rxe_top/rxe_top_SS.spef
  790b0a7c27beabab76e98d645bf60f622e24f9deec1febbcf20dd79a3d524502  rxe_top/rxe_top_func_SS.sdc
  10d36fdfcf6a640ce7b0c04ce791040d2bd49424f23cff47899092d759f00b31  rxe_top/rxe_top_shift_SS.sdc
  3e12e2412ea659c5fcfdd42b157f588b07556aec02b931d6522453a6a283d89c  rxe_top/rxe_top_TT.lib
  45962398c153122e2d1a9f234a24f79c181efb0927a7e11ba09072f2d7b05a10  rxe_top/rxe_top_TT.spef
  8c902fec6c2d708e6fef1c9c494abeda2676bac6018bddfd3aa16ae86f1ddae8  rxe_top/rxe_top_func_TT.sdc
  58a42c51648c400e1788946d35fb08be524e50d3f3707bb906c452ca0c3e8a78  rxe_top/rxe_top_shift_TT.sdc
  95a7b4a928c73dc80c6acc56430d2d0e8badc0b77e2be32182083432ac3c691b  rxe_top/rxe_top_FF.lib
  45962398c153122e2d1a9f234a24f79c181efb0927a7e11ba09072f2d7b05a10  rxe_top/rxe_top_FF.spef
  c0ec57fb6e7ea716f0bb0fbeeca7872c97af6c8feae2b6090dcc74e4d3b5f485  rxe_top/rxe_top_func_FF.sdc
  5bc159894d1c6b2e4c3eeb31aa22873ef3d0d2e510a8200f852e97502e60581a  rxe_top/rxe_top_shift_FF.sdc
  7fea7675954914a152989f6c052aee9b8b26e8500816a5111e4425104c01ba2c  rxe_top/sensor/rxe_sensor.lef
  700fe5564ebfd64df70decb6e0ac5528577797045fd75e86913f93bcfc32c2b5  rxe_top/sensor/rxe_sensor.gds
  926791e0f3903290538ecafd96c2426374b2f2a01313aba2aa0d1150daec4f59  rxe_top/sensor/rxe_sensor_model.sv
  0acb5c9bc751f4bc7d5ff891ff42c3360e55d7c874c070815a772d90a3ecdf84  rxe_top/sensor/rxe_sensor_SS.lib
  a045f1010d659c944baba8a266cb5f56996b60c87d0d5b29e5becbecd1abffee  rxe_top/sensor/rxe_sensor_TT.lib
  92ba29dddd987c412ed2b4e325eea6c7ea784ef7390dc4e4a2b3502f95c71368  rxe_top/sensor/rxe_sensor_FF.lib
