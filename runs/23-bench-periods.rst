Run 23: testbench at 10, 9.091 and 8.333 ns
============================================

The bench of 1.3 held COMMIT's busy window at the constant 9 and timed a
commit only at its start phase, so at 8.333 ns every run failed on that
read. This job brings the bench to the interface's bound for any clk_core
period and times commits over the whole period. RTL, constraints and layout
are those of release 2.0. The figures are from the working tree that became
the bench's commit, on main's build.

What changed
------------

The bench derives N min and N max from its own +period_ns and clk_ring's
50 ns (specification, section Commit, Busy window). Its first read of a
timed commit falls on cycle N min, which must read busy, or on N max + 1,
which must read done, in turn. Cycles between them may read either, and at
10 ns there are none. Before every COMMIT write the bench stretches one high
phase of clk_ring by 0 to T - 1 ps, drawn from a generator seeded by the
run's seed, so each commit starts at a new phase. The fixed 1.7 ns shifts
of three runs are gone. clk_core's half periods are now whole picoseconds
that add up to the period, because halves of 4.1665 ns had rounded to an
8.334 ns clock, where N max is 9.

The core_reset run checks the rows of the specification's new section Commit
and core reset. For each trial it works the row out from the recorded edges
of both clocks, and checks the outcome and that a read in the row's latest
cycle is no longer busy. A commit that the reset does not overlap is timed
against the bound. Each run prints how many commits it timed and at how many
phases, and fails if it timed none.

One timing change is not a check. With the phase moving before each commit,
the enables run's check that every kind of sample pair crosses a commit
failed at 8.333 ns, and at 9.5 and 12 ns, because the window traffic repeats
a short pattern. commit_under_traffic now writes COMMIT 2 x trial core cycles
into the window, and every kind of pair then crossed a commit at least twice
at every period tried from 8.333 to 12 ns. The check itself is unchanged.

Results
-------

``make bench-periods BENCH_PERIODS="10 9.091 8.333"`` on main's build. The
binary comes from the simulator's Verilator front end, and the sign-off
command's own Verilator build of the same files ran the twelve runs in 6.0,
6.7 and 6.2 s.

==========  =============  ============  =======  ==========  ==========  ==========
clk_core    Bound (ring    Runs passed   Commits  Phases      Throughput  Wall time
            cycles)                      timed                (Msps)      (s)
==========  =============  ============  =======  ==========  ==========  ==========
10 ns       9 to 9         12 of 12      320      318         100.0       13.8
9.091 ns    8 to 9         12 of 12      313      312         110.0       14.8
8.333 ns    8 to 8         12 of 12      316      314         120.0       14.9
==========  =============  ============  =======  ==========  ==========  ==========

The core_reset run's 171 trials fell into the rows as follows (edges that
fall together: none at any period).

==========  =====  =====  =====  =====  ==================  ===================
clk_core    Row 1  Row 2  Row 3  Row 4  Reset before the    Reset after busy
                                        handshake           clears
==========  =====  =====  =====  =====  ==================  ===================
10 ns       45     11     64     28     8                   15
9.091 ns    38     18     64     34     9                   8
8.333 ns    33     17     72     36     11                  2
==========  =====  =====  =====  =====  ==================  ===================

::

   NOTE core reset rule: row 1 33, row 2 17, row 3 72, row 4 36, before the handshake 11, after busy clears 2, edges together 0
   NOTE COMMIT bound 8 to 8 ring cycles: 126 commits timed at 124 phases, first read busy on cycle 8 63 times, clear on cycle 9 63 times

The twelve runs also passed at 7, 8.334, 9, 9.5 and 12 ns, and in the
four-state simulator at 10 and 8.333 ns.

Bad cases
---------

``make test-bench-window`` runs the bench at 8.333 ns on a ring core whose
acknowledge passes three synchronizer stages
(tests/cases/acknowledge_three_stages.patch). All twelve runs fail, each
first on the window:

::

   ERROR 33582.4 ns, core cycle 4030, ring cycle 671: COMMIT reads 0001 with byte 4 of the read 9 ring cycles after the commit's closing idle, expected done
   rejected as it must be: tests/cases/acknowledge_three_stages.patch, 12 of 12 runs failed

The rule for a commit under a core reset is also checked on the ring unit
with its reset synchronizers (``make test-commit-window``): 5,024 commits
at 16 phases for each of 8.333, 9, 9.091, 10 and 12 ns, none off its row,
and at 15 ns the sweep must find row-2 commits that read failed, because
4 T > R there.

Mutants and coverage
--------------------

The sign-off command with ``--only design,bench,mutants,coverage`` at
10 ns, on the final bench files:

==========================  ================  ================
Figure                      Run 21            This run
==========================  ================  ================
mutants                     100% (30 of 30)   100% (30 of 30)
control mutants             100% (20 of 20)   100% (20 of 20)
lines                       100%              100% (511 of 511)
branches                    98.5%             98.5% (193 of 196)
bench_repeat8_checked       254               245
bench_no_call_checked       776               756
bench_cycles                9,593             9,624
==========================  ================  ================

The uncovered branches are the three of run 21. Moving the phase before each
commit shifts the workload stream by 31 cycles, and the idle cycles draw
other random values, so two recorded bench figures move by more than the
record check's 2%. Run 24 records them again.

Not run
-------

The gate-level runs (the sign-off's gatesim on both netlists, ``make
netlist-latency``) ran at 10 ns only. The synthesized netlist's latency
runs passed with the new bench.
