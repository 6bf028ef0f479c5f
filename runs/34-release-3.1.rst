Run 34: release run of 3.1
==========================

One ``make signoff`` from a clean clone of commit d632195, 8 threads, with
its own build folder and the locked limits beside the checkout. The flow
rebuilt the layout from synthesis to GDS and views (final DEF sha256
e3cd7783..., the same as runs 32 G and 33), ran the sign-off command with
``--release`` against runs/signoff.csv from run 33, and then every own
check. The make ended with three own checks failed: check-liberty,
clock-report and equiv-final, whose proof of the final netlist against the
RTL ended inconclusive at its 1,200 s budget with 523 points undecided
(sign-off's equiv and rtl checks passed).

::

   PASS  gatesim      24 of 24 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 1523 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS granite_eme: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL ring_in_data[0] setup: the view gives 29.305 ns of slack, sign-off 29.294 ns (+0.010, outside -0.083 to +0.010)
   FAIL clk_core register skew 0.308 ns at slow, aim 0.300 ns
   FAIL clk_core clock gate clock pins (93): edge 0.154 ns at typical, limit 0.150 ns

=====================================  ===========  ===========
Figure                                 Run 30 (3.0) Run 34 (3.1)
=====================================  ===========  ===========
setup, sign-off                        +0.112       +0.288
hold, sign-off (fast)                  +0.118       +0.111
setup, kit library (own)               +0.091       +0.059
hold, kit library, fast / slow (own)   +0.106       +0.086 / +0.270
power, workload window (mW)            199.99       202.69
of which the SRAMs (mW)                102.55       102.60
static drop VDD / VSS (%)              0.059/0.082  0.094/0.130
EM worst (own, % of the LEF limit)     16.6         17.0
reset check worst (own, kit)           +0.765       +0.196 (write enables)
register skew at slow (own)            0.227        0.308
clock gate edge at typical (own, ps)   100          154
hold buffers (final)                   1,041        1,842
synthesized cells                      110,965      111,621
mutants, all / control                 30/30, 19/20 30/30, 20/20
=====================================  ===========  ===========

The two misses are the clock tree's and the views'. The register skew and
the clock gate's edge come from the tree that the clock-tree stage built on
this placement; the aim of 0.30 ns comes from hold at fast, where hold
passes with +0.086 ns (kit) and +0.111 ns (sign-off). The view's excess at
ring_in_data[0] is half a picosecond over the check's window. Mending either
needs a new clock-tree stage or a scripted ECO on the routed database and
then a new record and release run. They are listed in signoff/pending with
the equivalence check, which needs a larger budget or a proof split by unit.

The power breakdown (``make power-breakdown``, own) gives the SRAMs
102.60 mW, register clock pins 31.77, register data 13.77, clock buffers
and wires 22.40, logic 23.41 mW; u_mbist draws 0.04 mW over the workload,
where it is idle behind its clock gate. Hold buffers rose from 1,041 to
1,842, mostly on clk_core data and scan paths after the tree (317 and 185
at the clock-tree stage).

The kit's extra DRC rules ran on trial G's GDS of run 32, which equals this
run's but for the time stamps of its 257 structures (1,548 bytes, same
size): 862 rules, no marker, 3,686 s.

Not run here: CI, which passed on a clean clone of the same commit (29 of 29
steps, 775 s).
