Run 07: hold buffers by class, and the repair stage
===================================================

Run 06's layout held 3,311 hold buffers, and hold at the fast corner passed
by only 0.037 ns. A new script (scripts/hold_buffers.tcl, ``make
hold-census``) follows each hold buffer to the pins it delays and sorts them
by endpoint class. A buffer that delays pins of two classes counts as mixed.

The launch side was read as well, with the fast corner's extraction loaded:
every endpoint behind a hold buffer was launched by a flop or a port, none by
an SRAM, so the SRAMs' early clock (0.6 ns ahead of the registers) causes no
hold repair on the read data. The SRAM inputs need buffers because they need
about 0.9 ns of hold, as planned.

For the rest, the capture clock arrived 0.1 to 0.25 ns after the launch
clock at almost every buffered endpoint (both scan and data). Two clock
choices caused that:

* The tree builder may spend skew on setup up to its skew limit, which was
  0.15 ns. On the same placement, a limit of 0.05 ns took the buffers after
  the tree from 1,654 to 947 and setup after the tree from +0.901 to
  +1.025 ns, for 0.24 ns more latency. A limit of 0 gave 1,580, and 0.03 the
  same tree as 0.05.
* The chains were stitched by location before the tree existed. In the tree
  stage's database, 7,390 of the 12,752 scan hops crossed from one leaf net
  to another, and every one of the 1,184 scan hops that held a hold buffer
  was among them; no hop within one leaf needed one. The chains are now
  reordered after the tree (flow/scan.tcl, scan_reorder_by_leaf), so that
  each leaf's flops follow each other, with the leaves in the same U as
  before.

Both changes are in commit a0841c8. The counts below are from the layouts of
commits 283e190 (run 06) and a0841c8, each built with 8 threads.

=====================  ================  ================
Class                  Before (283e190)  After (a0841c8)
=====================  ================  ================
SRAM inputs            181               109
scan paths             1,048             332
reset pins             0                 0
synchronizer inputs    0                 0
clk_ring data          1                 6
clk_core data          1,448             877
output ports           0                 8
more than one class    633               59
total                  3,311             1,391
=====================  ================  ================

After the tree alone the total is 884 (scan paths 136). The routing stage's
repair adds the rest, because the global routes lengthen the clock wires
that the placement estimate had short. The flow's own figures for the routed
layout moved from +0.490 to +0.289 ns of setup at the slow corner (the worst
path is the same reciprocal to responsibility path in u_resp) and from
+0.019 to +0.045 ns of hold at the fast corner. Sign-off's figures are in
run 08.

Repair stage
------------

This stage was called the ECO stage (flow/eco.tcl, make eco) until release
1.1, when ECO came to mean the functional change on the released database.
It is now flow/repair.tcl and make repair, with the same function, and the
log lines below keep the old name.

flow/eco.tcl is the last layout stage. It reads the routed database and the
routing stage's extraction, and repairs setup below 0 at the slow corner,
hold below 0.02 ns at either corner, and any slew, capacitance or fanout
violation. It sizes and buffers, legalizes, removes the wires of every net of
a new, resized or moved cell, routes them again, fills, extracts again and
writes final.def, which the GDS, the views and sign-off read.

On commit f8d1414 it found nothing to repair and passed the database on:

.. code-block:: text

    eco before: setup WNS 0.289 TNS 0.000 at slow, hold WNS 0.045 at fast, 0.166 at slow,
      violations: slew 0, capacitance 0, fanout 0
    eco: nothing to repair, the routed database is final as it stands

The repair path was run once on the same database with the hold target
raised to 0.1 ns, as a trial outside the flow. It rerouted 10,731 nets in
about 12 seconds with no router violation left, and took hold at the fast
corner from +0.045 to +0.125 ns with setup unchanged (+0.288 ns), at the
price of 5,526 more hold buffers. That database was not signed off.

Sign-off of commit 5c61f20
--------------------------

``make signoff`` from a clean checkout of commit 5c61f20 ended in SIGNOFF
FAIL with 27 checks passed and two failed, both on the changes of this run:

.. code-block:: text

    FAIL  design       13 of 14 items passed, 2 s
            fail rtl/tool_switches: 2 places where one tool reads other code than another,
            assertions aside: rtl/eme_lik.sv:62 `ifndef SYNTHESIS, rtl/eme_upd.sv:74 `ifndef SYNTHESIS
    FAIL  electrical   18 of 19 items passed, 239 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

The range assertions' simulation-only flag is replaced by the reset pin
itself (commit 8194e94), and a buffer now drives each scan_out port after its
gate (commit 2f09ec6). design, structure, electrical and slack then passed on
a build of 2f09ec6 (``signoff run --only design,electrical,slack,structure``).

==========================  ==============  ==============
Figure                      Run 06 283e190  Run 07 5c61f20
==========================  ==============  ==============
setup slack, slow           +1.036 ns       +0.852 ns
hold slack, fast            +0.037 ns       +0.065 ns
clock skew                  0.339 ns        0.190 ns
clock latency, slow         2.26 ns         2.40 ns
power                       186.0 mW        193.7 mW
placed cells (no fill)      115,503         114,153
==========================  ==============  ==============

The hold buffer count moves from build to build more than the class table
suggests: the build of commit 2f09ec6, whose only layout change is the eight
scan_out buffers, placed and built its tree differently and ended with 1,980
hold buffers (928 after the tree, 381 on scan paths, 1,337 on clk_core
data). Most of the clk_core data class is added at the routing stage, where
the global routes show the clock wires longer than the placement estimate
did.
