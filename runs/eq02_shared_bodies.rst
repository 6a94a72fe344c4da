eq02: four-lane netlists from the shared bodies
============================  ================================  =========
Netlist                       MD5                               Result
============================  ================================  =========
``wdec_partition/synth.v``    e391f1e9a843bd68d8bf2c1583d3330c  unchanged
``auklet_wdec/synth.v``       3dd9b1e903a4700ad316f74782fbd0d7  unchanged
============================  ================================  =========

The same two netlists came out of a scratch synthesis of commit 88597c0 and
were compared with ``cmp`` against the release build's. The partition's
layout stages read nothing else that changed, so its layout is release
1.0.1's. The top's settings now name the partition's cell in a variable that
the floorplan and grid scripts read, so its stages run again from the
floorplan. A copy of the release build rebuilt the top's floorplan, grid and
placement byte for byte with the new scripts. A clean clone of commit
8d57b12 then rebuilt both layouts in CI with the GDS digests of release
1.0.1 (run ci06, ``runs/ci06_products_ci.rst``).

The four-lane bench runs all 15 cases on the shared bench body and the new
RTL with the release's figures (bl05 in ``doc/verification.rst``), and the
proofs of ``formal/`` give the same verdicts on the new context, whose
four-lane logic is unchanged (the unreached branch moved from line 459 to
473).
