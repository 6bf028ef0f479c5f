Run 37: release run of 3.1
==========================

One ``make signoff`` from a clean clone of commit 76e4773, 8 threads, with
an empty HOME, its own build folder and the locked limits beside the
checkout; 34.2 minutes. The flow rebuilt the layout from synthesis to GDS
and views (final DEF sha256 1007d334..., the same as runs 35 and 36), ran
the sign-off command with ``--release`` against runs/signoff.csv from run
36, and then every own check. The make ended with exit 0: no own check
failed. ``make picture`` in the same clone drew doc/granite_eme.png.

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS granite_eme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS build/layout/views/granite_eme_slow.lib: 240 port checks within their windows of sign-off at slow_1p08V_125C
   PASS build/layout/views/granite_eme_fast.lib: 240 port checks within their windows of sign-off at fast_1p32V_m40C
   PASS clk_core register skew 0.290 ns at slow, aim 0.300 ns
   PASS clk_core clock gate clock pins (93): edge 0.134 ns at typical, limit 0.150 ns
   PASS slow setup    worst   0.096 ns, 0 failing endpoints
   PASS fast hold     worst   0.088 ns, 0 failing endpoints
   PASS kit: SRAM write enables: 20 paths, worst slack 0.196 ns at u_bank[1].bank.hi.macro/B_MEN
   equivalence: the placed netlist proved equal to the RTL
   equivalence: the final netlist proved equal to the placed one
   rejected as it must be: the final netlist with _099885_ made a NOR2

=====================================  ===========  ===========  ===========
Figure                                 Run 30 (3.0) Run 34       Run 37 (3.1)
=====================================  ===========  ===========  ===========
setup, sign-off                        +0.112       +0.288       +0.288
hold, sign-off (fast)                  +0.118       +0.111       +0.108
setup, kit library (own)               +0.091       +0.059       +0.096
hold, kit library, fast / slow (own)   +0.106       +0.086/+0.270 +0.088/+0.265
power, workload window (mW)            199.99       202.69       202.69
of which the SRAMs (mW)                102.55       102.60       102.60
static drop VDD / VSS (%)              0.059/0.082  0.094/0.130  0.094/0.130
port skew, clk_core at slow (ns)       0.066        0.137        0.139
EM worst (own, % of the LEF limit)     16.6         17.0         17.0
reset check worst (own, kit)           +0.765       +0.196       +0.196
register skew at slow (own)            0.227        0.308        0.290
clock gate edge at typical (own, ps)   100          154          134
ring_in_data[0] view excess, fast      n/a          +0.0105      +0.003
hold buffers (final, census)           1,041        1,842        1,830
synthesized cells                      110,965      111,621      111,621
=====================================  ===========  ===========  ===========

Every own check of the release target passed: macros, scan shift on all 8
chains of the final netlist (7 x 1,666 to 1,667 on clk_core, 1 x 1,449 on
clk_ring), the unknown-output check on the RTL and both netlists, EM, the
census, the pins, the Liberty check and its bad cases, the constraints'
check, the clock report and its bad case, the reset assertion check with
both libraries, the kit library's final timing, the latency runs on both
netlists, the power breakdown and its bad case, equiv-final and its bad
case.

Not run here: CI, which passed 29 of 29 steps in 824 s on a separate clean
clone of 76e4773 with an empty HOME, and the kit's extra DRC rules, which ran on run
36's GDS of the same DEF (runs/36-record-3.1.rst).
