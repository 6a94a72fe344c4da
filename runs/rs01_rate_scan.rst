rs01: rate scan of the blocks of at most 2 bits a weight
=======================================================

The throughput misses had been listed from six draws at a few points of
each kind (the ``rates`` case), which holds only if every block of at most
2 bits a weight that falls under 2.5 weights a lane a cycle lies in a listed
kind and no draw falls under the figure listed for its kind. This scan shows
that it did not: at four lanes the 1-bit and 8-bit mixes fall under 2.5 from
6.5% of the weights on the 8-bit codes, not only at a seventh, the peaked
blocks fall under it across spreads from 4.5% to 26% and not in three narrow
bands, and the lowest draws (1.854 on 8-bit codes, 2.225 on 7-bit codes) lie
under the listed 1.869 and 2.265. At two lanes the peaked blocks give 2.611,
under the 2.665 that the specification gave as their least.

``make rate-scan`` and ``make rate-scan PRODUCT=l2`` (commit ``9652c2c``,
``RATE_SCAN_JOBS=6`` each, side by side, 10.7 and 9.7 minutes beside a
sign-off bench run) now scan five families: one 1-bit
code beside fifteen L-bit codes for L = 5 to 8, by the weights on the L-bit
codes from 1% of the block in steps of 0.5% up to 4096 // (L - 1), and
peaked blocks by spread from 0 to 26% in steps of 0.25%. Every point is 40
draws, and the lowest point of each family gets 200 more (254 points and
11,160 draws at each lane count). The script's summary::

    LANES = 4  mixed_5   under True, above 963, from 983, to 1024, below None, floor 2.4
    LANES = 4  mixed_6   under True, above 799, from 819, to 819, below None, floor 2.45
    LANES = 4  mixed_7   under True, above 471, from 492, to 682, below None, floor 2.2
    LANES = 4  mixed_8   under True, above 246, from 266, to 585, below None, floor 1.8
    LANES = 4  peaked    under True, above 425, from 450, to 2600, below None, floor 2.35
    RATE SCAN PASS
    LANES = 2  mixed_5   under False, floor 2.65
    LANES = 2  mixed_6   under False, floor 2.65
    LANES = 2  mixed_7   under True, above 614, from 635, to 682, below None, floor 2.35
    LANES = 2  mixed_8   under True, above 328, from 348, to 585, below None, floor 2.0
    LANES = 2  peaked    under False, floor 2.55
    RATE SCAN PASS

Lowest draw of each family, with the point that gave it:

=====================  ==========================  ==========================
Family                 4 lanes                     2 lanes
=====================  ==========================  ==========================
1-bit and 5-bit codes  2.459 at 1,024 (75 of 240   2.692 at 1,024 (none of
                       draws under 2.5)            240 under)
1-bit and 6-bit codes  2.476 at 819 (8 of 240)     2.694 at 819 (none)
1-bit and 7-bit codes  2.225 at 682 (240 of 240)   2.402 at 682 (240 of 240)
1-bit and 8-bit codes  1.854 at 573 (240 of 240)   2.033 at 585 (240 of 240)
peaked                 2.387 at 8.0% (153 of 240)  2.611 at 8.0% (none)
=====================  ==========================  ==========================

The 200 further draws lowered the lowest of the first 40 by up to 0.017
(1-bit and 7-bit codes, 2.242 to 2.225 at four lanes and 2.419 to 2.402 at
two), so a floor is the lowest draw less 0.02, rounded down to a multiple of
0.05. Rounded without that margin, the 1-bit and 8-bit floor at four lanes
would be 1.85. Four more seeds of 40 draws at 585 weights (``model/rate_scan.py
--seed 6`` to ``9``, run on the same bench binary) went down to 1.836, 0.019
under that point's lowest of 40 (1.855) and under 1.85, but not under the
listed 1.80.

At four lanes the peaked range is not solid: every draw from 10.0 to 14.0%
reaches 2.5, and from 14.25% on one to four draws of 40 fall under at 29
of the 48 points, down to 2.459. The range is listed whole, up to the end of the
family.

The check was seen to fail: judged against the listing derived without the
margin (``--judge-only --listing`` on this table), it gave::

    LANES = 4  mixed_5: floor listed 2.45, measured 2.4
    LANES = 4  mixed_8: floor listed 1.85, measured 1.8
    RATE SCAN FAIL
    LANES = 2  mixed_7: floor listed 2.4, measured 2.35
    LANES = 2  peaked: floor listed 2.6, measured 2.55
    RATE SCAN FAIL

Not covered: kinds of block outside the five families (other than the
workloads, which meet the target) were not measured, and a floor rests on
random draws, so a block under it is unlikely rather than excluded. The scan
runs outside CI. The RTL is unchanged.
