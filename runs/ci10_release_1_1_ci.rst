ci10: CI of both products for release 1.1
=========================================

A clean clone of 1378319 ran ``.ci/run`` with only ``PATH``, ``FLOW_HOME``
and ``PDK_ROOT`` set and an empty ``HOME``. The machine was not quiet: the
whole sign-off of the two-lane top and, from 01:47, the clean build and
release sign-off of the four-lane product ran beside it. The run passed
every part with exit 0 in 73 minutes 4 seconds, against the 75 minutes
allowed:

=========================  ========  ========  =======
Part                       Start     End       Minutes
=========================  ========  ========  =======
partition function         01:21:35  01:31:42  10.1
top function               01:21:35  01:36:23  14.8
proofs                     01:21:49  01:42:30  20.7
builder proofs             01:42:31  01:52:20  9.8
l2 partition function      01:36:23  01:46:04  9.7
l2 lane counts             01:46:04  01:46:11  0.1
l2 top function            01:31:52  01:52:00  20.1
partition flow (placed)              01:52:00
partition early            01:52:20  01:58:11  5.9
partition flow (final)               02:01:15
top flow (placed)                    02:02:21
top early                  02:04:07  02:10:17  6.2
top flow (final)                     02:12:37
floorplan checks           02:12:37  02:14:32  1.9
equivalence                          02:24:39
hand-off views, check      02:24:49  02:31:11  6.4
top layout                 02:12:37  02:31:55  19.3
partition layout           02:01:15  02:34:37  33.4
=========================  ========  ========  =======

The derivative's flow to routing and its early sign-off on the routed
layouts passed between 01:57 and 02:05. Both release GDS of the clone are
byte for byte those of release 1.0.1 (SHA-256 ``508f8607...`` and
``829f0732...``).

The builder proofs are new in this run. They wait for the proofs and take
their job slot. In run ci09, on a clean clone of 9111be6, they and the
bench's planted faults had taken the slots that free up as the function
checks end, and the release partition's floorplan started 22 minutes after
its synthesis. ci09 was stopped after 45 minutes, with every part that had
ended passing, and the planted faults now run as ``make ci-bench-faults``
outside ``ci`` (run pf03 took 16 minutes). In ci10 the floorplan still
waited for a slot until the top's function checks ended (15 minutes),
which the machine's load lengthened. The run was not repeated on a quiet
machine.
