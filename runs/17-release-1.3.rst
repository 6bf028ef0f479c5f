Run 17: release 1.3
===================

``make signoff`` ran from a clean clone of commit bf4df36, release 1.3, with
build/ linked to an empty folder under /var/cache, 8 threads, and the locked
limits beside the checkout. It rebuilt 1.2 from its sources through
synthesis, layout, the repair stage, GDS and views, ran the ECO of 1.3 on
1.2's final database with its GDS and views, and ran for each release the
sign-off command with ``--release`` and the project's own checks. It took
55 minutes of wall time and ended with exit 0.

.. code-block:: text

    repair after: setup WNS 0.395 TNS 0.000 at slow, hold WNS 0.084 at fast, 0.261 at slow, ...
    SIGNOFF PASS granite_eme: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS build/layout/final.def: the final DEF of release 1.2 (run 15)
    eco: register u_input.illegal_event$_DFF_PP0_, D net _060534_ from _152149_, restart net17034 of 4 restart nets, spare spare_input_mux2_0
    eco splice: 4 nets spliced into build/eco/layout/final.def, no cell changed, no other net differs from build/layout/final.def
    PASS  frozen       11 of 11 items passed
    PASS  goals        10 of 10 items passed
    PASS  record       33 of 33 items passed
    SIGNOFF PASS granite_eme_eco: 31 passed; not applicable: rebuilt, levels, faults
    scan shift: 3317 cycles, 8 passed, 0 failed
    PASS build/eco/layout/views/granite_eme_slow.lib: 240 port checks within their windows of sign-off at slow_1p08V_125C
    PASS build/eco/layout/views/granite_eme_fast.lib: 240 port checks within their windows of sign-off at fast_1p32V_m40C
    equivalence: build/eco/layout/final.v against the RTL, log in build/eco/equiv/equiv.log

The equivalence job ended with exit 0, its pass (the verdict line is quoted
in tools/README.rst). 1.2 rebuilt to the final DEF of run 15 (sha256 69597600...), and the ECO gave
the final DEF of run 16 (sha256 c6ec75e8...). The ECO's GDS differs from run
16's only in its time stamps (KLayout's layout comparison finds them equal),
so the extra DRC rules, run once on run 16's GDS in a run folder of their own
(``make eco-drc-extra``), hold for it: 862 rules, 0 markers, 4,411 s.

Both record checks compared the run's figures with runs/signoff.csv and
passed, 1.2's against the rows of run 14 and the ECO's against those of run
16.

=========================================  ============  ============
Figure                                     1.2 (r17)     1.3 (r17)
=========================================  ============  ============
power (mW)                                 166.20        166.20
setup, slow (ns)                           +0.874        +0.873
hold, fast / slow (ns)                     +0.095 /      +0.095 /
                                           +0.277        +0.277
clk_core latency, slow (ns)                2.528         2.528
register skew, slow (ns, own script)       0.468         0.468
port skew, slow (ns)                       0.094         0.094
clock slew at typical (ps)                 84            84
static drop VDD (%)                        0.103         0.103
cells added, removed, moved, resized       n/a           0, 0, 0, 0
nets rerouted                              n/a           4
hold buffers (own script)                  1,709         1,709
mutants, control mutants (%)               100, 100      100, 100
coverage, lines / branches (%)             100 / 96.9    100 / 98.5
=========================================  ============  ============

Own checks
----------

Every own check passed on both builds (*own script*): the macro list, the
scan shift through all 8 chains of each final netlist (3,317 cycles), the
reset X check on each RTL, synthesized and final netlist, current density
(worst 12.4% of the limit on a VDD Metal1 rail), the census and the hold
buffer census, the pin check of each abstract and final DEF (134 signal
pins, TopMetal2 free), the Liberty check at both corners (240 port checks a
corner, the same ranges for both releases), the constraint files read alone,
the clock report, the latency and repeat runs on the synthesized and final
netlists (latency 11 on all 6,144 results, 254 repeats at 8 cycles, no
stall), the power breakdown, and the check of 1.2's final DEF. For 1.3 the
equivalence job of the tools proved the final netlist equal to the patched
RTL. The bad cases of the Liberty, constraint and power-breakdown checks
were rejected as they must be on both builds.

A clean clone of bf4df36 passed CI (``bash .ci/run`` with an empty HOME and
the locked limits beside it), 27 of 27 steps in 12.7 minutes.

Not checked: the density rules and the SRAMs' interiors (black boxes in the
decks), glitch power, and the ICG clock pin's slew below the slowest leaf
(DR-36). The extra DRC rules ran on run 16's GDS, which equals this one but
for its time stamps.
