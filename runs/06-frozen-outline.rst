Run 06: sign-off with the frozen outline
========================================

``make signoff`` ran from a clean checkout of commit 283e190 with 8 threads,
the first commit with the corrected limits (about 100,000 cells planned, a
ceiling of 200,000) and the outline held at fixed figures. The flow to GDS
and views took about three minutes and the whole target 21.

The verdict was SIGNOFF PASS with 29 checks passed. Frozen, rebuilt, levels
and faults had nothing to judge, and record had no earlier row to compare
with, so it wrote runs/signoff.csv. The project's own checks passed too:
macros on every view, the scan shift through all eight chains, the reset X
check on the RTL and the synthesized netlist, current density and the census.

.. code-block:: text

    PASS  size         2 of 2 items passed, 19 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  drc          3 of 3 items passed, 1105 s
    PASS  lvs          10 of 10 items passed, 1161 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS granite_eme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ============
Figure                      Run 06
==========================  ============
setup slack, slow           +1.036 ns
hold slack, fast            +0.037 ns
clock skew                  0.339 ns
port skew                   0.090 ns
clock latency, slow         2.26 ns
power (workload window)     186.0 mW
of which the SRAMs          85.2 mW
static drop                 0.10%
die                         3,464.64 x 2,309.58 um
placed cells (no fill)      115,503
logic cells (size bar)      97,041
utilization after routing   56.1%
wire length                 5.78 m
==========================  ============

Not checked in this run: the kit's extra DRC rules (left out, as in every
routine run), and scan_out in the final netlist, whose reset X check ran only
on the synthesized netlist, where scan_out is still tied low. A read of the
scan-inserted netlist showed scan_out unknown after reset in functional mode
(8 of 8 bits, in every cycle), which run 07 fixes.
