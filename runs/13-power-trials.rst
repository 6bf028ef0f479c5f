Run 13: trial layouts of the power recovery
===========================================

Four layouts, each through the whole flow to a final DEF and a partial
sign-off run (power, slack, electrical, and clocks for the last two), judged
against the breakdown of run 12. All four use the release 1.1 flow of the
layout (commit 6f8cbb9) except for the one change named in each row. Power is
sign-off's power_mw over the workload's streaming window, setup at the slow
corner and hold at the fast corner, in ns.

=====  ==============================================  ======  ======  ======  =======  ============
Trial  Sources                                         mW      Setup   Hold    Latency  Hold buffers
=====  ==============================================  ======  ======  ======  =======  ============
base   1.1's RTL (6f8cbb9)                             190.89  +0.875  +0.059  n/a      n/a
r1     RTL of 8753955 (slots, copies, read registers)  168.26  +1.244  +0.049  n/a      1,294
e1     r1 with a leaf slew aim of 0.15 ns              167.09  +1.233  +0.049  2.576    2,055
e2     r1 with power recovery after the tree           167.86  +1.177  +0.049  2.293    1,350
=====  ==============================================  ======  ======  ======  =======  ============

Latency is sign-off's clk_core latency at the slow corner, which runs base and
r1 did not measure. The hold buffers are counted by ``make power-breakdown``
in the final layout.

The new layout of 1.1's RTL (base) comes out 2.4 mW under 1.1's release
(193.3 mW), which is the spread between two layouts of the same netlist. The
RTL changes take 22.6 mW off it.

RTL changes (r1)
----------------

================================  =========  =======  =======
Class (mW)                        1.1 (r12)  base     r1
================================  =========  =======  =======
register clock pins               42.85      n/a      26.40
register data                     12.85      n/a      11.38
clock leaf buffers and wires      16.96      n/a      12.04
clock trunk buffers and wires     12.44      n/a      8.21
logic and repair buffers          21.85      n/a      24.02
================================  =========  =======  =======

The update lanes' slots (3,880 flops) cost 7.37 mW against 20.6 mW for the
P5 to P8 stages of 1.1, and the lanes' logic rose by 0.9 mW and their repair
buffers by 1.3 mW for the read muxes. The copies fell from 4.65 to 0.36 mW
and the read registers from 1.52 to 1.19 mW. The clock tree lost 9.2 mW, more
than the planned 5 mW, because the trunk to the slot gates runs one cycle in
four too. Setup improved by 0.37 ns, since the P5 to P8 registers no longer
sit on a chain of stages that the placer has to spread along the lanes. The
slack gain is an observation of these two layouts and was not traced path by
path.

Clock leaf slew (e1)
--------------------

The tree builder aims the leaves at 92.5 ps at the slow corner, the libraries'
own figure, and so drives most leaf clusters with sg13g2_buf_8. With an aim of
0.15 ns it used 403 sg13g2_buf_2 where r1 used 186, and 137 fewer buffers in
all (2,468 against 2,605 for clk_core). The clock buffers cost 1.26 mW less.
The tree is 0.28 ns later at the slow corner, and the clock pins see 83 ps at
the typical corner (sign-off's limit is 150 ps). The later capture clock
needed 761 more hold buffers, which cost 0.07 mW. Hold slack stayed at
+0.049 ns.

Power recovery (e2)
-------------------

``repair_timing -recover_power 100 -setup_margin 0.6`` after the tree's setup
repair sized down cells off the critical paths. The logic and repair buffers
cost 0.37 mW less, and setup fell by 0.07 ns at sign-off. The recovery stops at the slack that
it keeps at this stage, 0.813 ns after the tree here, so it had little room.

Decision
--------

Both layout changes stay, since each saves power for a cost that the limits
absorb: e1 costs latency and hold buffers, e2 a little setup. The release
layout adds the spare cells to these.

What was not checked
--------------------

These were partial sign-off runs: no DRC, LVS, drop or function checks ran on
the trial layouts. The trials ran side by side on 4 threads each.
