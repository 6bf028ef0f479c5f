Run 39: record of release 3.2
=============================

The sign-off command with ``--record`` on the ECO's configuration
(signoff/granite_eme_eco.toml), run as the second half of ``make record``
(the ECO's ``record-run``) on the build of run 38, after the bench of 3.2
(commit f13a851) had replaced 3.1's in the patched sources. 3.1's rows in
runs/signoff.csv were not written again, because 3.1's sources did not
change. 8 threads, 41 minutes, with a CI run of the same commit beside it.

The result was SIGNOFF PASS for granite_eme_eco: 30 checks passed, goals 13
of 13, and 35 figures written. The bench and gatesim checks now run the
twelve runs with their power-up orders, from X, from three random starts
and from all ones, on the RTL, the edited synthesized netlist and the ECO's
final netlist.

=============================  ==============  ==============  =============================
Figure                         3.1 (run 36)    3.2 (run 39)    Why it moved
=============================  ==============  ==============  =============================
setup_slack_ns                 0.287979        0.287979
hold_slack_ns                  0.108406        0.108377        the seven nets' extraction
power_mw                       202.69          203.041         the stream starts after the
                                                               power-up self-test
synth_cells                    111,621         111,625         two mux2 and two tie cells
                                                               added for equivalence
excepted_endpoints             5,544           5,548           the two synchronizers' new
                                                               paths from rst_ring_n
wire_length_um                 6,627,740       6,629,900       the seven nets
bench_cycles                   23,398          40,016          the power-up self-test
bench_stream_start_ns          142,744         281,230         the same
bench_mbist_rw_start_ns        (none)          10,008          new, the self-test's window
bench_mbist_rw_end_ns          (none)          44,165          new
=============================  ==============  ==============  =============================

The workload's power window is the same stream of 6,144 samples, 51.3 us,
now after the self-test, the configuration and the first commit. The power
rose by 0.35 mW. We take it to come from the different records and random
draws that the stream meets after the power-up sequence; the activity was
not compared net by net.

The power and drop during the self-test ran on the second configuration
(signoff/granite_eme_eco_selftest.toml, ``make eco-selftest-power``), in
its own folder on the same build: 141.9 mW (SRAMs 128.5 mW) over M1 to M4
of the solid background, static drop 0.048% on VDD and 0.106% on VSS, and
the current density check's worst 13.7% of the limit (VSS Metal1).
