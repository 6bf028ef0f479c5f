Run 26: synthesis and layout trials at 8.333 ns
===============================================

These trials tested the plan of release 3.0 (specification, section Speed
grade) on the full design, from synthesis at 8.333 ns to a routed and
repaired layout. Each trial ran in a copy of the working tree with its own
build folder, 6 or 8 threads, and each changed one thing against the one
before it. Timing is at slow with the kit's cell library (revision 0.1.4),
which the layout stages read, unless a figure says sign-off, whose library
is the flow platform's (0.1.3).

Synthesis
---------

The flow's synthesis script, unchanged, against the constraints at 8.333 ns.
The estimate is synthesis's own (wires, clock tree and port buffers
estimated); 2.0's netlist had met 10 ns by 0.06 ns on it.

=====================  ========  =========  ==========  ==============================
Setting                Cells     Registers  Estimate    Note
=====================  ========  =========  ==========  ==============================
2.0, 10 ns             104,322   12,937     +0.06       the netlist of runs 21 and 22
default, 8.333 ns      110,975   12,937     +0.002      kept; the worst path is the
                                                        SRAM read, which the lead mends
higher effort          106,446   12,933     -0.006      drops det_p4[4] in four lanes
aim 92% of the period  115,118   12,936     +0.65       drops det_p4[4] in lane 1
aim 85% of the period  116,774   12,935     +0.82       drops it in lanes 1 and 3
=====================  ========  =========  ==========  ==============================

The dropped bits are unread (DR-69). The release keeps the default setting,
where the register policy keeps every register of the RTL.

Layout trials
-------------

=====  ==============================  =======  ========  ========  ==========  ========  ============
Trial  Change                          Placed   Clock     Global    Routed      Repaired  Sign-off
                                       WNS/TNS  tree WNS  route     WNS         WNS,      setup/hold
                                                          tightest              hold at
                                                                                fast
=====  ==============================  =======  ========  ========  ==========  ========  ============
A      netlist at 8.333 ns, 2.0's      -0.115   +0.127    91%       +0.122      as        +0.221 /
       flow                            -34.9                                    routed,   +0.035
                                                                                +0.020
B      core and ring reset trees,      -0.117   +0.190    1 edge    not routed  -         -
       root at the sinks' centre       -34.9              1 track
                                                          over
C      placement aimed at 85% of the   -0.115   +0.193    91%       +0.058      as        -
       routing capacity (90% before)   -34.9                                    routed,
                                                                                +0.046
D      fast branch for the 58          -0.118   +0.156    95%       +0.034      as        -
       registers behind the ports and  -34.9                                    routed,
       the SRAM enables; roots beside                                           +0.055
       the muxes
E      1.8 ns layout reserve on the    -0.116   +0.034    92%       -0.199      0.000,    +0.084 /
       result ports                    -34.9                                    +0.109    +0.121
F      setup margins in the clock-     -0.116   +0.034    90%       -0.164      +0.080,   release
       tree (0.1 ns) and routed (0.05  -34.9                                    +0.106    run
       ns) repairs
=====  ==============================  =======  ========  ========  ==========  ========  ============

The placed figures use ideal clocks, and their worst paths are the SRAM
reads, which the 0.6 ns SRAM clock lead of the clock-tree stage mends. No
trial overflowed at the placement's congestion estimate (tightest 88 to 89%).
Utilization is 70.7% after the placement's repair in every trial (65.7% at
floorplan, as 2.0).

Trial A is 2.0's flow on the new netlist: every class of run 22 passes after
routing, so synthesis at the shorter clock was the fix for logic depth, and
no RTL change was needed. Its sign-off run (``--only power,slack``) passed
36 of 36 slack items with +0.221 ns of setup and +0.035 ns of hold, and
199.75 mW over the workload's window.

Trial B added the reset trees. Global routing then left one gcell edge one
track over its adjusted capacity at (1828.8, 1144.8) um, at the north-west
corner of bank 4's hi macro, where its read registers' wires meet the
crossroads; the congestion picture of the clock-tree stage showed the hot
spot there. The placer's target was 90% of the routing capacity; trial C
aimed it at 85%, and global routing passed with 91% at the tightest place.

``make check-reset-assertion`` on trial C passed the tree's reach (1.74 to
2.61 ns) but failed the SRAM write enables by 0.046 ns with the kit's
library (+0.049 with sign-off's), and res_resp passed by only 0.031 ns. The
path was three repair buffers between the mux and the root at the sinks'
centre, four tree levels to valid[10], and 4.2 ns of weak repair inverters
from valid[10] to the macros, with slews up to 0.9 ns, which the clock
launch of valid[10] meets with room. Trial D gave the registers behind the
ports and enables their own branch and put both roots beside the mux:
the enables passed by 0.54 ns and the reach fell to 1.36 to 2.22 ns. Then
res_resp[36] failed by 0.205 ns: its register's path to the port ran 2.3
ns through two sg13g2_inv_1 with 1.1 ns slews, which the clock launch
meets by 1.2 ns, so repair left it. Trial E times the result ports in the
layout stages against a 5.8 ns output budget, and every class passed:

::

   PASS kit: core reset tree: 1914 reset pins, 1.354 to 2.267 ns after the synchronizer's clock pin (mean 1.957), skew 0.913 ns, slew at most 0.282 ns; aim 3.000 ns
   PASS kit: res_resp: 40 paths, worst slack 1.098 ns at res_resp[24]
   PASS kit: res_state: 3 paths, worst slack 1.370 ns at res_state[1]
   PASS kit: res_valid: 1 paths, worst slack 1.609 ns at res_valid
   PASS kit: res_well: 10 paths, worst slack 1.118 ns at res_well[6]
   PASS kit: SRAM read enables: 20 paths, worst slack 0.996 ns at u_bank[3].bank.lo.macro/A_MEN
   PASS kit: SRAM write address and data: 120 paths, worst slack 2.381 ns at u_bank[1].bank.hi.macro/B_DIN[20]
   PASS kit: SRAM write enables: 20 paths, worst slack 0.622 ns at u_bank[0].bank.lo.macro/B_MEN

Trial E's sign-off run (``--only slack,clocks,electrical``) passed all three
groups: setup +0.084 ns and hold +0.121 ns with sign-off's library. Its
routed timing with the kit's library had been -0.199 ns on u_lik[2]'s ll_p6,
and the routed repair brought it to 0.000 ns. Routing lowered the worst slack
by 0.12 to 0.23 ns from the clock-tree stage in trials C to F (0.005 ns in
trial A), so trial F repairs setup to 0.1 ns after the
tree and to 0.05 ns (with 0.05 ns margin) after routing: its routed -0.164
ns became +0.080 ns. The same files built with 4 threads gave the same
figures. Its final timing with the kit's library and the SDC as written
(``make final-timing``) is +0.082 ns setup, +0.226 ns hold and +5.231 ns
recovery at slow.

Release 2.0 at 8.333 ns
-----------------------

``make final-timing`` with release 2.0's layout named as FINAL_TIMING_DEF
fails at slow, as it must: setup -0.969 ns with 1,152 failing endpoints
(kit library, own extraction), while recovery, hold and removal pass.

The reset assertion check, run on release 2.0's layout (rebuilt from
4635cf4 to the same final DEF, sha256 71a83d5b...) with main's constraints,
fails every judged class, as it must:

::

   FAIL kit: res_resp: slack -2.981 ns at res_resp[13]
   FAIL kit: res_state: slack -3.450 ns at res_state[0]
   FAIL kit: res_valid: slack -0.709 ns at res_valid
   FAIL kit: res_well: slack -1.414 ns at res_well[8]
   FAIL kit: SRAM read enables: slack -0.896 ns at u_bank[0].bank.lo.macro/A_MEN
   FAIL kit: SRAM write address and data: slack -2.031 ns at u_bank[4].bank.hi.macro/B_DIN[17]
   FAIL kit: SRAM write enables: slack -0.271 ns at u_bank[1].bank.hi.macro/B_MEN

With sign-off's library the figures are close (res_valid -0.673 ns, write
enables -0.155 ns). They differ from run 22's by up to 0.04 ns, because this
check reads the layout's own extraction and run 22 read sign-off's.

Power before routing
--------------------

``make power-placed`` on trial C's layout after the clock-tree stage, with
trial A's workload activity and sign-off's typical library, gave 205.17 mW:
SRAMs 102.54, registers 45.80, clock network 25.09, logic 31.54 and spare
cells 0.20 mW. The specification's budget divides the 216 mW from these.

What was not checked
--------------------

The trials' sign-off runs covered slack, clocks, electrical and power only;
DRC, LVS, drop, equivalence and the bench on the netlist ran in the release
runs. Trials B to F reused the synthesized netlist of trial A. The reset
check of trials C to E and the final timing of trial F ran on the layout's
own extraction, not sign-off's.
