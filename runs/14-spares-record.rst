Run 14: the 1.2 layout with spare cells, recorded
=================================================

The layout of 1.2 is the RTL of run 13 with both layout changes of run 13
(leaf slew aim, power recovery) and the 19 spare groups of flow/spares.tcl.
``make record`` on commit ed47922 built it from scratch on 8 threads and ran
the whole sign-off with ``--record``, which wrote runs/signoff.csv (committed
as 8265215).

::

   PASS  power        4 of 4 items passed, 956 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=166.2 period_ns=10 setup_slack_ns=0.8739 hold_slack_ns=0.094819
   SIGNOFF PASS granite_eme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  =======  =======  =======
Figure                             r1       e1       run 14
=================================  =======  =======  =======
power (mW)                         168.26   167.09   166.20
setup, slow (ns)                   +1.244   +1.233   +0.874
hold, fast (ns)                    +0.049   +0.049   +0.095
clk_core latency, slow (ns)        n/a      2.576    2.528
clock power (sign-off, mW)         20.62    19.39    18.53
hold buffers                       1,294    2,055    1,709
=================================  =======  =======  =======

Routing left hold at the fast corner at +0.012 ns by the flow's own estimate,
under the repair stage's margin, so the repair stage added 361 hold buffers
and routed 948 nets again (repair.log: "hold WNS 0.012 at fast" before,
"0.084" after). Sign-off then read +0.095 ns. Setup fell from +1.23 to
+0.87 ns against e1. The spares take space where the first placement put each
unit's densest register cluster, and the power recovery sizes cells down to
its 0.6 ns margin. We did not trace which of the two costs more.

The spare groups keep their cells, places and connections from placement to
the final DEF. In this layout the nearest register of each group's unit lies
11 to 150 um away (place.log). The result group, at the place where the
first placement had the result register, is 123 um from the nearest result
register after the placement proper, and the group of update lane 3 is
150 um from its nearest register.

A clean clone of ed47922 passed CI (``bash .ci/run``, empty HOME), 22 of 22
steps in 9.0 minutes. The floorplan check's scan item first failed there on
the 38 spare flops (commit 1f1bf0d), and now holds them to no chain and no
clock from a port. With that rule pointed at the three res_state flops, which
are on a chain, the item fails as it must.

What was not checked: the extra DRC rules (run 15 runs them), the views and
the own checks (run 15).
