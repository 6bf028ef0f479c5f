Run 19: clock trees of release 2.0
==================================

The trees of 2.0 are built on the chosen floorplan of run 18 (main's build of
commit 87b7f0f). Two things change from 1.x. The SRAM clock pins get buffer
chains of their own from inner tree nets, in place of taps on register
leaves (DR-36), and the 38 spare flops become sinks of the trees with the
core reset (DR-37). The figures are from ``make clock-report`` on the final
DEF and its SPEF (*own script*), and from the tree builder's log.

The builder made 2,496 buffers for clk_core and 402 for clk_ring, with 453 mm
and 54 mm of wire. It reports the trees before routing as:

::

    [INFO CTS-0901]  Latency 2285.6 - 2368.0 ps, skew 82.4 ps, largest slew at a register 150.0 ps, wire 453413 um
    [WARNING CTS-0912] The tree of clk_core has a skew of 82.4 ps, and routing may add 103.5 ps. That passes -max_skew.

SRAM clock chains
-----------------

Each SRAM's two clock pins hang on a chain of three to five sg13g2_buf_8 from
one of 50 inner nets of clk_core, chosen for an arrival near 0.6 ns before
the registers' mean. The first version placed the chain's first buffer a
share of the way towards the SRAM, so the tree net carried up to 400 um of
new wire and the subtree below it came late, the mechanism of DR-36 on a
smaller scale. In the final flow the first buffer stands beside the tree
net's driver. A bug in the first version also strung the chain in the wrong
order, so that arrivals ran from 1.74 to 2.83 ns. After both fixes the SRAM
pins arrive together:

=========  ======  =================  =====  =====  =====  =====  ========
Clock      Corner  Sinks              Count  Min    Mean   Max    Skew
=========  ======  =================  =====  =====  =====  =====  ========
clk_core   slow    registers          11553  2.226  2.325  2.478  0.252
clk_core   slow    clock gates        92     1.159  1.507  1.847  0.688
clk_core   slow    SRAM clock pins    20     1.587  1.689  1.820  0.233
clk_ring   slow    registers          1422   1.448  1.509  1.550  0.102
clk_core   typ     registers          11553  1.416  1.490  1.588  0.172
clk_core   fast    registers          11553  0.958  1.021  1.091  0.133
clk_core   fast    SRAM clock pins    20     0.721  0.757  0.813  0.092
=========  ======  =================  =====  =====  =====  =====  ========

The SRAMs lead the registers' mean by 0.64 ns at slow and 0.26 ns at fast.

Register skew
-------------

The register skew at slow came to 0.238 ns on the first layout and 0.252 ns
on the final one, against 0.197 ns in 1.1 and 0.468 ns in 1.2 and 1.3. The
arrivals spread smoothly from 1.94 to 2.18 ns on the first layout, with no
tail like that of DR-36, and the latest registers sit behind clock gates. We
tried three ways to lower it, each on the first layout:

========================================  ===================  ================================
Trial                                     Tree skew (builder)  Outcome
========================================  ===================  ================================
as built                                  97.6 ps              global routing passed
clock wires on Metal3 to Metal5 only      113.6 ps             global routing overflowed
leaf clusters at most 60 um across        87.2 ps              latency 2.79 ns, not 2.15 ns;
                                                               global routing overflowed
the router's own tree repair after the    97.6 ps              its round on clk_core was undone
builder (in a trial only)                                      as no better; routing overflowed
========================================  ===================  ================================

None gave a better tree that routed, so the tree stays as the builder made it.
The first aim of the plan, 1.1's 0.20 ns, was then replaced by 0.30 ns,
derived from hold at the fast corner and setup between branches
(specification, section Compact derivative; DR-47). The clock report checks
it, and its bad case with a 20 ps edge limit is rejected as it must be.

::

    FAIL clk_core register skew 0.238 ns at slow, aim 0.200 ns        (first layout, first aim)
    PASS clk_core clock gate clock pins (92): edge 0.141 ns at typical, limit 0.150 ns
    PASS clk_ring clock gate clock pins (85): edge 0.089 ns at typical, limit 0.150 ns

Every clock gate's clock pin sees an edge of at most 141 ps at the typical
corner, and every register pin at most 95 ps. In 1.3 one clock gate's pin saw
0.21 ns.

Spare flops
-----------

37 spare flops went to clk_core and one (of the ring group) to clk_ring,
each through the clock's root net, so that the builder put them on leaves
ahead of any clock gate. Their RESET_B nets lie 5 to 526 um away (median
63 um, 17 within 50 um), because the lanes have few registers with a reset:
the spare flops of the lik and upd groups reach the reset tree of a nearby
unit. The longest such wires are on the reset tree, which sign-off times at
both corners.

What was not checked
--------------------

The trials of the tree were judged by the builder's skew and by global
routing, not routed in detail. The skew figures are midway between early and
late arrival, with the functional constraints.
