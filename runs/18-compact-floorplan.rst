Run 18: floorplan trials of release 2.0
=======================================

Release 2.0 puts the block into a 3:2 slot of at most 6.4 mm2 (specification,
section Compact derivative). We judged each floorplan at placement and global
routing, and took the one that passed global routing with the routing
reserves of 1.x through detailed routing. Every trial ran the flow of main
from the synthesized netlist of the folded 1.3 sources (104,322 cells), on 6
to 8 threads. The flow's results did not change with the thread count: trial
B on 7 threads and on 8 gave the same final DEF figures.

Timing below is the flow's own, at the slow corner for setup and at the fast
corner for hold, in ns: after placement and repair (placed), after the trees
(tree), and on the routed and extracted block (routed). Overflow counts the
gcell edges over the reserved capacity at the end of the routing stage's
global route, and the tightest area is the router's own figure (GRT-9011).

=====  ========  =======  ==================================  =======  =======  ========  ========  =================  ==========
Trial  Sites     Bank 4   Change                              Placed   Tree     Overflow  Tightest  Routed setup/hold  Violations
=====  ========  =======  ==================================  =======  =======  ========  ========  =================  ==========
A1     6,412     south    1.x flow, timing-driven placement   +1.018   +0.814   2         95%       not routed         n/a
A2     6,412     south    placement also routability-driven   n/a      +0.739   1         102%      not routed         n/a
A3     6,412     south    A2, cells held to 45% at the        +0.746   +0.617   542       121%      not routed         n/a
                          crossroads
A4     6,412     south    A2, Metal3 reserve 0.45             n/a      +0.739   0         94%       +0.462 / +0.065    0
B      6,412     north    A2 with bank 4 facing north         +1.085   +0.889   0         116%      +0.615 / +0.037    0
B2     6,406     north    B on the narrower die               n/a      n/a      3         114%      not routed         n/a
B3     6,406     north    B2, bank 4 pin channel 60 um        n/a      n/a      3         117%      not routed         n/a
B4     6,406     north    B2, reserves 0.45 and 0.10          n/a      n/a      2         116%      not routed         n/a
F      6,406     north    bank 4 as one pair in the middle    +0.859   +0.701   13        114%      not routed         n/a
H      6,406     north    B2, placement aimed at 90% of the   +1.054   +0.926   0         96%       +0.744 / +0.037    0
                          routing capacity
final  6,406     north    H, spares placed after the global   +1.061   +0.828   0         101%      +0.697 / +0.063    0
                          placement
=====  ========  =======  ==================================  =======  =======  ========  ========  =================  ==========

n/a marks a figure that the trial's logs no longer hold: the trials ran in
one build folder and the next trial overwrote the stages it changed. The
final row is main's build of commit 87b7f0f.

Bank 4 facing south
-------------------

With 1.x's arrangement scaled to the 6,412-site die (A1, A2), global routing
stopped one or two edges over the reserve, at the crossroads in the centre
column and at bank 4's pin channel below it. The congestion map showed the
band under bank 4 hottest, where lane 4 and the pins of both bank 4 macros
meet the south lanes' traffic to the centre. Holding the cells at the
crossroads to 45% (A3) pushed the units apart: demand rose from 869,710 to
1,004,224 and 542 edges overflowed, so that idea went. A lower Metal3 reserve
(A4) passed global routing and routed clean, but with 0.46 ns of setup slack.

Bank 4 facing north
-------------------

The architecture allows bank 4 to face north when the south band is the more
crowded. With lane 4 in the north band (B) the same flow passed global
routing with 1.x's reserves and gave 0.15 ns more setup after routing. The
review of the plan then found the 6,412-site die 2.41 um wider than a 3:2 slot
of 6.4 mm2 (DR-40), and on the 6,406-site die the same placement left two or
three edges over, at the corners of bank 4 and in the centre column under a
TopMetal1 strap. The router reported free tracks in all of them:

::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1656.0, 1152.0) (1684.8, 1180.8) um: 117% of what detailed routing can fill; 0.1% of the die is above 100%.

Neither a deeper pin channel for bank 4 (B3) nor lower reserves (B4) cleared
them, and bank 4 as one pair in the middle of the row (F), the third
arrangement, made it worse. The cause is that the placer swells cells only
where routes would exceed the full capacity, and the trees (about 2,700
buffers and 510 mm of wire) and repair come after it. Aimed at 90% (H), the
placer spread the crossroads a little more, global routing ended without
overflow, the tightest area fell to 96% and setup rose to +0.744 ns.

Spare groups
------------

In H the spare groups were still fixed at the places of a first global
placement, and the second placement around them left the input group
128.8 um and the lik3 group 207.9 um from their nearest registers, with none
within 100 um. In the final flow the groups are placed right after the one
global placement and legalized with the other cells. The placement stage's
report then reads:

::

    spares: group input  at 1770.3 1270.2 um, nearest register 1.1 um, 33 within 50 um and 90 within 100 um of 270
    spares: group lik3   at 2017.3 601.9 um, nearest register 3.9 um, 21 within 50 um and 43 within 100 um of 216
    spares: group result at 2644.0 1168.7 um, nearest register 8.7 um, 6 within 50 um and 7 within 100 um of 54
    spares: group ring   at 1326.6 1523.5 um, nearest register 11.7 um, 39 within 50 um and 147 within 100 um of 2777

Every group lies within 11.7 um of a register of its unit. The result
group has few registers near it because the 54 result registers are spread
between the centre and the east edge.

The chosen layout
-----------------

The final flow passed global routing with 1.x's reserves (23.3% of the
capacity used, tightest area 101%), and the router left no violation and no
antenna fault. The repair stage found nothing to repair. Figures beside 1.3
(run 17), from the flow's census of each final DEF:

=====================================  ==============  ==============
Figure                                 1.3 (run 17)    2.0 (run 18)
=====================================  ==============  ==============
die (um)                               3,464.64 x      3,097.92 x
                                       2,309.58        2,063.88
die area (mm2)                         8.002           6.394
utilization at floorplan               52.4%           65.7%
placed and routed cells, no fill       119,379         118,587
standard-cell area (mm2)               1.838           1.832
hold buffers (hold census)             1,709           1,664
clock tree buffers                     n/a             2,938
=====================================  ==============  ==============

Placement times with ideal clocks. The port budgets follow the registers'
mean clock arrival, so the tree column times the same paths with the trees
built (2.3 ns of latency) before any routing. The worst paths of the final
flow at the slow corner, from the stage reports:

=========  ===================================================  ========
Stage      Worst setup path                                     Slack
=========  ===================================================  ========
placed     u_lik[3] cross_scale_p4 to numerator_p5 (multiply)   +1.06
placed     u_resp resp_p9 to u_upd[0] update_record             +1.07
tree       u_bank[1] record_p3 to u_lik[1] det_p4               +0.828
tree       u_upd[4] update_record to bank 4's hi SRAM           +0.833
routed     u_bank[3] record_p3 to u_lik[3] det_p4               +0.697
routed     u_resp resp_p9 to u_upd[0] update_record             +0.716
=========  ===================================================  ========

The responsibility broadcast from the crossroads to lane 0 in the north-west
corner is among the worst paths at every stage, the cost of the long way
from the centre column. The clock trees are the subject of run 19 and the
sign-off figures of the layout that of run 20.

What was not checked
--------------------

The trials were judged by the flow's own timing and global routing. Only A4,
B, H and the final layout were routed in detail, and only the final layout
went to sign-off. Each trial is one draw of the placer, so a difference of a
few tens of picoseconds between trials says little.
