ci05: CI of release 1.0.1 with the proofs
=========================================

A clean clone of a08e408, after the release records, ran ``.ci/run`` with
only ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` set and an empty ``HOME``, and
nothing else on the machine. It passed (exit 0) in 39 minutes 22 seconds:

======================  ========  ========  ========
Part                    Start     End       Minutes
======================  ========  ========  ========
partition function      14:57:50  15:05:20  7.5
top function            14:57:50  15:09:54  12.1
proofs                  14:58:01  15:11:58  14.0
partition flow          14:57:50  15:17:24  19.6
partition early         15:11:14  15:16:01  4.8
top flow                15:17:24  15:21:36  4.2
top early               15:17:57  15:20:13  2.3
floorplan checks        15:21:36  15:22:44  1.1
equivalence             15:21:36  15:28:59  7.4
top layout              15:21:36  15:33:32  11.9
hand-off views, check   15:29:08  15:34:08  5.0
partition layout        15:17:24  15:37:12  19.8
======================  ========  ========  ========

The proofs start at once and hold one of the three job slots for 14
minutes, so the partition's flow, which shares the remaining slots with the
function checks, ends 10 minutes later than in ci04, and the run 8 minutes
later. Both GDS of the clone have the SHA-256 of release 1.0's
(``508f8607...`` and ``829f0732...``).
