Run 33: sign-off record of release 3.1
======================================

``make record`` in main's checkout at commit 65663b2, 8 threads, with the
locked limits beside the checkout. The layout was trial G of run 32 (the
flow rebuilt nothing: the synthesized netlist came out the same after the
last RTL changes, which touched only a check that synthesis removes), and
the sign-off command with ``--record`` passed every check and rewrote
runs/signoff.csv. Sign-off took 28 minutes.

::

   PASS  gatesim      24 of 24 items passed, 1524 s
   PASS  mutants      2 of 2 items passed, 1601 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS granite_eme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ===========  ===========
Figure                          Run 29       Run 33
==============================  ===========  ===========
setup_slack_ns                  +0.112       +0.288
hold_slack_ns                   +0.118       +0.111
power_mw                        199.99       202.69
synth_cells                     110,965      111,621
cell_area_um2                   1,885,250    1,922,770
wire_length_um                  6,204,110    6,627,750
bench_cycles                    10,300       23,398
bench_repeat8_checked           285          256
==============================  ===========  ===========

The workload run now starts with a self-test, a commit and a restart of
every well, so its cycle count and its stream's draws differ from 3.0's.
Mutants: 30 of 30 and 20 of 20 in control (3.0: 19 of 20). Coverage: lines
100% (669), branches 98.8% (254 of 257). Drop 0.094% on VDD and 0.130% on
VSS.

Two attempts before this one were stopped. The first (commit 6059e01)
failed in gatesim: the bench released the core reset before the ring reset
had acted, so the netlist runs from all ones took the ring's undefined
self-test request as a start (ST-13), and on the scan netlist the restart
run's scan shift during the test gave results that the result check did
not skip. Both were bench fixes (commits 928eeb3 and 65663b2), checked on
the final netlist in the four-state simulator before this run.
