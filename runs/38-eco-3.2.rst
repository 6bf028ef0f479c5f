Run 38: the ECO of release 3.2 on 3.1's routed database
=======================================================

Release 3.2 lets the two resets end in either order at power-up
(specification, section Release 3.2 ECO). The change was made as a
metal-only ECO on the final database of run 37 (3.1's release run, final DEF
sha256 1007d334), in a clone of main with run 37's build folder as the base,
8 threads. This record covers the trial of the ECO's scripts (commit
ac28d9d) and the sign-off of the result with 3.1's bench; the bench of 3.2
and the record and release runs follow in runs 39 and 40.

First plan and its review
-------------------------

The first plan cleared the ring's two request registers from the reset pin
as well as from the synchronized ring reset, through one spare mux2. The
section's reviewer showed that a ring reset during a self-test would then
clear test_busy one clk_ring edge before the ring reset acts, and a
configuration write that 3.1 refuses could be taken in that edge (PG-6). The
plan was changed before the script was finished: the registers stay as in
3.1, and each request reaches the core's synchronizer only while the pin is
high (two spare mux2). The first trial of the script, on the first plan,
routed its five nets clean; it is not used.

Gate change
-----------

The script (flow/eco_powerup.tcl) found the structure that the plan
expects and took the two mux2 of u_input's group::

    eco: spare spare_input_mux2_0 at 1388.7 837.3 um for u_ring.request: 195.2 um to
         u_ring.u_core.u_request_sync.stage1$_DFF_PP0_ D, 176.6 um to its Q net, 1233.8 um to net5245
    eco: spare spare_input_mux2_1 at 1386.3 818.4 um for u_ring.test_request: 261.8 um to
         u_mbist.u_request_sync.stage1$_DFF_PP0_ D, 260.1 um to its Q net, 1255.5 um to net5245
    eco: 7 nets change: net5245, spare_input_mux2_0_tie_lo, spare_input_mux2_1_tie_lo,
         u_ring.request, u_ring.test_request, u_ring.request_core, u_ring.test_request_core

The reset tree and the spares are marked dont_touch in the database, and
the first run stopped on ODB-0373 (connection to a dont_touch net) and then
ODB-0370 (a dont_touch instance). The script now lifts the mark for the
edit and puts it back. On 3.1's placed database the script made the same
change with the same spares, and on the synthesized netlist it added the two
mux2 and their tie cells (111,625 cells, 3.1's 111,621 and four).

Routing
-------

The seven nets were routed in the scratch session, with 128,129 other nets
held as special wiring, in 11 s: 2,466 um, most of it on Metal4, 118 vias,
no violation, no antenna. The splice found no cell added, removed, moved or
resized and no other net changed.

=============================  ==========  ==========  ===============================
Net                            3.1 (um)    3.2 (um)    Layers in 3.2
=============================  ==========  ==========  ===============================
net5245                        74.4        1,359.6     Metal2 to Metal5
u_ring.request                 46.3        222.2       Metal2 to Metal5
u_ring.test_request            170.2       423.0       Metal2 to Metal5
spare_input_mux2_0_tie_lo      7.0         4.7         Metal2, Metal3
spare_input_mux2_1_tie_lo      8.9         6.6         Metal2, Metal3
u_ring.request_core            (new)       196.3       Metal2 to Metal5
u_ring.test_request_core       (new)       262.3       Metal2 to Metal5
=============================  ==========  ==========  ===============================

Timing
------

The ECO's own timing of the spliced layout (kit library, flow extraction)
read setup +0.095 ns at slow and hold +0.077 ns at fast, exactly what the
same script reads on 3.1's final DEF, and no slew, capacitance or fanout
violation. net5245 carries 0.289 pF with a 0.93 ns edge at slow, inside the
buf_2's limits. Through the spares (eco_setup.rpt)::

    u_ring.request -> spare_input_mux2_0 -> COMMIT synchronizer      1.015 ns, slack 8.708 (max_delay 10)
    rst_ring_n -> input16 -> rebuffer5245 -> spare_input_mux2_0      7.858 ns, slack 1.864
    u_ring.test_request -> spare_input_mux2_1 -> MBIST synchronizer  1.440 ns, slack 8.260
    rst_ring_n -> input16 -> rebuffer5245 -> spare_input_mux2_1      7.895 ns, slack 1.805

The paths from the pin include its 4.5 ns input delay and the clock's
latency. Every path through the spares is a crossing with set_false_path
-hold, so there is no hold path through them.

Sign-off with 3.1's bench
-------------------------

``signoff run signoff/granite_eme_eco.toml`` (not --release, out
build/eco/signoff/trial1), with the patched RTL and 3.1's bench, passed every
check but record, which had no rows for the ECO's configuration yet:

* frozen 11 of 11: ports, pins, pin order, outline, clock tree, placement,
  base layers and TopVia1 to TopMetal2 unchanged; cells_added, _removed,
  _moved, _resized 0, nets_rerouted 7.
* crossings 7 of 7, with the requests' synchroniser entries gated by
  rst_ring_n; equiv (edited synthesized netlist) and rtl (patched RTL,
  1,106 of 42,595 points on random cycles, as in 3.1) passed.
* slack 36 of 36, setup +0.288 ns, hold +0.108 ns; electrical, DRC, LVS,
  antenna, power 202.70 mW, drop 0.130%, exactly 3.1's figures or within
  its last digit. wire_length_um rose by 2,162 um and excepted_endpoints by
  4 (the new max_delay endpoints).

The own checks on the same build all passed: check-base-def, check-macros,
check-scan (8 chains shift on the ECO's final netlist), check-xprop,
check-em, census, hold-census, check-pins, check-liberty and its bad case,
check-sdc's bad case, clock-report (register skew as 3.1) and its bad case,
check-reset-assertion, final-timing, netlist-latency, power-breakdown,
equiv-final and test-equiv-final.

Equivalence
-----------

The edited placed netlist was proved equal to the patched RTL in 25 s with
3.1's synthesis stages as hints. 3.1's unedited placed netlist against the
patched RTL ended without a proof: the checker found the designs differ
from some power-up but no difference after both resets, which is exactly
the power-up fault that 3.2 removes, and which fails the check as every
answer but a proof does.

Not checked in this run
-----------------------

The bench of 3.2 (power-up orders, their bad case on 3.1's RTL) and the
self-test's power; both are in runs 39 and 40. The extra DRC rules ran on
3.1's GDS only.
