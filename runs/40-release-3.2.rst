Run 40: release run of 3.2
==========================

One ``make signoff`` from a clean clone of commit b50204f, with an empty
build folder, an empty HOME and 8 threads. The target rebuilt 3.1 from its
sources, signed it off, ran the ECO of 3.2 on 3.1's final database, signed
off 3.2, and ran sign-off's power and drop on 3.2's self-test.

A first attempt at commit 95f9c29 stopped after 3.1's part: its signoff rule
named the ECO's patched sources before the Makefile defined them, so in a
clean clone the ECO's make read no design.json and its layout got no macro
LEF (ODB-0421 in eco_route.tcl). Commit b50204f defines the ECO's variables
first; the builds of runs 38 and 39 had the sources already and did not
show it.

Release 3.1, rebuilt
--------------------

The flow rebuilt 3.1's final DEF to run 37's (sha256 1007d334...), and
``signoff run signoff/granite_eme.toml --release`` gave SIGNOFF PASS: 30
checks passed, the record check against run 36's rows among them. Every own
check of 3.1 passed, with run 37's figures: setup +0.096 ns and hold +0.088
ns (fast) and +0.265 ns (slow) with the kit's library, recovery +5.052 ns,
register skew 0.290 ns, 240 of 240 port checks of each timing view, eight
scan chains shifting on the final netlist, and the latency runs on both
netlists.

Release 3.2
-----------

The ECO took the same spares and changed the same seven nets as in run 38,
and its final DEF is run 38's (sha256 0c0d659e...).

``signoff run signoff/granite_eme_eco.toml --release`` gave SIGNOFF PASS:
31 checks passed, goals 13 of 13 (period_ns 8.333, bench_throughput_msps
120, power_mw 203.04 <= 216, die_area_um2 on 3.1's outline, cells_added,
cells_removed, cells_moved and cells_resized 0, nets_rerouted 7 <= 7), and
the record check 37 of 37 against run 39's rows. Frozen 11 of 11 (ports,
pins, pin order, outline, clock tree, placement, base layers, and TopVia1,
TopMetal1, TopVia2, TopMetal2 unchanged). Setup +0.288 ns, hold +0.108 ns,
drop 0.095% VDD and 0.131% VSS, DRC 0 markers with the main and back-end
rules, LVS clean, coverage 100% lines and 98.8% branches, mutants 30 of 30
and control 20 of 20 on the patched RTL, gatesim of the twelve runs with
their power-up orders on the edited synthesized and the final netlists from
three random starts and from all ones.

Every own check of 3.2 then passed on the release build: check-macros on
the edited synthesized, edited placed and final netlists, the DEF and the
GDS; the scan shift of all eight chains on the ECO's final netlist; the X
check from reset on both netlists; the current density check (22 of 22);
census and hold census; the pins of the new views (134 signal pins, TopMetal2
free) and 240 of 240 port checks of each timing view, with their bad cases;
the clock report (register skew 0.290 ns at slow) and its bad case; the reset
assertion (worst +0.195 ns at the write enables with the kit's library,
+0.278 ns with sign-off's); the kit library's final timing (setup +0.096 ns,
hold +0.087 ns fast and +0.261 ns slow, recovery +5.052 ns, removal +0.409
ns); the latency runs on both netlists; the power breakdown and its bad
case; equiv-final (the edited placed netlist proved equal to the patched
RTL, the final netlist to the edited placed one) and its bad case (_099885_
made a NOR2, rejected); and check-base-def (3.1's final DEF is run 37's).

Self-test power
---------------

The last part, ``make eco-selftest-power`` (sign-off's power and drop on
signoff/granite_eme_eco_selftest.toml, then the current density check),
passed: 141.9 mW over M1 to M4 of the solid background (SRAMs 128.5 mW),
static drop 0.048% VDD and 0.106% VSS, and a worst current density of 13.7%
of the limit (VSS Metal1, 22 of 22 items), the same figures as on run 38's
build. The make ended with exit 0 after 104.4 minutes.

Extra DRC rules
---------------

``make eco-drc-extra`` ran the kit's 862 extra rules on run 38's GDS of 3.2,
in a folder of its own: 0 markers, 3,910 s. The release run's GDS was not
compared with it byte by byte; both come from the same final DEF.

CI
--

``bash .ci/run`` on a clean clone of b50204f with an empty HOME, at low
priority beside this run: 33 of 33 steps passed in 1,116 s (18.6 min).
