Run 43: release run of 3.3
==========================

One ``make signoff`` from a clean clone of commit c8466a8, 8 threads, with an
empty HOME, its own build folder and the locked limits beside the checkout;
58 minutes. The flow rebuilt the layout from synthesis to GDS and views
(final DEF sha256 bd50d9c2..., the same as run 42's trial E), ran the sign-off
command with ``--release`` against runs/signoff.csv from run 42, every own
check, and sign-off's power and drop on the self-test with the current
density check. The make ended with exit 0: no own check failed. The last two
lines below are the self-test configuration's power check.

::

   PASS  mutants      2 of 2 items passed, 1879 s
           note: survivor 105 (control): rtl/eme_mbist.sv:82: u_mbist.acknowledge is never reset
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS granite_eme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS build/layout/views/granite_eme_slow.lib: 240 port checks within their windows of sign-off at slow_1p08V_125C
   PASS build/layout/views/granite_eme_fast.lib: 240 port checks within their windows of sign-off at fast_1p32V_m40C
   PASS clk_core register skew 0.225 ns at slow, aim 0.300 ns
   PASS kit: SRAM write address and data: 420 paths, worst slack 1.734 ns at u_bank[3].bank.lo.macro/B_ADDR[5]
   PASS slow setup    worst   0.116 ns, 0 failing endpoints
   PASS fast hold     worst   0.107 ns, 0 failing endpoints
   rejected as it must be: the final netlist with _101003_ made a NOR2
   PASS  power        4 of 4 items passed, 647 s
   figures: power_mw=141.45

====================================  =============  =============
Figure                                Run 40 (3.2)   Run 43 (3.3)
====================================  =============  =============
setup, sign-off                       +0.288         +0.258
hold, sign-off (fast)                 +0.108         +0.122
setup, kit library (own)              +0.096         +0.116
hold, kit library, fast / slow (own)  +0.087/+0.261  +0.107/+0.323
recovery / removal, kit (own)         +5.052/+0.409  +5.077/+0.282
power, workload window (mW)           203.04         202.83
of which the SRAMs (mW)               102.55         102.55
static drop VDD / VSS (%)             0.095/0.131    0.085/0.083
EM worst (own, % of the LEF limit)    17.0           16.0
reset check worst (own, kit)          +0.195         +0.842
register skew at slow (own)           0.290          0.225
clock gate edge at typical (own, ps)  134            120
hold buffers (final, census)          1,830          1,617
synthesized cells                     111,625        112,785
self-test power, M1 to M4 (mW)        141.9          141.4
self-test drop VDD / VSS (%)          0.048/0.106    0.048/0.038
self-test EM worst (own, %)           13.7           10.0
====================================  =============  =============

Every own check of the release target passed: macros, scan shift on all 8
chains of the final netlist (7 x 1,666 to 1,667 on clk_core, 1 x 1,449 on
clk_ring), the unknown-output check on the RTL and both netlists, EM, the
census, the pins, the Liberty check and its bad cases, the constraints'
check, the clock report and its bad case, the reset assertion check with
both libraries, the kit library's final timing, the latency runs on both
netlists, the power breakdown and its bad case, equiv-final and its bad
case. Sign-off's rtl check passed with the note that 1,106 of 42,604 compare
points rest on 20,000 random cycles rather than a proof.

Not run here: CI, which passed 31 of 31 steps in 1,216 s on a separate clean
clone of c8466a8 with an empty HOME, niced beside this run; and the kit's
extra DRC rules, which ran on run 42's GDS of the same final DEF (862 rules,
0 markers, 3,205 s). ``make picture`` on run 42's build of the same final
DEF drew doc/granite_eme.png.
