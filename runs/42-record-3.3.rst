Run 42: layout of 3.3 and its record
====================================

3.3 is a new layout from the RTL, which now holds 3.2's gated requests and
the mended self-test handshake, with 3.1's flow. Each trial ran the whole
flow from synthesis with 8 threads, about 2.5 minutes to views.

Trial A, 3.1's flow unchanged: synthesis 112,785 cells, setup +0.116 ns and
hold +0.107 ns with the kit's library, register skew 0.226 ns. The reset
assertion check failed on the self-test's write data:

::

   FAIL kit: SRAM write address and data: slack -0.126 ns at u_bank[2].bank.hi.macro/B_DIN[18]
   FAIL signoff: SRAM write address and data: slack -0.031 ns at u_bank[2].bank.hi.macro/B_DIN[18]

The path runs from the core reset's synchronizer through the main reset tree
(2.4 ns) to the clear of u_mbist.write_pattern[0] (5.33 ns) and then through
eight stages of sg13g2_inv_1, sg13g2_buf_1 and sg13g2_buf_2 with 0.5 to
0.8 ns edges to the macro (10.91 ns, against 10.78 ns required). The clock
launch of the same register met setup by a wide margin, so the repair never
sized that fanout up.

Trial B timed every path from the self-test's write pattern and write
address registers to the period less 3.5 ns from placement on. Global
routing overflowed by one track on one gcell edge at the centre (1,692 to
1,699 um, 1,102 to 1,109 um), where the extra buffers sat.

Trial C kept that reserve for the routed repair alone (flow/reset_tree.tcl,
reset_tree_test_write_reserve). The repair saw -1.836 ns before and met it,
and the check passed: write address and data +1.735 ns (kit), +1.818 ns
(sign-off library). ``make record`` on this build gave SIGNOFF PASS in record
mode (29 checks). The own checks then found check-liberty open: the nine
ring inputs' slow view read +0.018 to +0.027 ns more setup slack than
sign-off (window +0.020 ns) and the fast view +0.008 to +0.012 ns (window
+0.008 ns), and test-check-liberty failed with it, because its bad case
must fail on res_valid alone.

Trial D put a repeater midway on ring inputs over 450 um (instead of 700 um):
no better, +0.021 to +0.032 ns at slow, so the data wires were not the
cause, and the change was dropped. clk_ring's pin drives its root buffer
(clkbuf_0_clk_ring, sg13g2_buf_16) over 668 um. The views leave the port
drivers out, while sign-off drives the port with an sg13g2_buf_4, so that
wire's edge differs between the two, and it reaches every ring input's
capture clock.

Trial E gives a clock port whose root buffer lies over 400 um from its pin an
sg13g2_buf_8 beside the pin, in the routed repair (clkbuf_port1371 on
clk_ring; clk_core's root lies 206 um away).

The ring inputs then read -0.006 to -0.017 ns at slow and -0.009 ns at
fast against sign-off, and check-liberty passed 240 of 240 port checks at
both corners; test-check-liberty rejected its bad case again. Setup and hold
with the kit's library and the reset assertion check were as in trial C.

``make record`` on this build (commit 6f3ecd9, 8 threads, 34 minutes) gave
SIGNOFF PASS in record mode, 29 checks, and wrote runs/signoff.csv's 35 rows
(committed in c8466a8). 3.2's rows were dropped, since 3.2's record stays at
b50204f.

::

   PASS  mutants      2 of 2 items passed, 2002 s
           note: survivor 105 (control): rtl/eme_mbist.sv:82: u_mbist.acknowledge is never reset
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS granite_eme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================================  =============  =============  =============
Figure                                         3.2 (run 40)   trial C        trial E
=============================================  =============  =============  =============
setup, sign-off (ns)                           +0.288         +0.258         +0.258
hold, sign-off, fast (ns)                      +0.108         +0.122         +0.122
setup, kit library (ns)                        +0.096         +0.116         +0.116
hold, kit library, fast / slow (ns)            +0.087/+0.261  +0.107/+0.322  +0.107/+0.323
reset check, write address and data (kit, ns)  n/a            +1.735         +1.734
ring inputs' view excess, slow (ns)            n/a            +0.027         -0.006
register skew at slow (ns)                     0.290          0.225          0.225
power, workload window (mW)                    203.04         202.83         202.83
static drop VDD / VSS (%)                      0.095/0.131    0.084/0.083    0.084/0.083
synthesized cells                              111,625        112,785        112,785
=============================================  =============  =============  =============

The mutant draw of all mutants caught 30 of 30 and the control draw 19 of 20.
Mutant 105 removes the reset of u_mbist's acknowledge, which 3.3 put on the
handshake's ring reset. Its next value is 0 from the first edge after the
request synchronizer is reset with it, and the ring is then held in its own
reset, so by our reasoning it is equivalent; sign-off did not prove it.

The final DEF of trial E is the one that the release run must rebuild. The
kit's extra DRC rules were started on this build's GDS (``make drc-extra``);
run 43 gives their result.
