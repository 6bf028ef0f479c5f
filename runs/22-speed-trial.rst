Run 22: release 2.0 timed at 8.333 ns
=====================================

The next speed grade runs clk_core at 8.333 ns (120 MHz) on the outline of
release 2.0. As its starting point, run 22 times 2.0's final routed layout,
the one that run 21 released (final DEF sha256 71a83d5b...), at that period.
It is a trial only and nothing of it ships. The RTL, the constraints, the
flow and the layout are unchanged, and no layout stage ran.

The trial is ``make period-trial`` (scripts/period_trial.tcl, *own script*).
It writes a copy of the constraints into its run folder with the func line
``set core_period 10.0`` replaced by the trial period and stops if it does
not find that line exactly once. Everything else is as locked: propagated
clocks, 5% derates on cells and nets, 0.30 ns setup and 0.05 ns hold
uncertainty, the 4.5 ns input and 4.0 ns output budgets from the registers'
mean clock arrival, and the 10 ns set_max_delay on the crossings and reset
inputs. clk_ring stays at 50 ns. OpenROAD reads the final DEF and sign-off's
own extraction of it, one corner a session, slow for setup and recovery and
fast for hold and removal.

Sign-off reproduced at 10 ns
----------------------------

At 10 ns the script first gave +0.827 ns of setup slack where sign-off has
+1.124 ns, and +0.064 ns of hold against +0.087 ns. Layout, parasitics and
constraints were the same, and the difference is the standard-cell Liberty.
Sign-off reads the flow platform's copy of it (revision 0.1.3 of June 2025,
under /opt/orfs/flow/platforms/ihp-sg13g2/lib), while the layout flow and
the trial read the kit's (revision 0.1.4 of November 2025, the Makefile's
LIBS_SLOW and LIBS_FAST). Revision 0.1.4 has new delay tables for 64 cells,
most of them a21oi, a22oi, o21ai, nor4, nand4 and the scan and reset flops,
and new capacitances on about 200 pins. The SRAM views are the same in both.

With sign-off's cell library the script gives sign-off's slack on every
endpoint, 28,613 at slow and 27,256 at fast, within 0.1 ps, and 685 setup
endpoints below 1.667 ns. With the kit's library the slow corner is up to
0.423 ns worse on an endpoint. We give both below. The kit's library is the
one that the layout was optimized against and is the default of the target,
and sign-off's is the one the release was signed with.

=================================  =========  =========  =========  =========
Run 22                             10 ns      10 ns      8.333 ns   8.333 ns
                                   sign-off   kit        sign-off   kit
                                   library    library    library    library
=================================  =========  =========  =========  =========
setup WNS, slow (ns)               +1.124     +0.827     -0.543     -0.840
setup TNS, slow (ns)               0          0          -154.96    -435.17
failing setup endpoints            0          0          685        996
setup endpoints below 1.667 ns     685        996        3,362      3,543
output setup, slow (ns)            +2.522     +2.516     +0.855     +0.849
recovery, slow (ns)                +2.462     +2.403     +0.795     +0.736
hold, fast (ns)                    +0.087     +0.064     +0.087     +0.064
output hold, fast (ns)             +0.165     +0.164     +0.165     +0.164
removal, fast (ns)                 +0.344     +0.335     +0.344     +0.335
=================================  =========  =========  =========  =========

The endpoints that fail at 8.333 ns are exactly those with less than
1.667 ns at 10 ns, because every one of them is a register or SRAM path whose
budget is the period. Hold and removal do not depend on the period. At
8.333 ns the timer warns that clk_core and clk_ring have no common period,
which changes nothing here, since every path between them is bounded by
set_max_delay.

Setup at 8.333 ns
-----------------

We take a path's stages from its registers' names. A name ending in _pN is
stage PN (record_p3, det_p4, resp_p9). The input port's valid, tracker and
enable bits carry their stage as an index (valid[10] is P10). The update
lanes hold P5 to P8 in four slots, which count as one class. update_record
and the result register are P10, and an SRAM pin is P1 on the read port (A)
and P11 on the write port (B). The failing endpoints of run 22 by the stage
of the start and the end:

=============  ===============================  =======  =======  ========  ========  ========
Stages         Units                            Failing  Worst    TNS       Failing   Worst
                                                kit      kit      kit       sign-off  sign-off
=============  ===============================  =======  =======  ========  ========  ========
P1 to P2       SRAM read data, banks 3 and 4    13       -0.193   -0.98     11        -0.167
P2 to P3       forwarding select to the banks   33       -0.153   -1.61     0         passes
P3 to P4       banks to likelihood lanes        128      -0.840   -59.62    92        -0.495
P4 to P5       likelihood lanes                 163      -0.780   -108.64   153       -0.412
P4 to slots    likelihood to update lanes       62       -0.178   -4.56     0         passes
P5 to P6       likelihood lanes                 60       -0.757   -24.49    37        -0.401
P6 to P7       likelihood lanes to u_resp       28       -0.737   -10.79    20        -0.467
P7 to P8       u_resp                           12       -0.788   -6.98     11        -0.444
P8 to P9       u_resp                           37       -0.840   -16.10    25        -0.543
P9 to P10      u_resp to update lanes           440      -0.833   -198.58   334       -0.471
P10 to P11     update lanes to SRAM write data  20       -0.608   -2.84     2         -0.208
all                                             996      -0.840   -435.17   685       -0.543
=============  ===============================  =======  =======  ========  ========  ========

By unit of the endpoint (kit library, sign-off's library in brackets), the
update lanes hold 502 (334) of them, 85 to 143 a lane, the likelihood lanes
351 (282), 58 to 75 a lane, u_resp 77 (56) and the banks 66 (13). Bank 3
takes 38 (10), most of them its read data and its hi macro's write data.
u_input, u_ring, the ports and the synchronizers have none.

What sets the paths
-------------------

The worst failing path of each pair of stages, from run 22's slow summary
(kit library). Data is the delay from the launching clock pin to the
endpoint, cells count the gates after the launch, buffers the buffers and
inverters among them (those named by repair in brackets) with their delay,
length the Manhattan distance from cell to cell along the path, and launch
and capture the clock latency at the two ends.

==========  =======  =====  =====  =========  ======  =====  ======  =======  ==========================================
Stages      Slack    Data   Cells  Buffers    Buffer  Um     Launch  Capture  Start and end
                                              delay
==========  =======  =====  =====  =========  ======  =====  ======  =======  ==========================================
P1 to P2    -0.193   8.247  1      1 (1)      0.408   951    1.773   2.167    u_bank[3] lo macro A_DOUT[7] to read_lo_p2[7]
P2 to P3    -0.153   7.665  34     7 (4)      1.409   1222   2.455   2.231    u_input select_p2[1] to u_bank[0] d0_p3[3]
P3 to P4    -0.840   8.314  40     2 (0)      0.292   408    2.475   2.144    u_bank[3] record_p3[14] to u_lik[3] det_p4[17]
P4 to P5    -0.780   8.232  46     6 (2)      1.077   678    2.410   2.096    u_lik[4] cross_scale_p4[5] to numerator_p5[8]
P4 to slot  -0.178   7.586  43     2 (1)      0.347   397    2.401   2.119    u_lik[1] cross_p4[0] to u_upd[1] slot[4]
P5 to P6    -0.757   8.313  40     4 (1)      1.035   470    2.442   2.151    u_lik[3] reciprocal_p5[6] to ll_p6[14]
P6 to P7    -0.737   8.285  40     4 (3)      1.028   1933   2.434   2.169    u_lik[4] ll_p6[1] to u_resp distance_p7[1][17]
P7 to P8    -0.788   8.344  39     3 (0)      0.580   587    2.453   2.186    u_resp distance_p7[3][5] to reciprocal_p8[1]
P8 to P9    -0.840   8.360  43     6 (6)      1.245   1055   2.456   2.146    u_resp reciprocal_p8[3] to resp_p9[36]
P9 to P10   -0.833   8.453  43     4 (3)      0.808   647    2.416   2.271    u_resp resp_p9[36] to u_upd[0] update_record[51]
P10 to P11  -0.608   8.482  30     9 (1)      2.347   1734   2.466   1.523    u_upd[4] update_record[26] to u_bank[4] hi B_DIN[17]
==========  =======  =====  =====  =========  ======  =====  ======  =======  ==========================================

The ten worst paths overall come from three of these pairs and share their
starts. They are u_bank[3] record_p3[14] to u_lik[3] det_p4[17] (-0.840),
u_resp reciprocal_p8[3] to resp_p9[34], [35] and [36] (-0.813 to -0.840, 42
or 43 cells, 5 or 6 repair buffers of 1.05 to 1.32 ns, 841 to 1,111 um), and
u_resp resp_p9[36] to six bits 51 to 56 of u_upd[0]'s update_record (-0.803
to -0.833, 43 cells, 0.81 ns in 4 buffers, 618 to 647 um). The largest
fanout on each is 7 or 8, the design's limit, and the wires' own delay is
below 2% of every path's, because the wire load shows in the driving cells'
delay.

Logic depth sets the register paths from P3 to P10. The worst of each pair
carries 39 to 46 cells and 8.2 to 8.5 ns of data delay, where 8.333 ns
leaves about 7.5 ns after the uncertainty, the setup time of about 0.35 ns
and the clock skew. The skew costs 0.15 to 0.33 ns a path before the 0.08 to
0.12 ns that reconvergence gives back, because the launching registers sit
on later leaves (2.40 to 2.48 ns) than the capturing ones (2.10 to 2.27 ns).
Every stage from P3 to P10 is short by about the same 0.74 to 0.84 ns, so
moving work from one to the next does not help. On top of the depth, P6 to
P7 and P8 to P9 cross 1.9 and 1.1 mm to and inside the crossroads, P9 to P10
spends 0.81 ns in the buffers that carry the responsibilities to lane 0 in
the north-west corner, and P8 to P9 1.25 ns in six repair buffers.

The update lanes' own work from P4 to their slots is as deep (43 cells) but
shorter (7.59 ns), and fails by 0.18 ns. Three classes are short for other
reasons. The SRAM read path (P1 to P2) spends 7.82 ns in the macro (7.45 ns
in the library, with the late derate), and then 0.41 ns in a repair
sg13g2_buf_1 that drives 951 um of wire to a read register placed far from
its pin, whose 0.45 ns slew also raises the register's setup time to 0.46
ns. The write data path (P10 to P11) is 30 cells of the encoder with 2.35 ns
in 9 buffers over 1.7 mm from lane 4 to bank 4, and it loses the SRAM
clock's lead in full, because the write port is clocked 0.94 ns before
update_record. The forwarding select (P2 to P3) goes from the input port to
bank 0 over 1.2 mm with 1.41 ns in 7 buffers.

SRAM paths
----------

==================================================  ===================  ===================
Run 22, 8.333 ns                                    kit library          sign-off's library
==================================================  ===================  ===================
SRAM clock lead over the registers' mean, slow      0.499 to 0.735 ns,   same
                                                    mean 0.632 ns
SRAM clock lead, fast                               0.206 to 0.299 ns,   same
                                                    mean 0.263 ns
read data to read registers (P1 to P2), slow        13 failing in        11 failing in
                                                    bank 3 lo (-0.193)   bank 3 lo (-0.167)
                                                    and bank 4 hi        and bank 4 hi
                                                    (-0.136), others     (-0.119)
                                                    +0.030 to +0.484
read address and enables (P1), slow                 +0.472 or more       +0.626 or more
write address, data and enables (P11), slow         20 failing on the    2 failing on the
                                                    hi macros of all     hi macros of banks
                                                    five banks, worst    3 and 4, worst
                                                    -0.608 (bank 4),     -0.208 (bank 4)
                                                    lo macros +2.45 or
                                                    more
SRAM inputs, hold at fast                           +0.068 or more       n/a
==================================================  ===================  ===================

The lead is that of run 19 (0.64 ns at slow, 0.26 ns at fast). It gives the
read path time and costs the write path the same, and the SRAM inputs' hold
at fast (+0.068 ns at bank 4's write address) leaves no room to shrink it.

Ports
-----

Every port path passes at 8.333 ns. The budgets are absolute, so the block
side of each port keeps its 10 ns slack less 1.667 ns.

==============================  =========  ======  ======
Run 22, kit library             Paths      Setup   Hold
==============================  =========  ======  ======
smp_valid                       2          +0.916  +0.269
smp_well                        10         +0.988  +0.097
smp_x0, smp_x1                  28         +1.366  +0.107
smp_restart                     1          +1.802  +0.224
scan_in                         8          +1.236  +0.064
rst_core_n, rst_ring_n          4          +2.612  n/a
res_resp                        40         +0.849  +0.248
res_well                        10         +2.454  +0.269
res_state                       3          +2.785  +0.296
res_valid                       1          +3.219  +0.206
ring ports (clk_ring)           18         +28.48  +0.164
==============================  =========  ======  ======

Whether the chip keeps the 4.5 ns and 4.0 ns budgets at 120 MHz is for the
integration notes of the speed grade to say. They leave the chip 3.8 ns and
4.3 ns of each cycle at 8.333 ns.

Core reset
----------

The core reset leaves u_core_reset_sync.stage2, passes the test-mode mux and
reaches 1,913 RESET_B pins (1,876 registers and the 37 spare flops). The
other 10,990 RESET_B pins of the block are tied high through the tie groups.
No stage of the flow builds the reset as a tree. It is left to the layout's
repair, whose names its buffers carry (278 rebuffer, 62 fanout and 31
load_slew). Run 22's reset report finds 372 buffers, 276 of them
sg13g2_buf_1, 77 buf_2 and 19 larger, with a median slew of 0.28 ns at slow
(0.50 ns at most). 169 buffers drive exactly one further buffer and 113
drive none, so the net is mostly a set of chains, with 135 buffers at the
fanout limit of 8. A tree of fanout 8 would reach 1,913 pins in four levels,
and the chains reach them in 4 to 19, 11 for half of them:

=====  =========  ============  ================  ==============
Depth  Registers  Longest (um)  Recovery, slow    Removal, fast
                                at 8.333 ns (ns)  (ns)
=====  =========  ============  ================  ==============
4      7          508           +6.154            +0.476
5      34         829           +5.518            +0.495
6      45         1,454         +5.159            +0.604
7      100        1,737         +4.746            +0.660
8      154        2,246         +4.345            +0.697
9      225        2,552         +3.996            +0.770
10     305        2,960         +3.584            +0.858
11     283        3,261         +3.158            +0.947
12     253        3,543         +2.746            +1.137
13     165        3,552         +2.524            +1.218
14     115        3,649         +2.303            +1.300
15     76         3,736         +1.898            +1.426
16     69         3,834         +1.465            +1.597
17     47         3,991         +1.111            +1.713
18     28         3,825         +0.736            +2.001
19     7          3,876         +1.291            +2.157
=====  =========  ============  ================  ==============

Depth counts buffers after the mux, and length adds the distances from cell
to cell along the chain, which reach 4.0 mm on the 3.1 mm die. The worst
recovery path is the one of sign-off in run 21, u_core_reset_sync.stage2
to u_upd[1].lane.lfsr[53], through the mux and 18 buffers (12 of them
sg13g2_buf_1 at fanout 6 to 8), 6.70 ns from the synchronizer's clock pin to
the reset pin, of which 5.97 ns in the buffers:

::

   0.736  6.698  19  18  18  5.972  1.9%  2515  8  2.484  2.097  u_core_reset_sync.stage2$_DFF_P_/Q (sync) -> u_upd[1].lane.lfsr[53]$_DFFE_PP1P_/RESET_B (dither)

Recovery keeps +0.736 ns at 8.333 ns (+0.795 ns with sign-off's library)
and falls 1:1 with the period, so it would fail below about 7.6 ns. Removal
is +0.335 ns at fast, on the ring reset, and +0.476 ns on the core reset.
The ring reset is a chain as well (72 pins, 14 buffers, 11 deep), which its
50 ns clock hides.

Both synchronizers also assert their reset on a clock edge, so that a reset
acts on a cycle boundary (specification, section Clocks, resets and modes).
The timer leaves the registers' clear arcs off by default, and sign-off
times the reset only to the reset pins. The trial turns them on at the end
of each session and times the cleared outputs against the next edge:

================================  ==============  ==============  ==============
Run 22, kit library, slow         10 ns           8.333 ns        8.333 ns,
                                                                  failing
================================  ==============  ==============  ==============
SRAM write enables                +1.400          -0.267          2
SRAM write address and data       -0.263          -1.930          38
SRAM read enables                 +0.836          -0.831          14
res_valid                         +0.978          -0.689          1
res_state and res_resp            -1.714          -3.381          35
res_well                          +0.286          -1.381          6
clock gate enables                +0.103          -1.564          30
register data inputs              -3.308          -4.975          1,736
================================  ==============  ==============  ==============

Most of these endpoints are registers of stages that the reset empties,
whose value in that cycle does not matter. The result pins and the macros'
write port do matter, because the interface gives no result for samples in
flight at a core reset and the reset keeps the memories. At 10 ns res_valid
and the write enables clear in time. Only 12 pins of res_state and res_resp
reach their zero up to 1.71 ns inside the 4.0 ns output budget in the cycle
after the reset acts, while res_valid is already low, and no write happens,
so the late write data is harmless. At 8.333 ns res_valid itself clears
0.689 ns late, so the receiver can take a result that is not there, and the
write enables of bank 1's hi macro clear 0.267 ns late, through the reset of
valid[10] at depth 5 and the 13 buffers and inverters that carry valid[10]
to the ten macros. The write at that edge is then undefined, and a record
that the reset must keep can be corrupted. With sign-off's library the
figures are close (res_state -1.624 ns at 10 ns, res_valid -0.654 ns and the
write enables -0.152 ns at 8.333 ns). At fast every class passes, by
0.16 ns or more.

A proper fix builds the core reset before placement as a buffered tree with
a latency and skew aim, the way the tree builder builds the clocks, from
sized buffers and without serial chains. It should then reach every pin
within about the clock latency (2.3 ns at slow), which would clear the
result pins and the write port at 8.333 ns and restore the recovery slack. A
reset stage in each unit, clocked by the tree and fed from the synchronizer,
would also bound the wire, but it adds one edge. The reset would then act
after the third rising edge of clk_core with rst_core_n low and release
after the third with it high, and the specification's reset timing, its
section Commit and core reset, the interface's first accepted sample and the
benches would all move by one cycle. Either way the assertion needs a check
of its own, with the clear arcs on.

What each class needs
---------------------

========================================  ===============================================================
Class (run 22, kit library)               Fix
========================================  ===============================================================
P3 to P9 in the likelihood lanes and      Synthesis, and the layout's timing repair, at 8.333 ns. Every
u_resp (428 endpoints)                    stage is about 0.8 ns short, so no stage can lend time to
                                          another, and the latency of 11 cycles and the 8-cycle repeat
                                          allow no new stage. The netlist was synthesized for 10 ns, and
                                          faster adders and multipliers may give the 10% that is
                                          missing. Where one stage stays short (P4 to P5 has the most
                                          endpoints), RTL may move work between P4 and P9 inside a unit,
                                          whose split the specification leaves free.
P9 to P10 into the update lanes           The same synthesis for the multiply, add and saturation, and
(440 endpoints)                           placement and repair for the three buffers (0.81 ns) that
                                          carry the responsibilities to lane 0 in the north-west corner.
                                          P9 and P10 are fixed boundaries, so RTL cannot move the
                                          multiply out of the stage.
P6 to P7 and P8 to P9 wires               Placement, with u_resp's inputs and products nearer the lanes'
                                          ends and the reciprocal's repair buffers (1.25 ns) replaced by
                                          sized drivers.
SRAM read (P1 to P2)                      Placement of the read registers under their macro's data pins
                                          and repair that sizes the buffer on the read data (0.41 ns and
                                          a slow edge). A longer SRAM clock lead would cost hold at the
                                          SRAM inputs, which has 0.068 ns at fast.
SRAM write data (P10 to P11)              Placement of update_record and the encoder next to the hi
                                          macro (1.7 mm and 2.35 ns of buffers now). The encoder cannot
                                          move before P10, whose wide record the forwarding needs.
forwarding select (P2 to P3) and P4 to    Placement and repair: 1.2 mm and seven buffers for the select.
the update lanes' slots                   Both pass with sign-off's library.
core reset tree                           A reset tree built before placement, or a reset stage in each
                                          unit (one more edge of reset timing), and a check of the
                                          assertion with the clear arcs on.
========================================  ===============================================================

What was run
------------

Every run used the working tree at commit fd38326 with the trial's script,
target and bad case uncommitted, main's build of release 2.0 and 4 threads,
from a copy of the checkout with its own kit folder, so as not to run make
beside other jobs in main. Each ``make period-trial`` takes about 5 minutes
for both corners.

.. code-block:: text

   make period-trial THREADS=4
   make period-trial THREADS=4 TRIAL_PERIOD=10
   make period-trial THREADS=4 TRIAL_PERIOD=8.333 PERIOD_TRIAL_DIR=build/period_trial/8.333-signoff-lib \
     PERIOD_TRIAL_LIBS_SLOW="/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib" \
     PERIOD_TRIAL_LIBS_FAST="/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib"
   make period-trial THREADS=4 TRIAL_PERIOD=10 PERIOD_TRIAL_DIR=build/period_trial/10-signoff-lib (libraries as above)
   make test-period-trial THREADS=4

The reports are in build/period_trial/PERIOD/slow and fast: summary.txt,
endpoints.tsv (every endpoint with its slack, unit and stage), paths.rpt
(the ten worst), sram_read.rpt, sram_input.rpt, reset.rpt and
reset_assertion.rpt. The endpoint comparison with sign-off's sta.tsv at
10 ns was a short Python reading of the two tables, not a project script.

The bad case, tests/cases/core_period_unmatched.sdc, writes the func period
as ``set core_period 10``. ``make test-period-trial`` runs the trial on it,
which must stop before reading the design:

::

   FAIL tests/cases/core_period_unmatched.sdc: found 0 lines 'set core_period 10.0', the trial needs exactly one
   rejected as it must be: tests/cases/core_period_unmatched.sdc

Given the real constraints in its place, the test timed them and failed as
it must (``not rejected for its period line: constraints/granite_eme.sdc``).

What was not checked
--------------------

Only the two corners and the func mode were timed. Typical, scan shift and
the ring's own period were not, and sign-off did not run. No layout was
built at 8.333 ns, so the fixes above are estimates, not results. Which of
the two cell libraries the speed grade is signed with is open, and sign-off
and the flow reading different revisions is a finding for sign-off's
configuration that this run does not change. The clear-arc figures assume
the macros' and the receiver's setup windows as the views give them. The
SRAM views' behaviour under an enable that changes inside the setup window
is not specified, and we did not simulate it. The COMMIT busy window at
8.333 ns is covered by ``make test-commit-window`` and was not run here.
