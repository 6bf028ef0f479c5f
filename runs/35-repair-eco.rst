Run 35: routed repair for the three open checks of 3.1
======================================================

Run 34, the release run of 3.1 at commit d632195, left three own checks
open (DR-74 to DR-76). This run read their causes on run 34's routed
database and tried the fixes on it, in a clone of main with the changed
files and a copy of run 34's build folder, so that only the repair stage and
what follows it ran again (8 threads). The fixes are in commits 5217694,
e73a281 and 53dcdc4.

Causes, read with the functional constraints and the final parasitics of run 34
-------------------------------------------------------------------------------

* Clock gate edge (0.154 ns at typical, limit 0.150 ns). The buffer
  clkbuf_leaf_12_clk_core (sg13g2_buf_16 at x 2,023, y 620 um) drove six
  clock gates from x 1,489 to 2,799 um and y 370 to 1,168 um. Its own output
  edge was 0.156 ns at slow, and the wire slowed it to 0.204 ns at
  u_bank[4].bank.u_gate_p3 and 0.206 ns at u_resp.u_gate_p8 (0.152 and
  0.154 ns at typical). The gated registers of these two gates lay early
  (2.339 to 2.377 ns at slow, mean of clk_core 2.420 ns).
* Register skew (0.308 ns at slow, aim 0.30 ns). Seven u_input registers
  of stage gate 1 lay at 2.612 to 2.614 ns, 0.045 ns behind the next group
  (2.569 ns), and the earliest register at 2.306 ns. Their branch starts at
  clkbuf_2_3__f__001038_, an sg13g2_buf_2 that took a 0.308 ns edge from a
  net of 1.7 mm, where the four buffers beside it on that net are
  sg13g2_buf_4 and sg13g2_buf_8; it took 0.24 ns to drive one leaf buffer.
* Timing view of ring_in_data[0] (0.0105 ns above sign-off at fast, window
  0.010 ns). The view's excess over sign-off at the ring inputs grew with
  the wire from the port's buffer to its register: +0.002 to +0.007 ns at
  595 to 644 um, +0.010 ns at 781 um (input6 to
  u_ring.u_framer.in_data_r[0]).
* Equivalence. The undecided points lay on the multipliers' cones
  (u_lik lanes' square and cross products, u_resp's responsibilities). A
  proof of the final netlist against the placed netlist of the same run
  ended in 11 s, equal.

Fixes, in the repair stage before its timing repair (flow/repair.tcl)
----------------------------------------------------------------------

* A clock gate whose clock pin sees more than 0.19 ns at slow gets an
  sg13g2_buf_4 of its own beside it: two gates.
* A clock buffer weaker than sg13g2_buf_4 with an input edge above 0.28 ns
  at slow becomes an sg13g2_buf_8 where its registers lie more than 0.1 ns
  behind their clock's mean: clkbuf_2_3__f__001038_ (+0.147 ns). The other
  candidate, clkbuf_2_0__f__001011_ (+0.025 ns), was left, since making its
  registers earlier would widen the skew.
* A ring input whose buffer drives its only load over more than 700 um gets
  a repeater (sg13g2_buf_4) midway: ring_in_data[0] (777 um) and
  ring_in_valid (748 um).
* ``make equiv-final`` proves the placed netlist against the RTL (target
  equiv) and the final netlist against the placed one; ``make
  test-equiv-final`` makes the first NAND2 outside the spares a NOR2
  (_099885_) and must see the proof fail with that cell among the
  checker's suspects. The checker found the difference at the write data of
  bank 4 hi but no trace from a power-up that reaches it, an undecided
  answer, which fails the check.

Results on run 34's routed database
-----------------------------------

The repair stage's log: before, setup -0.198 ns at slow and hold +0.057 ns at
fast (as in run 34); after, setup +0.095 ns, hold +0.073 ns fast and
+0.277 ns slow (run 34: +0.059, +0.073, +0.270), 1,315 nets routed again, 0
router violations. Final DEF sha256 1007d334...

::

   PASS clk_core register skew 0.290 ns at slow, aim 0.300 ns
   PASS clk_core clock gate clock pins (93): edge 0.134 ns at typical, limit 0.150 ns
   PASS build/layout/views/granite_eme_slow.lib: 240 port checks within their windows of sign-off at slow_1p08V_125C
   PASS build/layout/views/granite_eme_fast.lib: 240 port checks within their windows of sign-off at fast_1p32V_m40C
   equivalence: the placed netlist proved equal to the RTL
   equivalence: the final netlist proved equal to the placed one
   rejected as it must be: the final netlist with _099885_ made a NOR2

=======================================  ============  ============
Figure                                   Run 34        Run 35
=======================================  ============  ============
register skew at slow (own)              0.308         0.290
clock gate edge at typical (own, ps)     154           134
ring_in_data[0] view excess, fast (ns)   +0.0105       +0.003
setup, sign-off slack check              +0.288        +0.288
hold, sign-off slack check (fast)        +0.111        +0.108
setup, kit library (own)                 +0.059        +0.096
hold, kit library, fast / slow (own)     +0.086/+0.270 +0.088/+0.265
reset assertion worst, kit (own)         +0.196        +0.196
=======================================  ============  ============

The sign-off figures of run 35 come from ``signoff run --only slack`` on the
repaired DEF, which ``make check-liberty`` needs; the whole sign-off is runs
36 and 37. ``make final-timing``, ``make check-reset-assertion`` and ``make
hold-census`` passed. The latest registers now lie at 2.596 ns, so the skew
has 10 ps left under its aim.
