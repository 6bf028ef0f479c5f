Run 15: release run of 1.2
==========================

One ``make signoff`` from a clean clone of commit 8265215, with build/ linked
to an empty folder under /var/cache, on 8 threads, and the locked limits
beside the checkout. It synthesized the RTL, built the layout to GDS and the
hand-off views, ran the sign-off command with ``--release`` (its record check
comparing with runs/signoff.csv of run 14), and then every own check. The
final DEF has sha256 69597600ec1f45e8..., the same as run 14's.

::

   PASS  goals        5 of 5 items passed
   PASS  record       ...
   figures: ... power_mw=166.2 period_ns=10 setup_slack_ns=0.8739 hold_slack_ns=0.094819
   SIGNOFF PASS granite_eme: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole target took 28.7 minutes and ended with exit 0. Every figure of
the sign-off command equals run 14's.

========================================  ==========  ==========
Figure                                    1.1 (r11)   1.2 (r15)
========================================  ==========  ==========
power (mW)                                193.3       166.2
setup, slow (ns)                          +0.944      +0.874
hold, fast / slow (ns)                    +0.061 /    +0.095 /
                                          +0.199      +0.277
clk_core latency, slow (ns)               2.689       2.528
register skew, slow (ns, own script)      0.197       0.468
port skew, slow (ns)                      0.074       0.094
clock slew at typical (ps)                57          84
static drop VDD / VSS (%)                 0.058 /     0.103 /
                                          0.101       0.075
synthesized cells                         100,816     104,737
placed cells                              114,649     119,379
hold buffers (own script)                 1,980       1,709
mutants, control mutants (%)              100, 100    100, 100
coverage, lines / branches (%)            100 / 96.9  100 / 96.9
========================================  ==========  ==========

Hold buffers by class in the final layout (``make hold-census``, *own
script*): 857 on clk_core data, 552 on scan paths, 233 at SRAM inputs, 18 on
clk_ring data, 1 at an output port and 48 serving more than one class. After
the tree there were 673, so routing and the repair stage added 1,036.

Own checks
----------

Every own check of ``make signoff`` passed (*own script*):

- macro list: the synthesized, placed and final netlists, DEFs and the GDS
  hold only RM_IHPSG13_2P_1024x32_c2_bm_bist
- scan shift: all 8 chains of the final netlist, 7 of 1,644 or 1,645 flops on
  clk_core and 1 of 1,416 on clk_ring, 3,317 cycles
- reset X check on the RTL, the synthesized and the final netlist: no
  unknown output after reset or after the first commit
- current density: 22 items, worst 12.4% of the limit on a VDD Metal1 rail
- census, hold census, pin check (134 signal pins as in the integration
  notes, TopMetal2 free), Liberty check (240 port checks a corner, slow view
  0.123 ns below to 0.002 ns above sign-off, fast view 0.063 to 0.001 ns
  below), the two SDC files read alone, and the clock report
- latency and repeat runs on the synthesized and final netlists: 11 cycles
  on all 6,144 results, 254 repeats at 8 cycles, 0 stalls
- the power breakdown, and the bad cases of the Liberty, SDC and power
  breakdown checks, each rejected as it must be

The breakdown in the README is that of commit 16931b8, which counts the
spare cells as a class of their own, run on this run's sign-off folder. The
release commit's script gave the same total with the spares' 61 nW spread
over registers, repair buffers and logic.

Extra DRC rules
---------------

The kit's extra DRC rules ran once on this run's GDS, beside the release
run, in a run folder of their own (the configuration with ``extra_rules =
true``, ``--only drc``, on one core):

::

   PASS  drc          3 of 3 items passed, 4502 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
           note: density was not checked

862 rules gave 0 markers, and the GDS holds every shape and cell of the
database.

What was not checked
--------------------

The density rules were not run, and the DRC decks take the SRAMs as black
boxes. No metal-only change was made on the spare cells. The power figure
has no glitch power.
