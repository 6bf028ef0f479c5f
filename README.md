# Granite-EME

Granite-EME is one slice of the emission model estimator of a sequencer
analysis chip. It owns 1,024 wells, and for every two-channel sample it runs
one online expectation-maximization step over five emission states, then sends
five responsibilities, the winning state and the well index to the basecaller.
It takes one sample per cycle at 100 MHz and never stalls. The slice is a flat
hardened block on IHP SG13G2 with ten two-port 1024x32 SRAMs, two per state.

**Release 1.2** is a respin that lays the same block out anew to recover
power: 166.2 mW over the locked workload, against 193.3 mW for release 1.1
and a target of at most 180 mW. Its ports, pins and registers behave exactly
as those of 1.1. The update lanes keep their P5 to P8 values in four slots
clocked in turn, the banks load their forwarding copies only when a repeat
will read them, the clock leaves aim at a slower edge, cells off the critical
paths are sized down, and 19 groups of spare cells are placed for a later
metal-only change. Main builds and signs off 1.2 only.

**Release 1.1 is commit ee06b58** (run 11) and **release 1.0 is commit
0ee2e5e** (run 09). Both are rebuilt from their own commits (section Earlier
releases).

![Routed layout of release 1.2: the SRAM pairs against the north and south edges and bank 4 in the middle row](doc/granite_eme.png)

The picture is the final layout of 1.2, drawn by `make picture`. The
[specification](doc/spec.rst) describes the design and, in its section Power
recovery, the plan of 1.2. The ports and registers are in the
[interface](doc/interface.rst), the faults found in the plans are in the
[design review](doc/design_review.rst), and the
[integration notes](doc/integration.rst) give the hand-off views. The runs
that decided something are in [runs/](runs/index.rst).

## Targets and results

The 1.2 figures come from run 15, the release run of 1.2: one `make signoff`
from a clean checkout of commit 8265215 with 8 threads, which built the
design to GDS and views, ran the sign-off command with `--release` against
runs/signoff.csv, and ran the project's own checks
([runs/15-release-1.2.rst](runs/15-release-1.2.rst)). The 1.1 figures come
from run 11.

| Target | Required | 1.1 (run 11) | 1.2 (run 15) | Checked by |
|---|---|---|---|---|
| power over the workload's streaming window | at most 180 mW (1.2) | 193.3 mW | 166.2 mW | sign-off power, goals |
| clk_core setup, slow corner, 5% OCV, 0.30 ns uncertainty | 10 ns, slack >= 0 | +0.944 ns | +0.874 ns | sign-off slack, func and shift |
| hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.061 ns (fast), +0.199 ns (slow) | +0.095 ns (fast), +0.277 ns (slow) | sign-off slack |
| clk_ring 20 MHz, scan shift 20 MHz | met | 36 of 36 slack items | 36 of 36 slack items | sign-off slack |
| port budgets (4.5 ns in, 4.0 ns out, 20 ns ring) | met | met, port skew 0.074 ns | met, port skew 0.094 ns | sign-off sdc, clocks |
| latency, sample to result | at most 11 cycles | 11 on all 6,144 results, 776 of them state 7 | the same | bench, `make netlist-latency` |
| repeat after 8 cycles without a stall | no stall | 254 repeats at 8 cycles, 0 stalls | the same | bench, `make netlist-latency` |
| throughput | 100 M samples/s | 100 | 100 | bench (workload) |
| outline | 3:2, long side west to east | 3,464.64 x 2,309.58 um | the same (frozen) | floorplan check, sign-off goals |
| starting utilization | 52% | 56.3% after routing | 52.5% at floorplan, 56.7% after routing | floorplan check, sign-off placement |
| pins | 1.1's sides, shapes and order | integration notes' pin table | the same | `make check-pins` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met | met | sign-off routing, pin check |
| static drop per rail | at most 3% | 0.058% VDD, 0.101% VSS | 0.103% VDD, 0.075% VSS | sign-off ir |
| DC current density | within the technology LEF | worst 12.5% of the limit | worst 12.4% of the limit (Metal1 rail) | own check on sign-off's drop analysis |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean; extra rules 0 markers | 0 markers (main and back-end rules), LVS clean; extra rules 0 markers on run 15's GDS | sign-off drc, lvs; `make drc-extra` |
| only released macros in netlist, DEF, GDS | yes | yes | yes | `make check-macros` |
| full scan, 8 chains, one clock each, 10% balance | yes | 1.0's chains, all 8 shift | 7 x 1,644 to 1,645 on clk_core, 1 x 1,416 on clk_ring, all 8 shift; 38 spare flops off the chains | floorplan check, `make check-scan` |
| no unknown output after reset | yes | none | none | `make check-xprop` |
| size | about 100,000 cells planned, sign-off bar 300,000 logic cells | 100,816 synthesized, 96,158 logic, 114,649 placed | 104,737 synthesized, 99,979 logic, 119,379 placed | sign-off size, placement |

Power by class, from `make power-breakdown` on the sign-off power of each
instance (runs 12 and 15):

| Class | 1.1 (mW) | 1.2 (mW) |
|---|---|---|
| SRAM macros | 85.61 | 85.61 |
| register clock pins | 42.85 | 26.33 |
| clock leaf buffers and wires | 16.96 | 10.95 |
| clock trunk buffers and wires | 12.44 | 7.19 |
| register data | 12.85 | 11.47 |
| logic and repair buffers | 21.85 | 24.10 |
| clock gates | 0.43 | 0.39 |
| hold buffers | 0.35 | 0.16 |
| spare cells and their ties | none | 0.00006 (61 nW) |
| total | 193.34 | 166.20 |

The clock tree has 2.53 ns of latency at the slow corner (2.69 ns in 1.1).

## Status

Release 1.2 is **signed off**: run 15 gave SIGNOFF PASS with `--release`,
its record check comparing with runs/signoff.csv, and every own script
passed. Nothing is pending.

Known weaknesses of 1.2 and what its release did not check:

* The spare groups are anchored by a first placement that is then undone,
  and the placement proper does not land every unit's registers at the same
  spot. In the release layout the result group lies 123 um from the nearest
  result register and the group of update lane 3 150 um from its nearest
  register, against 11 to 81 um for the other groups. No metal-only change
  was tried on the spares.
* The spares are not listed under [[allow]] in the sign-off configuration.
  Sign-off reports no finding for them, because their inputs are tied and
  their outputs drive nothing, and an [[allow]] entry that matches no
  finding fails the check. The configuration says so in a comment.
* The spares' dont_touch mark lives only in the placement stage's database.
  The later stages keep them because they are fixed and on no timed path,
  which a stage-by-stage comparison of a trial layout's DEF files confirmed,
  but no check holds.
* The mutant sample of sign-off differs with the RTL. A trial on 8753955
  left three survivors that the locked bench cannot kill: the configured
  synchronizer's second stage without reset, and the test_mode bypass of
  both reset synchronizers stuck at one value. The release run's sample
  killed all its mutants. A test that holds test_mode high with a reset
  would catch the bypass mutants, and one that reads configured right after
  a ring reset the other. The bench is locked, so none was added.
* Hold at the fast corner passes by +0.095 ns, after the repair stage added
  hold buffers on the routed database.
* The DRC decks take the SRAMs as black boxes, and the density rules were
  not run.
* The power figure is sign-off's, at the typical corner, without glitch
  power. The breakdown's register clock-pin share comes from the project's
  own session with sign-off's activity.
* The liberty check allows a timing view up to 12% of the clock's insertion
  delay less slack than sign-off at a port, the clock reconvergence credit
  that a view cannot carry, and it skips rst_core_n and rst_ring_n, which
  sign-off bounds by a maximum delay that a view cannot carry.
* The testbench checks a commit that overlaps a core reset only for a clean
  switch and for no accepted sample before the third edge after the reset;
  the specification gives no cycle by which such a commit completes.
* The RTL's range assertions read a register that only they use; synthesis
  removes it.

## Building and testing

The tools the project needs are the installed sign-off command `signoff`, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). build/ holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage, the bench against 1.0's result stage, the model check, the all-ones starts, the bad cases of the own checks, synthesis and layout through global placement, the floorplan, macro, scan and reset checks, the latency runs on the synthesized netlist, the equivalence check and the early sign-off |
| `make signoff` | the whole flow of 1.2 to GDS and views, the sign-off command with `--release`, and the own checks |
| `make record` | the sign-off command with `--record`, which rewrites runs/signoff.csv after a deliberate change |
| `make repair` | the repair stage on the routed database, which mends timing and design rules left by routing or passes the database on |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, in a run folder of their own (about 70 minutes) |
| `make hold-census` | hold buffers by endpoint class, after the tree and in the final layout |
| `make power-breakdown` | power of the final layout by class and unit, and registers by stage group, from the sign-off run's power of each instance |
| `make picture` | the picture of the final layout |
| `make views` | the hand-off views in build/layout/views/: GDS, abstract, netlist, pin order, timing views, SPEF and constraints of each mode (integration notes) |
| `make check-pins` | the pins of the abstract and the routed DEF against the pin table of the integration notes |
| `make check-liberty SIGNOFF_RUN=DIR` | each timing view's port timing against a sign-off run of the same routed DEF |
| `make clock-report` | insertion delay and skew of both clocks at the slow and fast corners, in build/clock/ |
| `make sim TEST=workload` | one bench run in the four-state simulator |
| `make netlist-latency` | the workload and repeat runs on the synthesized netlist and, once it exists, the final one: latency and repeat spacing of every result |
| `make ones-start` | every bench run with the design's state starting at all ones, the RTL's assertions on |
| `make model` | the reference model's check |
| `make test-bench-no-call` | the workload run on the RTL with 1.0's result stage (tests/cases/result_without_no_call.patch), which must fail for its missing state-7 results |

The testbench in tb/ is that of 1.1 and is held by the lock, so it is not
edited. A stage is redone when the content of its inputs changes. CI runs
`.ci/run`, which installs its packages and calls `make ci`.

## Earlier releases

Releases 1.0 and 1.1 are rebuilt from their own commits, each in a worktree
beside main with its build/ linked to a folder of its own under /var/cache:

```sh
git worktree add ../granite_eme_1.0 0ee2e5e
mkdir -p /var/cache/granite_eme/1.0/build
ln -s /var/cache/granite_eme/1.0/build ../granite_eme_1.0/build
cd ../granite_eme_1.0 && make signoff
```

For 1.1 the commit is ee06b58, whose `make signoff` rebuilds 1.0, runs the
ECO on its final database and signs off both. Note that a sign-off run of
either commit against today's locked limits fails its lock check on tb/
alone, because the lock now holds 1.1's bench as plain files. The sign-off of
record is run 09 for 1.0 ([runs/09-release.rst](runs/09-release.rst)) and
run 11 for 1.1 ([runs/11-release-1.1.rst](runs/11-release-1.1.rst)).
