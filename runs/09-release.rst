Run 09: release 1.0
===================

``make signoff`` ran from a clean checkout of commit 0ee2e5e, release 1.0,
with 8 threads. It took 24 minutes: synthesis, layout, the repair stage, GDS,
the hand-off views, the sign-off command and every own script.

.. code-block:: text

    SIGNOFF PASS granite_eme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    scan shift: 3312 cycles, 8 passed, 0 failed
    em: 22 passed, 0 failed
    PASS lef build/layout/views/granite_eme.lef: 134 signal pins as in doc/integration.rst, TopMetal2 free
    PASS build/layout/views/granite_eme_slow.lib: 240 port checks within their windows of sign-off at slow_1p08V_125C
    PASS build/layout/views/granite_eme_fast.lib: 240 port checks within their windows of sign-off at fast_1p32V_m40C
    PASS build/layout/views/granite_eme.v workload (3 s): latency_max_cycles 11 latency_min_cycles 11
      latency_checked 6144 repeat8_checked 254 repeat8_spacing_min_cycles 8 repeat8_spacing_max_cycles 8 stalls 0

The own scripts all passed: the macro list on the synthesized netlist, the
placed netlist and DEF, the final DEF and the GDS; the scan shift and the
reset X check on the final netlist; current density; the pin check on the
abstract and the final DEF; the Liberty check at both corners; the
constraint files read alone; the latency and repeat checks on the
synthesized and final netlists; and the bad cases of the checks that need
built views.

The record check had nothing to compare, because ``make signoff`` runs the
command with ``--record``, which writes runs/signoff.csv. The file it wrote
is equal to the one committed in 0ee2e5e.

==========================  ==============
Figure                      Run 09 0ee2e5e
==========================  ==============
setup slack, slow           +0.944 ns
setup slack, shift, slow    +8.140 ns
hold slack, fast            +0.061 ns
hold slack, slow            +0.199 ns
clock latency, slow         2.69 ns
clock skew                  0.199 ns
port skew                   0.073 ns
power (workload window)     193.3 mW
of which the SRAMs          85.6 mW
of which the clock          29.8 mW
static drop, VDD / VSS      0.058% / 0.101%
current density, worst      12.5% (Metal1 rail)
placed cells (no fill)      114,647
logic cells (size bar)      97,041 of 300,000
utilization after routing   56.3%
wire length                 5.88 m
DRC markers, LVS            0, clean
==========================  ==============

The layout is the one of run 08: the final DEF has the same sha256, and the
GDS differs only in its time stamps. The repair stage again found nothing to
repair. Not checked in this run: the kit's extra DRC rules (run 08 ran them
on the same layout), the density rules, and the inside of the SRAMs.
