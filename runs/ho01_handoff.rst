ho01: hand-off views from a clean build of the release
======================================================

After ``make signoff`` had rebuilt both levels in a clean clone of the release
commit f3ae6a1 (run cs02), ``make handoff`` wrote the views below into
``build/handoff`` in 11 seconds. Every file comes from that build, whose GDS
and netlists equal byte for byte those that ps07 and ts06 signed off.
``doc/integration.rst`` (Hand-off views) says how each is made.

=============================================  =============
File                                           Bytes
=============================================  =============
``auklet_wdec.bist.sdc``                                  82
``auklet_wdec.func.sdc``                                  82
``auklet_wdec.gds``                              173,798,940
``auklet_wdec.lef``                                  240,966
``auklet_wdec.sdc``                                    3,205
``auklet_wdec.shift.sdc``                                 83
``auklet_wdec.spef``                              58,118,941
``auklet_wdec.v``                                  4,001,345
``auklet_wdec_fast.lib``                           3,145,812
``auklet_wdec_slow.lib``                           3,105,953
``auklet_wdec_typical.lib``                        3,188,560
``integration.rst``                                   23,116
``interface.rst``                                     15,934
``scan_map.rst``                                      19,847
``wdec_partition/wdec_partition.bist.sdc``                85
``wdec_partition/wdec_partition.func.sdc``                85
``wdec_partition/wdec_partition.gds``             90,986,536
``wdec_partition/wdec_partition.lef``                 66,629
``wdec_partition/wdec_partition.sdc``                  2,766
``wdec_partition/wdec_partition.shift.sdc``               86
``wdec_partition/wdec_partition.spef``            85,065,382
``wdec_partition/wdec_partition.v``                7,705,008
``wdec_partition/wdec_partition_fast.lib``         1,145,283
``wdec_partition/wdec_partition_slow.lib``         1,144,859
``wdec_partition/wdec_partition_typical.lib``      1,140,088
=============================================  =============

The mode constraints read the shared file of their level from their own
folder, and the shared file reads the sign-off command's SDC helper, so they
are read where that command is installed. The table macro has no layout of
its own in either GDS.
