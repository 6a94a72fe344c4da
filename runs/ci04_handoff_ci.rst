ci04: CI with the hand-off check
================================

A clean clone of e031a2f ran ``.ci/run`` with only ``PATH``, ``FLOW_HOME``
and ``PDK_ROOT`` set and an empty ``HOME``, while proof runs used four other
threads of the machine. It passed (exit 0) in 31 minutes 12 seconds:

======================  ========  ========  ========  ==========================================
Part                    Start     End       Minutes   Waits for
======================  ========  ========  ========  ==========================================
partition function      11:05:21  11:13:19  8.0       sources
top function            11:05:21  11:18:18  13.0      sources
partition flow          11:05:21  11:14:22  9.0       sources
partition early         11:13:19  11:18:34  5.3       partition placed, partition function done
top flow                11:14:22  11:22:41  8.3       partition views
top early               11:18:55  11:21:16  2.4       top placed
floorplan checks        11:22:41  11:23:45  1.1       both levels routed
equivalence             11:22:41  11:30:39  8.0       both final netlists
hand-off views, check   11:30:49  11:36:33  5.7       equivalence slot, both levels routed
partition layout        11:14:22  11:36:11  21.8      partition routed
top layout              11:22:41  11:36:18  13.6      top routed
======================  ========  ========  ========  ==========================================

The hand-off part wrote the shift views, the register arrival tables and the
hand-off constraints of both levels, and its check agreed with the project's
constraints within 0.354 ps in 132 timed group checks (144 passed, 0 failed),
as in run hs01. Both GDS, both final DEFs and both final netlists of the
clone equal those of release 1.0 byte for byte (SHA-256 ``508f8607...`` and
``829f0732...`` for the GDS). The equivalence part ended 8 minutes after the
top's flow, against 1.4 in ci02, and the log does not show how much of that
it spent waiting for a job slot. The proofs of ``formal/``
joined CI after this run.
