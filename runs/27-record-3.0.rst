Run 27: sign-off record of release 3.0
======================================

``make record`` in main's checkout at commit 554a3df (the flow of release
3.0; the later commits of that hour add only the final-timing target and
documents), with its own build folder, 8 threads and the locked limits
beside the checkout. The flow built the layout from synthesis to GDS and
views, and the sign-off command with ``--record`` passed every check and
rewrote runs/signoff.csv. The final DEF is that of run 26's trial F (sha256
c91dc9e8...). Sign-off took 23 minutes.

::

   PASS  slack        36 of 36 items passed, 424 s
   PASS  power        4 of 4 items passed, 772 s
   PASS  gatesim      24 of 24 items passed, 1210 s
   PASS  mutants      2 of 2 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 1383 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS granite_eme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ===========  ===========
Figure                          Run 24       Run 27
==============================  ===========  ===========
period_ns                       10           8.333
bench_throughput_msps           100          120
setup_slack_ns                  +1.124       +0.103
hold_slack_ns                   +0.087       +0.118
power_mw                        166.59       199.99
synth_cells                     104,312      110,965
cell_area_um2                   1,831,750    1,885,250
wire_length_um                  6,366,100    6,204,110
bench_cycles                    9,624        10,300
bench_repeat8_checked           245          285
bench_no_call_checked           756          781
==============================  ===========  ===========

The bench's counts follow its run at 8.333 ns: the workload's stream takes
fewer nanoseconds, and its idle cycles draw other values.

The layout stages of the same build, with the kit's library on the layout's
own extraction:

================================  ==========================================
Stage                             Figure
================================  ==========================================
placement (ideal clocks)          WNS -0.116 ns, TNS -34.87 ns (SRAM reads)
congestion estimate               tightest 89%, no edge over
clock trees                       setup +0.034 ns, hold +0.100 ns at fast
global route                      tightest 90%, no overflow
routed                            setup -0.164 ns, TNS -1.77 ns
routed repair (603 nets again)    setup +0.080 ns, hold +0.106 ns at fast
================================  ==========================================

The breakdown before routing (scripts/power_placed.tcl with the settings of
``make power-placed``, started by hand while the build folder was busy, on
this build's layout after the clock-tree stage with this run's workload
activity and sign-off's typical library) gave 202.56 mW: SRAMs 102.54, registers 45.60, clock
network 22.92, logic 31.30, spare cells 0.20 mW. The specification's budget
quotes it. Routed, sign-off found 199.99 mW.

The own checks of the sign-off target ran in the release run (run 28), not
here.
