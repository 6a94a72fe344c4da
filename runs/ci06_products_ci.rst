ci06: CI of both products
=========================

A clean clone of 8d57b12 ran ``.ci/run`` with only ``PATH``, ``FLOW_HOME``
and ``PDK_ROOT`` set and an empty ``HOME``, and nothing else on the machine.
The run is now ``make ci ci-l2`` in three job slots of four threads: the
release's parts of ci05 and the derivative's function checks, lane counts,
flow to detailed routing and early sign-off on the routed layouts. It passed
every part in 48 minutes 22 seconds, against the 75 minutes allowed:

=========================  ========  ========  =======
Part                       Start     End       Minutes
=========================  ========  ========  =======
partition function         18:59:16  19:06:46  7.5
top function               18:59:16  19:10:23  11.1
proofs                     18:59:26  19:13:26  14.0
l2 top function            19:06:54  19:27:15  20.4
l2 partition function      19:10:28  19:17:32  7.1
l2 lane counts             19:13:27  19:13:32  0.1
partition flow (placed)    18:59:16  19:14:48  15.5
partition early            19:16:53  19:21:59  5.1
partition flow (final)               19:23:34
l2 partition route                   19:25:18
l2 partition early, route  19:25:18  19:28:45  3.5
l2 partition final                   19:27:41
top flow (placed)                    19:28:26
top early                  19:29:09  19:31:36  2.5
l2 top route                         19:30:53
l2 top early, route        19:30:53  19:32:54  2.0
top flow (final)                     19:34:34
floorplan checks           19:34:34  19:35:45  1.2
equivalence                          19:42:23
partition layout           19:23:34  19:44:26  20.9
top layout                 19:34:34  19:47:37  13.1
hand-off views, check      19:42:33  19:47:38  5.1
=========================  ========  ========  =======

The lane count check elaborated ``LANES`` = 2 and 4 and saw 1, 3, 5, 6 and 7
stopped at the guard's message. The same script, told that 3 is taken,
fails on it (``lanes/3: does not elaborate``), which shows that it can fail.

Both four-lane netlists and both GDS of the clone are byte for byte those
of release 1.0.1: synthesis MD5 ``e391f1e9...`` and ``3dd9b1e9...``, GDS
SHA-256 ``508f8607...`` and ``829f0732...``.

The derivative's parts fill the slots that the release's chain leaves free,
so the run is 9 minutes longer than ci05. The partition's layout checks
still end it.

Run ci07 repeated ``.ci/run`` the same way on a clean clone of a20fd56,
whose two-lane bench holds the cases added for surviving mutants. It passed
every part with exit 0 in 46 minutes 23 seconds (the derivative's top
function checks 18.0 minutes, the release partition's layout checks last at
19.7), and again rebuilt both release GDS with the digests of release
1.0.1.
