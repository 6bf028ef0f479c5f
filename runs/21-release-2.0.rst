Run 21: release run of 2.0
==========================

One ``make signoff`` from a clean clone of commit 4635cf4, with build/ linked
to an empty folder under /var/cache, on 8 threads, and the locked limits
beside the checkout. It synthesized the RTL, built the layout to GDS and the
hand-off views, ran the sign-off command with ``--release`` (its record check
comparing with runs/signoff.csv of run 20), and then every own check. The
whole target took 55 minutes and ended with exit 0.

::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   figures: ... die_area_um2=6.3937e+06 ... power_mw=166.77 period_ns=10 setup_slack_ns=1.1243 hold_slack_ns=0.087309
   SIGNOFF PASS granite_eme: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF has sha256 71a83d5bb6fa5de3..., the same as that of main's
build in runs 18 to 20, so every figure of run 20 and every own-script
figure of runs 18 to 20 holds for the release.

Own checks
----------

Every own check of ``make signoff`` passed (*own script*):

- macro list: the synthesized, placed and final netlists, DEFs and the GDS
  hold only RM_IHPSG13_2P_1024x32_c2_bm_bist
- scan shift: all 8 chains of the final netlist, 7 of 1,644 or 1,645 flops on
  clk_core and chain 3 of 1,416 on clk_ring, 3,317 cycles
- reset X check on the RTL, the synthesized and the final netlist
- current density: 22 items, worst 15.2% of the limit on a VDD Metal1 rail
- census, hold census (1,664 hold buffers), pin check (134 signal pins as in
  the integration notes, TopMetal2 free), Liberty check (240 port checks a
  corner, slow view 0.147 ns below to 0.024 ns above sign-off, fast view
  0.071 ns below to 0.008 ns above), the two SDC files read alone
- clock report: register skew 0.252 ns at slow against the aim of 0.30 ns,
  every clock gate's clock pin within 141 ps and every register's within
  95 ps at typical
- latency and repeat runs on the synthesized and final netlists: 11 cycles
  on all 6,144 results, 254 repeats at 8 cycles, 0 stalls
- the power breakdown, and the equivalence of the final netlist with the RTL
  (exit 0)
- the bad cases of the Liberty, SDC, clock report and power breakdown
  checks, each rejected as it must be

Extra DRC rules
---------------

The kit's extra DRC rules ran once, on the GDS of main's build of 87b7f0f
beside runs 20 and 21 (run 20): 862 rules, 0 markers. That build's final
DEF is the release's (sha256 71a83d5b...), and a KLayout layout comparison
(LayoutDiff with smart cell mapping) found the two GDS files identical in
every cell and shape, 258 cells each. They differ as files only in their
time stamps. The comparison was seen to report a difference on another GDS
(tests/cases/withdrawn_macro.gds); it is not a script of the project.

What was not checked
--------------------

The density rules were not run, and the DRC decks take the SRAMs as black
boxes. No metal-only change was made on the spare cells of 2.0. The power
figure has no glitch power.
