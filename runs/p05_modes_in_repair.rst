p04 to p07: repair in every mode
================================

Up to p04 the layout steps read only the ``func`` constraints. In them
``bist_en`` was held at 0, so the BIST side of the macros' address and data
muxes was never timed there. p04 also gave the paths into the macros a
margin of 90 ps during repair (more setup uncertainty at the macros' clock
pins), which took the register to macro slack from 53 ps to 153 ps.

p05 read one file that left ``bist_en`` free, meant to cover ``func`` and
``bist`` at once. Its worst slack was +24.7 ps, yet the ``bist`` constraints
read on the same layout gave -46.7 ps on the same builder path, cell for cell:

====================  ==================  ==================
Cell on the path      Delay, ``bist_en``  Delay, ``bist_en``
                      free                held at 1
====================  ==================  ==================
``_073258_`` OA33x2   59.5 ps             66.0 ps
``_080960_`` OA332x1  39.8 ps             60.3 ps
path arrival          799.6 ps            889.0 ps
====================  ==================  ==================

With a pin held constant the timer takes the state-dependent arcs of the
cells behind it, and these are slower than the arcs it takes with the pin
free. A merged file therefore does not stand for the modes that sign-off
reads. Since p06 every layout step reads each sign-off mode as a scene of
its own and repairs against all three.

p06 met every mode in the partition (+49.4 ps), but the top missed by
14.2 ps into the partitions' ``bist_en`` pins::

    u_part4/clk (wdec_partition)          library setup time   -736.75
    slack (VIOLATED)                                            -14.16

``bist_en`` comes from a station register in the top and is timed there at
909 ps, while the partition held it constant in both of its 909 ps modes and
never repaired its 737 ps of fan-out to the macros' muxes. The partition now
times ``bist_en`` as a trunk input with the 400 ps budget in every mode.

=====  =====================================================  ==============  ==========
Run    Change                                                 Partition WNS   Top WNS
=====  =====================================================  ==============  ==========
p04    margin of 90 ps into the macros during repair          +37.1 ps        not run
p05    one merged file for ``func`` and ``bist``              -46.7 ps        not run
p06    one scene a mode                                       +49.4 ps        -14.2 ps
p07    ``bist_en`` timed in every mode                        +28.5 ps        +90.8 ps
=====  =====================================================  ==============  ==========

In p07 the macro to register paths keep 62.3 ps, under the 90 ps of the
specification, since the margin covers only paths into the macros. The RTL
changed between p04 and p07, so part of that move is the RTL's.

In p08 the margin covers both directions: the macros' clock pins are taken
90 ps late during placement and repair, and paths into them get 180 ps more
setup uncertainty, so that 0 ps of slack under these settings is 90 ps under
the constraints.

=====  ===================  ===================  ==============
Run    Macro to register    Register to macro    Partition WNS
=====  ===================  ===================  ==============
p07    62.3 ps              111.2 ps             +28.5 ps
p08    111.4 ps             108.1 ps             +20.2 ps
=====  ===================  ===================  ==============
