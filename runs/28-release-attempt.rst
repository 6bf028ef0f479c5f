Run 28: first release run of 3.0, failed on the timing views' check
===================================================================

One ``make signoff`` from a clean clone of commit 7eb3dd3 with its own build
folder, 8 threads and the locked limits beside the checkout. It rebuilt run
27's layout to the same final DEF (sha256 c91dc9e8...), and the sign-off
command passed with ``--release``:

::

   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS granite_eme: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed but the check of the timing views, and with it the
test of that check, which expects exactly its own two failures:

::

   FAIL ring_in_data[0] setup: the view gives 28.226 ns of slack, sign-off 28.199 ns (+0.027, outside -0.171 to +0.021)
   FAIL ring_in_data[7] setup: the view gives 28.137 ns of slack, sign-off 28.105 ns (+0.032, outside -0.171 to +0.021)
   FAIL ring_in_valid setup: the view gives 28.240 ns of slack, sign-off 28.206 ns (+0.034, outside -0.171 to +0.021)
   FAIL check-liberty

Six of the nine ring inputs were 0.022 to 0.034 ns more optimistic in the
slow view than at sign-off, against an allowance of 1.5% of clk_ring's
insertion delay (0.021 ns). Flat timing of the same netlist shows where the
difference comes from, on ring_in_data[7]:

=========================================================  ===========
Timing of ring_in_data[7], setup at slow                   Slack (ns)
=========================================================  ===========
slow view in a chip of one instance                        28.137
kit library, the layout's own extraction                   28.119
kit library, sign-off's extraction                         28.077
platform library, sign-off's extraction                    28.111
sign-off                                                   28.105
=========================================================  ===========

The view lies 0.018 ns above the timing it was made from, within the
allowance, and the layout's own extraction lies above sign-off's by a further
0.04 ns, which the libraries' difference cuts to 0.015 ns. The port's input
buffer, an sg13g2_buf_1 from buffer_ports, drove 750 um of wire to the
framer's input register with a 1.0 ns edge, because the register sits near
its loads in the ring unit down the centre column. Such a wire's delay
depends on the extraction far more than a short one's. Nine ring inputs and
two scan inputs had edges of 0.38 to 1.06 ns.

The check stays as it was. The routed repair stage now makes every input
port buffer with an edge above 0.3 ns at slow an sg13g2_buf_4 (commit
11e3a6d). Run on the same routed database, it sized eleven buffers, and the
views then passed 240 port checks at each corner against a sign-off run of
the new final DEF (``--only slack,electrical,clocks``: setup +0.112 ns, hold
+0.118 ns), and the test of the check rejected its two bad cases. Run 29
records the new figures and run 30 is the release run.

The other own scripts of this run passed: the reset assertion check with
both libraries, the final timing with the kit's library, the clock report,
scan, reset X, pins, drop and current density, census, hold census, latency
on both netlists, the power breakdown and the equivalence of the final
netlist.
