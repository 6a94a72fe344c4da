pr07: macro path margin after the clock tree
============================================

The partition of pr06 met setup everywhere, but its own macro check
(``scripts/check_macro_slack.tcl``) gave +37.4 ps from a table macro's read
data to a context register and +19.1 ps from a context register to a macro's
address, against 90 ps. Placement had aimed at the margin and held it, but
the clock tree, global route and ECO repairs aimed at zero slack.

The flow had taken the margin as a 90 ps latency on the macros' clock pins.
A test on the final database showed why this could not serve after the
tree: with propagated clocks a pin latency replaces the arrival, and the
macro clock moved from 314 ps to 90 ps.

=============================================  ==================  ==================
Setting on the final pr06 database, func, SS   macro to register   register to macro
=============================================  ==================  ==================
none                                           +32.5 ps            +19.6 ps
90 ps latency on the macros' clock pins        +242.3 ps           -167.4 ps
117 ps setup uncertainty on those pins         +32.5 ps            -70.4 ps
and the read derated by 90 ps                  -57.5 ps            -70.4 ps
=============================================  ==================  ==================

Uncertainty on a clock pin moves only the paths that it captures, and a
derate on the read only the paths that start at the macro, each by exactly
90 ps. ``macro_margins`` in ``flow/load.tcl`` now uses them once the tree is
built, and the tree, global route and ECO steps turn the margin on around
their repairs. The derate is taken from the macro's own arc (218 ps, derated
by 1.10 in the constraints).

====================================  ==============  ==============
Figure                                pr06            pr07
====================================  ==============  ==============
macro to register, func, SS           +37.4 ps        +119.0 ps
register to macro, func, SS           +19.1 ps        +99.4 ps
worst setup after the ECO, func       +8.1 ps         +18.9 ps
worst hold after the ECO, FF          +10.1 ps        +10.3 ps
design area                           10,705 um2      10,716 um2
router markers                        0               0
====================================  ==============  ==============

The macro figures are taken on the netlist and SS parasitics of each
partition's sign-off run (ps04, ps05). On the flow's own extraction pr07
gives +115.1 ps and +90.6 ps, so the register to macro paths keep only
0.6 ps over the bar there. The design area grew by 11 um2.
