Run 30: release run of 3.0
==========================

One ``make signoff`` from a clean clone of commit f185888 with its own build
folder, 8 threads and the locked limits beside the checkout. The flow built
the layout to GDS and views (final DEF sha256 2e98f755..., run 29's), the
sign-off command ran with ``--release`` against runs/signoff.csv of run 29,
and every own script passed (make exit 0). ``make picture`` in the same
clone drew doc/granite_eme.png.

::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed, 1239 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  ir           2 of 2 items passed, 1329 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS granite_eme: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off (flow platform's library 0.1.3): setup +0.112 ns at slow, hold
+0.118 ns at fast and +0.238 ns at slow, recovery +5.293 ns, removal +0.432
ns at fast, output setup +2.176 ns, power 199.99 mW, drop 0.059% on VDD and
0.082% on VSS, register clock edge at most 85 ps at typical, port skew
0.066 ns (clk_core) and 0.041 ns (clk_ring) at slow, 110,965 synthesized
cells. Coverage 100% of lines and 98.5% of branches; mutants 30 of 30 of
the whole draw and 19 of 20 of the control draw (below).

Own scripts (kit library 0.1.4 unless named):

=======================================  ==========================================================
Check                                    Result
=======================================  ==========================================================
``make final-timing``                    setup +0.091, recovery +5.231, hold +0.226, removal +1.012
                                         ns at slow; hold +0.106, removal +0.399 ns at fast
``make check-reset-assertion``, kit      tree 1.322 to 2.322 ns, edge at most 0.283 ns; res_valid
                                         +1.576, res_state +1.441, res_resp +1.005, res_well
                                         +1.198, SRAM read enables +1.043, write enables +0.765,
                                         write address and data +2.416 ns
the same check, platform library         tree 1.306 to 2.297 ns; worst class the write enables,
                                         +0.852 ns
``make clock-report``                    register skew 0.227 ns at slow (aim 0.30); mean register
                                         latency 1.928 ns (clk_core) and 1.424 ns (clk_ring) at
                                         slow; SRAM clock pins at 1.349 ns mean; edges at typical
                                         at most 90 ps at registers and 100 ps at clock gates
``make check-liberty``                   240 port checks a corner; slow view 0.101 ns below to
                                         0.004 ns above sign-off, fast view 0.060 to 0.003 ns below
``make check-em``                        worst 16.6% of the limit, on a VSS Metal1 rail
``make hold-census``                     318 hold buffers after the tree, 1,041 in the final layout
``make census``                          116,999 cells placed, 125,208 final
``make power-breakdown``                 SRAMs 102.55, register clock pins 31.52, register data
                                         13.83, clock leaf 12.35 and trunk 8.53 mW
``make check-scan``, ``check-xprop``,    passed: 8 chains shift on the final netlist, no unknown
``netlist-latency``, ``equiv-final``,    output after reset, latency 11 and the 8-cycle repeat on
``check-pins``, ``check-macros``         both netlists, the final netlist equal to the RTL
=======================================  ==========================================================

Failing endpoints by stage against run 22
-----------------------------------------

``make period-trial`` with TRIAL_PERIOD=8.333 and the layout's own
extraction, on run 26's trial F, whose placement, trees and routes this
layout shares (it differs only by the routed repair of commit 11e3a6d):

================  ===============  ===============  =================
Endpoints         Run 22 failing   Run 22 worst     3.0 worst (ns)
                  (kit library)    (kit library)    no endpoint fails
================  ===============  ===============  =================
P2 (SRAM read)    13               -0.193           +0.082
P3                33               -0.153           +0.454
P4                128 + 62 slots   -0.840           +0.109
P5                163              -0.780           +0.109
P6                60               -0.757           +0.100
P7                28               -0.737           +0.425
P8                12               -0.788           +0.136
P9                37               -0.840           +0.211
P10               440              -0.833           +0.151
P11 (SRAM write)  20               -0.608           +0.445
================  ===============  ===============  =================

Extra DRC rules
---------------

``make drc-extra`` ran the kit's extra rules once on the GDS of the same
final DEF, in the build folder of run 26's trial F after the repair of commit
11e3a6d (its GDS and run 30's are equal by KLayout's layout comparison): 862
rules, 0 markers, 3,325 s. The SRAMs are black boxes, and density was not
checked.

The mutant that survives
------------------------

Mutant 92 of the control draw makes the core's acknowledge follow the
synchronized request (``acknowledge & request_core`` with acknowledge stuck
at 1) before the copy ends. Run 21 caught all 20 control mutants at 10 ns.
At 8.333 ns COMMIT still reads busy for 8 ring cycles at every one of 65
phases with it, and 5,024 commits under a core reset keep the
specification's rule, so no port shows it and the locked bench lets it pass.
The ring unit's sweep at 10 ns fails on it at 65 of 65 phases (``make
test-commit-mutant``, in CI from commit 99cebd6), and tb/pending lists the
miss. The bench stays as locked.
