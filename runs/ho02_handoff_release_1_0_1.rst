ho02: hand-off of release 1.0.1 from a clean clone
==================================================

After ``make signoff`` (run cs03) in the clean clone of the release commit
40bf8ae, ``make handoff THREADS=8`` wrote the hand-off folder in 7 seconds,
since the shift views and the arrival tables were already built by the
hand-off check of cs03. It regenerated the constraints of both levels:

.. code-block:: text

    pass handoff-sdc/auklet_wdec: ..., reference u_west_in.entry_select[1][7]$_DFFE_PP_/CLK,
         offsets -1.203/-0.923 ps, residual at most 0.021 ps
    pass handoff-sdc/wdec_partition: ..., reference g_lane[0].u_lane.g_context[1].u_context.active$_SDFFE_PP0P_/CLK,
         offsets -5.066/-5.027 ps, residual at most 0.354 ps
    pass manifest: 29 files in build/handoff/MANIFEST.txt

The manifest that it wrote, as ``build/handoff/MANIFEST.txt``:

.. code-block:: text

    Auklet-WDEC hand-off

    commit  40bf8ae10c5a9fac98963e55ce3270974959a553
    build   /var/cache/wdec/rel101
    layout  wdec_partition/final.def  sha256 821e2584e8b7e54eeeb208e8ea71793e14aef45b7e5d950e5e3d3325a425bb7a
    layout  auklet_wdec/final.def  sha256 c809c1a286f34b0076ae8fcbeb3b63aebf26d737ee406a64ea11ee2596108a07

           bytes  sha256                                                            file
            3497  aa373d588d6bd131fd40514e6beb2cd2604ee902950c78c51df3c4944cfb621a  auklet_wdec.bist.sdc
            3497  c3ab3c56afbbb071ca283d6857bfb2a48a2b95144d998c81f233c9dbcd2a609b  auklet_wdec.func.sdc
       173798940  829f0732502cdfee43f0b29482694dc04f5742e4bb00c02f6eb9c5f3860b40b8  auklet_wdec.gds
          240966  f918dcb0210c36ffb6740bc0993e94241721f7041c60f776156d477f6237e87c  auklet_wdec.lef
            3159  9adff2b8d128a6d931ad2cd5e8c352c0ef43c81c176c38b4a4929edc827bc79a  auklet_wdec.shift.sdc
        58118941  4e9a7b9449a9a7dfd8d71ddc38b6ea36c82fc17acde4215ae7be39ea7cee1970  auklet_wdec.spef
         4001345  ab2bad77064e91cc594009b9234939a8dcdca651f17f0b1d6d929c86d20d55b7  auklet_wdec.v
         3145812  af7584f0b86b6891d1db25bf29d3980bf926cc90162ef87abb8e8c93f7a9055a  auklet_wdec_fast.lib
         3265741  2f154acbcb45ddb62dd38d76a47bd22331598be8dc9cd239cfb0a97218d6e0e3  auklet_wdec_shift_fast.lib
         3229286  c14750628175593023450371da6ecf9f1c3aa7e70ae18eb2ac1cb0441ea5ea34  auklet_wdec_shift_slow.lib
         3310790  03d96abe6613379cd4c4efcc4a0c807e65d1105d1a9e230f5f94679cd29d3caa  auklet_wdec_shift_typical.lib
         3105953  11d4f94ce0b9a2b66a4529f5bd17c3a2ff1b12833b959330a564bbc6f512aaf9  auklet_wdec_slow.lib
         3188560  55cac261a9e2a80cf12e1cdeb555f8e23c5c336f7d61592c61c9a042df560f23  auklet_wdec_typical.lib
           30781  713f7e1f2099b41f55ace2cfe05d5b1e3e61bfe826f87b320c543cc19ec80802  integration.rst
           15934  e82b04b2bb8822e5b247f208e91fefcf0e40c0836a3758c3a9aa8494b3204772  interface.rst
           19847  ff7bb5747fee49c223d225373daeaa9f94443d6aa271c3c0d2d6af66bd92fec7  scan_map.rst
            3281  c85cf7945f5e5896dfda0a29029e50ba0edacef16ce8c11a8391e7a92fb6e2d8  wdec_partition/wdec_partition.bist.sdc
            3281  ba7a45ba88e4b0c89218a9379c2e1c993ebd9c49f178fc981da9ac2e9727e5af  wdec_partition/wdec_partition.func.sdc
        90986536  508f8607a810c07ddcc2c8b0a62161459a1b452422f517211ae61cd9a1f56b0d  wdec_partition/wdec_partition.gds
           66629  c12dca9e33fa0bdfb61b5e6f96544fd6c0a05a496c60068d2c74bef58e4a5a26  wdec_partition/wdec_partition.lef
            3265  8b824d9f5c07f342257faba0179c308401a2c52d7e11587b7c66d136d248c267  wdec_partition/wdec_partition.shift.sdc
        85065382  11ccbd7dfce2fa2dfbfce9894b3634f5edd74eec3f712278f2c6cad53b4e0382  wdec_partition/wdec_partition.spef
         7705008  7e66a73235e97f7ce6e68e26038180caaaa2241e84efa8d90b4aeb9142f3c48e  wdec_partition/wdec_partition.v
         1145283  1e93e380c07d5fcf99adf4eb04bc643c7f0266f5b87437a9b1d63f87a4d78d45  wdec_partition/wdec_partition_fast.lib
         1145236  40f6fcf66de7f2f2d7157e2be5755c775e4743541bacb51798a94668269fa62d  wdec_partition/wdec_partition_shift_fast.lib
         1144841  3745a73fff1f4486adfee59e354aa3c06099f4dab7ced97b7843764725f28802  wdec_partition/wdec_partition_shift_slow.lib
         1140078  2519dd9c3ee3de8b004b683433d53a5a3afe0ea1451f5479200a5c2dc2f849d8  wdec_partition/wdec_partition_shift_typical.lib
         1144859  60b4fca9d2b5efc659d464515d73961c3031df9b1d3f4ea08d7bf9b5b4c56f8c  wdec_partition/wdec_partition_slow.lib
         1140088  23e53d288bc8943c252ed2cf23eaa98b1ac24bcaa7899977f22894b4678bc81a  wdec_partition/wdec_partition_typical.lib

Compared with the hand-off folder that release 1.0's clean build wrote (run
ho01), every GDS, LEF, netlist, SPEF and ``func`` view, ``interface.rst`` and
``scan_map.rst`` has the same SHA-256. The constraint files, the shift
views, ``integration.rst`` and the manifest are new or changed, and the
shared constraint files ``auklet_wdec.sdc`` and ``wdec_partition.sdc`` of
release 1.0 are no longer handed off. The commit has no uncommitted changes,
and the build folder is the target of the clone's ``build`` link.
