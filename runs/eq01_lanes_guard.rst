eq01: lane count guard against the signed-off partition
========================================================

Commit 0594e1c adds a guard to ``wdec_partition``: elaboration stops with
"wdec_partition is built for LANES = 4 only" for any other value of
``LANES``. The guard is a generate branch that is empty at four lanes, so the
LANES = 4 design must not change.

Three checks on the guarded RTL:

* Synthesis, in a clean clone and again in the working build, wrote a
  partition netlist byte for byte equal to the one behind ps06 (``synth.v``,
  MD5 e391f1e9a843bd68d8bf2c1583d3330c). The top's netlist was equal too, so
  no layout stage ran again and both final GDS files kept their checksums.
* The equivalence check proved the guarded RTL equal to the final netlist of
  the signed-off partition (``final.v`` of ps06's build), with ``scan_en`` at
  0 and the eight macros compared at their pins, as in CI. The verdict lines
  are kept in ``tools/logs/equivalence_lanes_guard.txt``.
* Elaborated with ``LANES`` = 3, both the Verilator front end and the
  SystemVerilog reader of Yosys stop at the guard with its message, and the
  sign-off command's design check passes on the guarded RTL.

Nothing else was run for other lane counts. The cases for 2 and 6 lanes stay
in the test plan of ``doc/verification.rst``.
