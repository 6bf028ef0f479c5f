Run 25: sign-off of main with the new bench
===========================================

One ``make signoff`` from a clean clone of commit 2145cb9, 8 threads, with
the locked limits beside the checkout and its own build folder. It built
the layout of release 2.0 to GDS and views, ran the sign-off command with
``--release`` against runs/signoff.csv (written by run 24), and then every
own check. It took 45 minutes, with CI running beside it for the first 16.

::

   PASS  bench        16 of 16 items passed, 199 s
   PASS  gatesim      24 of 24 items passed, 1957 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS granite_eme: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is release 2.0's (sha256 71a83d5b...), so the layout's figures
are those of run 21: setup +1.124 ns at slow, hold +0.087 ns at fast, die
6,393,735 um2, 1.832 mm2 of cells. Power over the workload's window is
166.59 mW, the figure of run 24. Every own check passed: macro lists, scan
shift on all 8 chains, no unknown output after reset, current density
(worst 15.2% on a VDD Metal1 rail), the census and hold census, pins,
Liberty views, the clock report, latency on both netlists, the power
breakdown and the equivalence of the final netlist with the RTL (exit 0),
with each bad case rejected.

The bench ran at 10 ns only, as design.json gives it. Its runs at 9.091
and 8.333 ns are run 23, and the kit's extra DRC rules were not run again,
since the GDS comes from the same final DEF as run 21's.
