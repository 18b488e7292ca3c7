==========================================
Hand-off files of release 1.1 (run m4)
==========================================

``make handoff`` was run on run m4's build (clean clone of commit 5da2ca9,
release bars), in that clone. It writes
``build/handoff/REVISION/LEVEL/`` for the three revisions and both levels,
ten files each, and ``build/handoff/SHA256SUMS`` over all 60:

=====================  ================================================
File                   Content
=====================  ================================================
``LEVEL.gds``          the merged layout (the top with its partitions)
``LEVEL.lef``          abstract for placement at the next level
``LEVEL_slow.lib``     timing view at SS, 0.63 V, 100 C
``LEVEL_fast.lib``     timing view at FF
``LEVEL_typical.lib``  timing view at TT
``LEVEL.v``            final netlist, without taps, fillers and end caps
``LEVEL.spef``         extracted parasitics of the final layout
``LEVEL_func.sdc``     stand-alone constraints, functional mode
``LEVEL_shift.sdc``    stand-alone constraints, scan shift
``LEVEL.pins``         pin order: edge, order, layer and position
=====================  ================================================

Each timing view was written in a session of its own corner, from the
constraints without their driving cells. Each SDC was written out from a
timing session in which the level's constraints had been read, and sources
nothing. The revisions share files where they share a layout: ``eco_b``
holds the base partition, and ``eco_a`` the base top's netlist, SPEF and
SDC, with its GDS and views made with the ECO-a partition.

The list below is ``SHA256SUMS`` as the target wrote it (generated; not
edited):

::

   caa3b8308fe4bc7241f65daac8d3478216598270cc0d7904f025585e6290db56  ./base/rip_part/rip_part.gds
   8926984ee15a00f5e08bf724e929d825690d866a6aca8871b2b4412fd9db0288  ./base/rip_part/rip_part.lef
   7b09ad86027988685c4920c9ed2f5fa30267f59f9f9e64151a93f87acde4d67f  ./base/rip_part/rip_part.pins
   eaeaae470058602754c93e0ee64c910b7ba440bdf989acbe79dae2d018e1c3cf  ./base/rip_part/rip_part.spef
   86d36fa379baf79703466e3d00fd94d68db1799386a4a730038103c8dda1bd15  ./base/rip_part/rip_part.v
   5b2cdec3be8a1dc69103682b197c625a3a8733c03523b4852cd6fe1f9fe9a844  ./base/rip_part/rip_part_fast.lib
   15cd476c164a7b0d6d1211fba104367fa182d38a549ec44bec8709940c655f19  ./base/rip_part/rip_part_func.sdc
   5df985bb5be6d003051564f41b8d13a12a18cfec4ccd6c41c63e1e7cf63ef27e  ./base/rip_part/rip_part_shift.sdc
   eefc544cd2035d862bb0cf6c074af3491f26fa37386b871d8bd08f88dccb47be  ./base/rip_part/rip_part_slow.lib
   93764bc7ba01e251129b2b97a8d63837199d0308b8fce5907577614238520e9f  ./base/rip_part/rip_part_typical.lib
   450a79130fea70726d0a223680adfde630ff42c2c7f44ec89baa7f95562a78e3  ./base/rip_top/rip_top.gds
   b88d2c04dbc3e18926d34a4dd18429532e8ed7684387c19ab88eca5a98ccf27f  ./base/rip_top/rip_top.lef
   c80d5aaf1ef5878e6d6cae6ecca42f5f35ddc820d5e4f269c74aea7aadd6d171  ./base/rip_top/rip_top.pins
   ce007a4a7e0bf69b955b85b327315e7b76997a0872ec2a717b5b222100fd86e7  ./base/rip_top/rip_top.spef
   98a6f0ae81770e9ae0d7566ce2385b938a285f26b90f5b58d2cdd9b739d01fbd  ./base/rip_top/rip_top.v
   a16aebd3ac12a09b7b3aabc6ab30980755f6ca03480acd324777da27cfc2fc7d  ./base/rip_top/rip_top_fast.lib
   f0ca82b89cc3ac23fd5f32caead168c458821ea33e3f52ec6a6fb2f2c4b30a1b  ./base/rip_top/rip_top_func.sdc
   00d1c06865ef8f9cb43089cdffcd17d44f62c62493992ec1758ff2c63b01ac04  ./base/rip_top/rip_top_shift.sdc
   a9eae23cee52935522bbc7da1385443d8ff5b3a41d3c617e4fc248bfbfa3e549  ./base/rip_top/rip_top_slow.lib
   0f2b6252e9a21e92433a1c7e98de86603485cc216ddca5827ad410bb2b02fbc9  ./base/rip_top/rip_top_typical.lib
   259d9a7af42ec792d000134b23bab0b1ff6c9e23929d6668a071957affddef43  ./eco_a/rip_part/rip_part.gds
   8926984ee15a00f5e08bf724e929d825690d866a6aca8871b2b4412fd9db0288  ./eco_a/rip_part/rip_part.lef
   8f7fe9093e5ec0f5e5bab95cb034d6005ed3f88dd47c64c05a4c292ddb2dc8ff  ./eco_a/rip_part/rip_part.pins
   2859c93b481ed91cc676a37ba28c5ead7a15174913aa13cfcc41c1b92b343063  ./eco_a/rip_part/rip_part.spef
   8e14199251bf620551a81a629942ecd6c226b71b515d8aa5097df683b7d3eb41  ./eco_a/rip_part/rip_part.v
   e08a6ee547c0d8e8983e1790768b0d2c414b274173c304fcb386bdc9bb273a1d  ./eco_a/rip_part/rip_part_fast.lib
   45e715b8f90e4883c9f0d909448f797371616ce6468e1cbf547d6e527f57e9f8  ./eco_a/rip_part/rip_part_func.sdc
   0d77fe69c7d490c756e52733ff10ec2405e66ac923dce41eae8b3eb805c18ae1  ./eco_a/rip_part/rip_part_shift.sdc
   3be468d4a025382894f3de154f3ebdd4cd3aaa8c54e07c21363ab37ed904ad63  ./eco_a/rip_part/rip_part_slow.lib
   f71d4a7bd6d5e1bb9cc4795e7c997b339e43e584cddc9e044a35f09b3fd08d03  ./eco_a/rip_part/rip_part_typical.lib
   355a6614075a6675a66cbcb72decf79ff94af8d636a0f7f42ed10adde70c0d1e  ./eco_a/rip_top/rip_top.gds
   b88d2c04dbc3e18926d34a4dd18429532e8ed7684387c19ab88eca5a98ccf27f  ./eco_a/rip_top/rip_top.lef
   c80d5aaf1ef5878e6d6cae6ecca42f5f35ddc820d5e4f269c74aea7aadd6d171  ./eco_a/rip_top/rip_top.pins
   ce007a4a7e0bf69b955b85b327315e7b76997a0872ec2a717b5b222100fd86e7  ./eco_a/rip_top/rip_top.spef
   98a6f0ae81770e9ae0d7566ce2385b938a285f26b90f5b58d2cdd9b739d01fbd  ./eco_a/rip_top/rip_top.v
   b71ea315ac47204c268227d8af3c6c3386fa2b4f09c35002f8163019ee7237bf  ./eco_a/rip_top/rip_top_fast.lib
   f0ca82b89cc3ac23fd5f32caead168c458821ea33e3f52ec6a6fb2f2c4b30a1b  ./eco_a/rip_top/rip_top_func.sdc
   00d1c06865ef8f9cb43089cdffcd17d44f62c62493992ec1758ff2c63b01ac04  ./eco_a/rip_top/rip_top_shift.sdc
   d95d2743409dbd6ecb2ddbba682cea0cfcabb6f3ef4077e5619a00a0d287a8e9  ./eco_a/rip_top/rip_top_slow.lib
   4479a1386f5db75beb8b0f9c4a25c0a51c181170b665aa87c74c6d896b1a4e0d  ./eco_a/rip_top/rip_top_typical.lib
   caa3b8308fe4bc7241f65daac8d3478216598270cc0d7904f025585e6290db56  ./eco_b/rip_part/rip_part.gds
   8926984ee15a00f5e08bf724e929d825690d866a6aca8871b2b4412fd9db0288  ./eco_b/rip_part/rip_part.lef
   7b09ad86027988685c4920c9ed2f5fa30267f59f9f9e64151a93f87acde4d67f  ./eco_b/rip_part/rip_part.pins
   eaeaae470058602754c93e0ee64c910b7ba440bdf989acbe79dae2d018e1c3cf  ./eco_b/rip_part/rip_part.spef
   86d36fa379baf79703466e3d00fd94d68db1799386a4a730038103c8dda1bd15  ./eco_b/rip_part/rip_part.v
   5b2cdec3be8a1dc69103682b197c625a3a8733c03523b4852cd6fe1f9fe9a844  ./eco_b/rip_part/rip_part_fast.lib
   15cd476c164a7b0d6d1211fba104367fa182d38a549ec44bec8709940c655f19  ./eco_b/rip_part/rip_part_func.sdc
   5df985bb5be6d003051564f41b8d13a12a18cfec4ccd6c41c63e1e7cf63ef27e  ./eco_b/rip_part/rip_part_shift.sdc
   eefc544cd2035d862bb0cf6c074af3491f26fa37386b871d8bd08f88dccb47be  ./eco_b/rip_part/rip_part_slow.lib
   93764bc7ba01e251129b2b97a8d63837199d0308b8fce5907577614238520e9f  ./eco_b/rip_part/rip_part_typical.lib
   bdf831acca7dec8a0b00f0124fa5e57bf6289ef8f56f7864b155fb7b298b02bd  ./eco_b/rip_top/rip_top.gds
   b88d2c04dbc3e18926d34a4dd18429532e8ed7684387c19ab88eca5a98ccf27f  ./eco_b/rip_top/rip_top.lef
   c799a39ce095ead664fc615a5823678c337f66d94097e903dd1d9fd12f5d7968  ./eco_b/rip_top/rip_top.pins
   8c91cb8fac707df1d5ff7901708d93106bcb60dd60a1418c0dd0a57416a632ef  ./eco_b/rip_top/rip_top.spef
   8cb3ac25bcdce3472a813e1c4c85ecab0b06e9f2dda17fec2fdb237241d8f9e1  ./eco_b/rip_top/rip_top.v
   85768a5e7b3fa4c32cc23d7c8f8c707bfabe58f956737e5ac9efaba2207d3f38  ./eco_b/rip_top/rip_top_fast.lib
   348948cf6cf77b91ef0a75cba260ce44d5de135f2b26b9aa67c51c2d6d4723d6  ./eco_b/rip_top/rip_top_func.sdc
   c91129b97460fcd3d242232eb4a90f1f8b0257ef4f3550e89397209c6d5926d4  ./eco_b/rip_top/rip_top_shift.sdc
   941f052739cc75a9d8ab67ec21a826d12696dcca4bfcfde61ef5595b1c81a883  ./eco_b/rip_top/rip_top_slow.lib
   a2e686ee0ac458498b893d3e4b75406430902ad3efd219bc46b8e15affddabee  ./eco_b/rip_top/rip_top_typical.lib
