Run 24: sign-off record with the new bench
==========================================

``make record`` in a clean clone of commit 537cb1f with its own build folder,
8 threads, the locked limits beside the checkout. The flow rebuilt release
2.0's layout to the same final DEF (sha256 71a83d5b...), and the sign-off
command with ``--record`` passed every check and rewrote runs/signoff.csv. It
took 34 minutes after the 8-minute layout.

::

   PASS  bench        16 of 16 items passed, 192 s
   PASS  gatesim      24 of 24 items passed, 1857 s
   PASS  mutants      2 of 2 items passed, 1938 s
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS granite_eme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Only figures of the bench's workload run moved. The bench now moves the
clock phase before each commit, so the workload stream starts 31 cycles
later and its idle cycles draw other random values (run 23). Two counts
moved by more than the record check's 2%, and the power of the streaming
window moved with its activity.

==============================  ===========  ===========
Figure                          Run 20       Run 24
==============================  ===========  ===========
bench_cycles                    9,593        9,624
bench_repeat8_checked           254          245
bench_no_call_checked           776          756
bench_stream_start_ns           33,410       33,720
bench_stream_end_ns             94,950       95,260
power_mw                        166.77       166.59
==============================  ===========  ===========

Every figure of the layout (areas, wire length, setup +1.124 ns, hold
+0.087 ns, endpoints and exceptions) is unchanged.
