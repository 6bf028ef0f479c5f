Run 20: sign-off record of release 2.0
======================================

``make record`` on main's build of commit 87b7f0f, 8 threads, with the locked
limits beside the checkout: the sign-off command with ``--record``, which
wrote runs/signoff.csv (committed in 4635cf4). It took 47 minutes, with the
kit's extra DRC rules running beside it on the same GDS (below).

::

   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=6.3937e+06 core_area_um2=6.2997e+06 cell_area_um2=1.8317e+06 power_mw=166.77 period_ns=10 setup_slack_ns=1.1243 hold_slack_ns=0.087309
   SIGNOFF PASS granite_eme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at slow is u_resp.reciprocal_p8 to resp_p9 (+1.124 ns),
inside the responsibility unit, and the worst hold path at fast runs from the
input port's tracker to bank 4's write address (+0.087 ns).

=========================================  ==============  ==============
Figure                                     1.3 (run 17)    2.0 (run 20)
=========================================  ==============  ==============
die area (um2)                             8,001,923       6,393,735
standard-cell area (um2)                   1,838,360       1,831,747
power (mW)                                 166.20          166.77
setup, slow (ns)                           +0.873          +1.124
hold, fast / slow (ns)                     +0.095 /        +0.087 /
                                           +0.277          +0.262
clk_core latency, slow (ns)                2.528           2.318
register skew, slow (ns, own script)       0.468           0.252
port skew, slow (ns)                       0.094           0.105
clock slew at typical (ps)                 84              88
static drop VDD / VSS (%)                  0.103 / 0.075   0.121 / 0.086
wire length (m)                            6.20            6.37
=========================================  ==============  ==============

Power and hold
--------------

After the tree, repair sizes down cells off the critical paths for power
while keeping 0.6 ns of setup slack at that stage (flow/cts.tcl), as in 1.2.
The total is 0.57 mW above 1.3's. By class (``make power-breakdown``, *own
script*) the SRAMs take 85.62 mW, the register clock pins 26.29 mW, the clock
leaves and trunk 18.51 mW, the lanes' logic 16.88 mW and the spare cells
0.16 mW, now that the spare flops are clocked.

Hold buffers by class in the final layout (``make hold-census``, *own
script*): 1,158 on clk_core data, 391 on scan paths, 37 at SRAM inputs, 3 on
clk_ring data, 26 at output ports and 49 serving more than one class, 1,664
in all. 1.2 had 233 at the SRAM inputs, where the chains of 2.0 clock the
SRAMs 0.64 ns ahead of the registers. After the tree there were 616, so
routing and repair added 1,048.

Extra DRC rules
---------------

The kit's extra DRC rules ran once on the GDS of this build, in a run folder
of their own (``make drc-extra``, build/signoff/drc_extra, one core), beside
this run. The release run's GDS is compared with it in run 21.

::

   PASS  drc          3 of 3 items passed, 8006 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
           note: density was not checked

862 rules gave 0 markers, and the GDS holds every shape and cell of the
database. The deck ran on one core for 2 h 13 min, longer than the 74 min of
1.3, because the record and release runs shared the machine with it.

Own checks
----------

On the same build every own check of ``make signoff`` passed: the macro
list, the floorplan and scan check, scan shift on all eight chains of the
final netlist (3,317 cycles), the reset X check on the RTL and both
netlists, current density (22 items, worst 15.2% of the limit on a VDD
Metal1 rail, 12.4% in 1.3), the census and hold census, the pin check, the Liberty
check (240 port checks a corner), the SDC files read alone, the clock report
with its skew aim and edge limit, latency and repeat on the synthesized and
final netlists, the power breakdown, the equivalence of the final netlist
with the RTL, and the bad cases of the Liberty, SDC, clock report and power
breakdown checks.

What was not checked
--------------------

The density rules were not run, and the DRC decks take the SRAMs as black
boxes. The power figure has no glitch power.
