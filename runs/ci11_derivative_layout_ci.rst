ci11: CI with the derivative's layout checks
============================================

A clean clone of commit ``c2910d2`` ran ``.ci/run`` with an empty ``HOME``,
``make ci ci-l2 --jobs=3 --keep-going --output-sync=target THREADS=4``,
and ended with exit 0. Every part passed, the derivative's new ones among
them:

.. code-block:: text

    pass l2 partition-early (15:57:54 to 16:11:15)
    pass l2 partition-layout (16:18:05 to 17:03:05)
    pass l2 top-early (16:25:59 to 16:30:44)
    pass l2 top-layout (16:36:09 to 17:16:28)
    pass l2 floorplan (17:03:05 to 17:05:32)
    pass l2 equivalence (done 17:06:39)
    pass top-layout (17:23:17 to 18:07:02)
    pass handoff (17:47:58 to 18:01:36)

The run took 186 minutes, against 180 allowed, on a machine that also
carried the sign-off runs of cs07 and cs08 for its whole length. A watch
script stopped CI's processes whenever free memory fell under 9 GB and let
them go on once it was back, for about 20 minutes in all. The layouts that
CI built at four threads are those of the sign-off build: its hand-off
wrote the same reference registers and offsets as cs07. How long the run
takes on a machine of its own was not measured. ci10 took 73 minutes under
a similar load with the derivative taken only to detailed routing.
