Run 11: release 1.1
===================

``make signoff`` ran from a clean checkout of commit ee06b58, release 1.1,
with 8 threads and the locked limits beside the checkout. It rebuilt 1.0 from
its sources through synthesis, layout, the repair stage, GDS and views, ran
the ECO of 1.1 on 1.0's final database with its GDS and views, and ran for
each release the sign-off command with ``--release`` and the project's own
checks. It took 54 minutes of wall time, while the extra DRC rules ran on one
core beside it.

.. code-block:: text

    repair: nothing to repair, the routed database is final as it stands
    SIGNOFF PASS granite_eme: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS build/layout/final.def: the final DEF of release 1.0 (run 09)
    eco: cells added 3 and 8 fillers, removed 1 and 3 fillers, moved 0
    SIGNOFF PASS granite_eme_eco: 31 passed; not applicable: rebuilt, levels, faults
    scan shift: 3312 cycles, 8 passed, 0 failed
    PASS build/eco/layout/views/granite_eme.lef: 134 signal pins as in doc/integration.rst, TopMetal2 free
    PASS build/eco/layout/views/granite_eme_slow.lib: 240 port checks within their windows of sign-off at slow_1p08V_125C
    PASS build/eco/layout/views/granite_eme_fast.lib: 240 port checks within their windows of sign-off at fast_1p32V_m40C
    PASS build/eco/layout/views/granite_eme.v workload (3 s): latency_max_cycles 11 latency_min_cycles 11
      latency_checked 6144 repeat8_checked 254 repeat8_spacing_min_cycles 8 repeat8_spacing_max_cycles 8 stalls 0
    equivalence: build/eco/layout/final.v against the RTL, log in build/eco/equiv/equiv.log

Both sign-off runs used the release bars, and both record checks compared
the run's figures with runs/signoff.csv and passed: 1.0's rebuilt figures
against 1.0's rows, and the ECO's against the rows that run 10 wrote. 1.0
rebuilt to the final DEF of run 09 (sha256 68204a4d...), and the ECO gave the
final DEF of run 10 (sha256 9a3a6984...). The ECO's GDS equals that of run 10
but for its time stamps.

The own scripts all passed on both builds: the macro list, the scan shift and
the reset X check on the final netlists, current density, the census and the
hold buffer census, the pin check on the abstracts and the final DEFs, the
Liberty check at both corners, the constraint files read alone, the clock
report, the latency and repeat checks on the synthesized and final netlists,
and the check of 1.0's final DEF. For 1.1 the equivalence job of the tools
also proved the final netlist equal to the patched RTL (its verdict is quoted
in tools/README.rst).

============================  ==================  ==================
Figure                        1.0, run 11         1.1, run 11
============================  ==================  ==================
setup slack, slow             +0.944 ns           +0.944 ns
setup slack, shift, slow      +8.140 ns           +8.140 ns
hold slack, fast              +0.061 ns           +0.061 ns
hold slack, slow              +0.199 ns           +0.199 ns
clock latency, slow           2.69 ns             2.69 ns
clock skew                    0.199 ns            0.199 ns
port skew                     0.073 ns            0.074 ns
power (workload window)       193.3 mW            193.3 mW
of which the SRAMs            85.6 mW             85.6 mW
of which the clock            29.8 mW             29.8 mW
static drop, VDD / VSS        0.058% / 0.101%     0.058% / 0.101%
current density, worst        12.5% (Metal1)      12.5% (Metal1)
placed cells (no fill)        114,647             114,649
logic cells (size bar)        97,041              96,158
cells added, removed, moved   n/a                 3, 1, 0
nets rerouted                 n/a                 11
utilization after routing     56.3%               56.3%
wire length                   5.884 m             5.885 m
DRC markers, LVS              0, clean            0, clean
results with state 7          none (1.0 bench)    776 in the workload
============================  ==================  ==================

Extra DRC rules on the ECO
--------------------------

``make eco-drc-extra`` ran the kit's extra rules once on the ECO's GDS, in a
run folder of its own beside this run, on the build of run 10 (final DEF
sha256 9a3a6984..., the same as here). It ran 862 rules in 4,532 s and found
no marker (drc_violations 0). The GDS that it read differs from this run's
only in its time stamps.

Not checked
-----------

The extra rules did not run on this run's own GDS. The density rules and the
inside of the SRAMs were not checked, for either release.
