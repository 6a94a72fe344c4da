ci02: CI with its parts side by side
====================================

``.ci/run`` ran ``make ci`` one part after another, 70 minutes in all on a
clean clone of a510536. The parts do not depend on each other as much as that
order made them: the function checks need only the sources, the early checks
only a placed level, and the layout checks only that level's final files.
Commit 80ff651 gives each part its own make target with those prerequisites,
and ``.ci/run`` runs three at a time at four threads each (12 of the 15
cores), with ``--keep-going`` so that a failed part stops only the parts that
wait for it. Each part logs to ``build/ci/logs`` and prints one verdict line.

A clean clone of 69e6b6c ran ``.ci/run`` with an empty ``HOME`` and nothing
else on the machine. It passed (exit 0) in 28 minutes 10 seconds:

======================  ========  ========  ========  ==========================================
Part                    Start     End       Minutes   Waits for
======================  ========  ========  ========  ==========================================
partition function      05:43:31  05:51:34  8.0       sources
top function            05:43:31  05:55:28  12.0      sources
partition flow          05:43:33  05:51:33  8.0       sources
partition early         05:51:41  05:56:32  4.9       partition placed, partition function done
top flow                05:51:33  05:59:26  7.9       partition views
top early               05:56:32  05:58:46  2.2       top placed
floorplan checks        05:59:26  06:00:31  1.1       both levels routed
equivalence             05:59:26  06:00:49  1.4       both final netlists
partition layout        05:51:33  06:11:41  20.1      partition routed
top layout              05:59:26  06:11:41  12.3      top routed
======================  ========  ========  ========  ==========================================

The partition's flow followed by its layout checks (8 and 20 minutes) is the
longest chain. Within the layout checks the ``sdc`` and ``constrained``
groups take most of the time, and they run at the pinned thread count. A
first version of the split ran the flows in separate make calls, which redid
finished stages on a half-built tree and took 38 minutes; the flows now run in
the one make, and the top waits for the partition's final views.

A second run on a clean clone of 69bc436, after the release records, passed
in 30 minutes 34 seconds (exit 0), with the top's function checks at 13
minutes and the partition's layout checks again at 20.
