# Granite-EME

Granite-EME is one slice of the emission model estimator of a sequencer
analysis chip. It owns 1,024 wells, and for every two-channel sample it runs
one online expectation-maximization step over five emission states, then sends
five responsibilities, the winning state and the well index to the basecaller.
It takes one sample per cycle at 100 MHz and never stalls. The slice is a flat
hardened block on IHP SG13G2 with ten two-port 1024x32 SRAMs, two per state.

**Release 1.3 is commit bf4df36.** It changes one status behaviour of
release 1.2: a sample with smp_restart set no longer sets the illegal-repeat
bit of STATUS, whatever its distance from the previous sample of its well.
Everything else behaves exactly as in 1.2. The change is a metal-only ECO on
1.2's routed database: one spare mux of 1.2's u_input group is rewired on
Metal1 to Metal5, four nets are routed again, and no cell is added, removed,
moved or resized, so every mask below Metal1 and above Metal5 is 1.2's.

**Release 1.2 is commit 8265215** (run 15), a respin that laid the block out
anew to recover power (166.2 mW against 193.3 mW for release 1.1) and placed
19 groups of spare cells. Main's `make` still rebuilds 1.2's final DEF
exactly, and `make signoff` signs off 1.2 and then the ECO of 1.3 on it.
**Release 1.1 is commit ee06b58** (run 11) and **release 1.0 is commit
0ee2e5e** (run 09), each rebuilt from its own commit (section Earlier
releases).

![Routed layout of release 1.2, which 1.3 keeps: the SRAM pairs against the north and south edges and bank 4 in the middle row](doc/granite_eme.png)

The picture is the final layout of 1.2, drawn by `make picture`; 1.3 differs
from it in four nets, shown in the close-up of
[runs/16-eco-restart.rst](runs/16-eco-restart.rst). The
[specification](doc/spec.rst) describes the design and, in its sections
Power recovery and Release 1.3 ECO, the plans of 1.2 and 1.3. The ports and
registers are in the [interface](doc/interface.rst), the faults found in the
plans are in the [design review](doc/design_review.rst), and the
[integration notes](doc/integration.rst) give the hand-off views. The runs
that decided something are in [runs/](runs/index.rst).

## Targets and results

The 1.3 figures come from run 17, the release run of 1.3: one `make signoff`
from a clean checkout of commit bf4df36 with 8 threads, which rebuilt 1.2
to GDS and views, ran the ECO on its final database, built 1.3's GDS and
views, and ran for each release the sign-off command with `--release`
against runs/signoff.csv and the project's own checks
([runs/17-release-1.3.rst](runs/17-release-1.3.rst)). The 1.2 figures come
from run 15, the release run of 1.2 ([runs/15-release-1.2.rst](runs/15-release-1.2.rst)),
which run 17 repeated exactly.

| Target | Required | 1.2 (run 15) | 1.3 (run 17) | Checked by |
|---|---|---|---|---|
| illegal-repeat bit on a restart | never set (1.3) | set at 1 to 7 cycles | never set, in 40 restart cases and one across a core reset; 1.2's RTL fails 21 checks of them | bench run `restart`, `make test-eco-bench` |
| power over the workload's streaming window | at most 180 mW | 166.2 mW | 166.2 mW | sign-off power, goals |
| clk_core setup, slow corner, 5% OCV, 0.30 ns uncertainty | 10 ns, slack >= 0 | +0.874 ns | +0.873 ns | sign-off slack, func and shift |
| hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.095 ns (fast), +0.277 ns (slow) | +0.095 ns (fast), +0.277 ns (slow) | sign-off slack |
| clk_ring 20 MHz, scan shift 20 MHz | met | 36 of 36 slack items | 36 of 36 slack items | sign-off slack |
| port budgets (4.5 ns in, 4.0 ns out, 20 ns ring) | met | met, port skew 0.094 ns | met, port skew 0.094 ns | sign-off sdc, clocks |
| latency, sample to result | at most 11 cycles | 11 on all 6,144 results, 776 of them state 7 | the same, on the synthesized and final netlists | bench, `make netlist-latency` |
| repeat after 8 cycles without a stall | no stall | 254 repeats at 8 cycles, 0 stalls | the same | bench, `make netlist-latency` |
| throughput | 100 M samples/s | 100 | 100 | bench (workload) |
| ECO: cells added, removed, moved, resized | 0 each (1.3) | n/a | 0, 0, 0, 0 | sign-off frozen, goals |
| ECO: nets routed again | at most 4, derived in the specification | n/a | 4 | sign-off frozen, goals |
| ECO: masks kept | ports, pins, pin order, outline, clock tree, placement, base layers, TopVia1 to TopMetal2 | n/a | all kept; Metal1 to Metal5 and Via1 to Via4 changed on 4 nets | sign-off frozen |
| equivalence of the final netlist | with the synthesized and the RTL | passed | passed, against the patched RTL; the tools' job too | sign-off equiv, rtl; `make equiv` |
| outline | 3:2, long side west to east | 3,464.64 x 2,309.58 um | the same (frozen) | floorplan check, sign-off goals |
| pins | 1.1's sides, shapes and order | integration notes' pin table | the same (frozen) | `make check-pins` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met | met | sign-off routing, pin check |
| static drop per rail | at most 3% | 0.103% VDD, 0.075% VSS | 0.103% VDD, 0.075% VSS | sign-off ir |
| DC current density | within the technology LEF | worst 12.4% of the limit | worst 12.4% of the limit | own check on sign-off's drop analysis |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean; extra rules 0 markers | 0 markers, LVS clean; extra rules 0 markers (862 rules) on the ECO's GDS of the same final DEF | sign-off drc, lvs; `make eco-drc-extra` |
| only released macros in netlist, DEF, GDS | yes | yes | yes | `make check-macros` |
| full scan, 8 chains, one clock each, 10% balance | yes | 7 x 1,644 to 1,645 on clk_core, 1 x 1,416 on clk_ring, all 8 shift | 1.2's chains, all 8 shift on the final netlist; the used spare is no flop | `make check-scan` |
| no unknown output after reset | yes | none | none, on the patched RTL and both netlists | `make check-xprop` |
| size | about 100,000 cells planned, sign-off bar 300,000 logic cells | 104,737 synthesized, 99,979 logic, 119,379 placed | 119,379 placed (1.2's cells); the patched RTL synthesizes to 104,312 for the equivalence check | sign-off size, placement |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% / 96.9%, 100% and 100% | 100% / 98.5%, 100% and 100% | sign-off coverage, mutants |

The clock tree of 1.3 is 1.2's, with 2.53 ns of latency at the slow corner
and 0.468 ns of register skew there (DR-36 in the design review explains the
skew). Power by class is 1.2's within 0.002 mW ([runs/15-release-1.2.rst](runs/15-release-1.2.rst)).

## Status

Release 1.3 is **signed off**: run 17 gave SIGNOFF PASS with `--release` for
both configurations, 1.2's (signoff/granite_eme.toml) and the ECO's
(signoff/granite_eme_eco.toml), each record check comparing with
runs/signoff.csv, and every own script passed on both builds. 1.2 rebuilt to
run 15's final DEF (sha256 69597600...). Nothing is pending.

Known weaknesses of 1.3 and what its release did not check:

* The [frozen] table's layers key names the layers that must stay
  unchanged, so the ECO's configuration lists TopVia1 to TopMetal2 there and
  leaves Metal1 to Metal5 and Via1 to Via4 free. Listing the changeable layers
  under that key, as a first configuration did, fails the check on the
  ECO's own wires (run 16).
* The ECO's routing holds every other net by turning it into special wiring
  in a scratch session and splices the four new nets into the edited DEF.
  The splice script stops on any other difference from 1.2's DEF, but the
  new wiring was checked against the others only by the router and by
  sign-off's DRC and routing checks.
* The design's twelve bench runs are the sign-off's maximum, so the ECO's
  restart run replaces the repeat run in its list and runs the repeat checks
  first. The repeat run still runs alone in `make netlist-latency`.
* A configured synchronizer whose second stage has no reset is an
  equivalent mutant: a reset lasts at least four ring edges, so the stage
  always takes the reset first stage's 0 before any read. The new first-read
  test cannot kill it. The test_mode bypass mutants of both reset
  synchronizers are killed by the new resets with test_mode held high.
* Register skew at the slow corner is 0.468 ns against the tree's 0.05 ns
  aim, set by three weak leaves that also drive SRAM clock taps (DR-36).
  1.3 keeps the tree. The clock pin of the ICG below the worst leaf sees a
  0.21 ns edge at typical, which sign-off's register-pin slew figure does
  not cover.
* No spare flop has been used yet. A change that uses one must also give it
  a clock from a leaf, which frozen reports as a new clock-tree sink, and a
  place in a chain.
* Hold at the fast corner passes by +0.095 ns, as in 1.2.
* The DRC decks take the SRAMs as black boxes, and the density rules were
  not run.
* The power figure is sign-off's, at the typical corner, without glitch
  power.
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
| `make ci` | the test command: lock, design, bench, mutants and coverage of 1.2 and of the patched sources of 1.3, the bench of 1.3 against 1.2's RTL and the bench against 1.0's result stage, the model checks, the all-ones starts of both, the bad cases of the own checks, synthesis and layout of 1.2 through global placement, the floorplan, macro, scan and reset checks, the latency runs on the synthesized netlist, the equivalence check and the early sign-off |
| `make signoff` | the whole flow of 1.2 to GDS and views, the ECO of 1.3 on 1.2's final database with its GDS and views, and for each release the sign-off command with `--release` and the own checks |
| `make record` | the sign-off command with `--record` for both configurations, which rewrites their rows of runs/signoff.csv after a deliberate change |
| `make eco` | the patched sources in build/eco/src, their synthesis, the ECO on 1.2's final database, and 1.3's GDS and views in build/eco/ |
| `make eco-picture` | the pictures of 1.3's layout and of the ECO's four nets |
| `make eco-drc-extra` | the kit's extra DRC rules on 1.3's GDS, in build/eco/signoff/drc_extra |
| `make check-base-def` | 1.2's final DEF against run 15's sha256 |
| `make test-eco-bench` | the restart run of 1.3's bench on 1.2's RTL, which must fail on the illegal-repeat bit |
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

The testbench in tb/ is that of 1.1 and 1.2 and is held by the lock, so it
is not edited. The RTL and bench of 1.3 are the patches in eco/, which make
applies to a copy in build/eco/src; 1.2's sources, constraints and scripts
stay as they are, so that `make` rebuilds 1.2's database exactly. A stage is redone when the content of its inputs changes. CI runs
`.ci/run`, which installs its packages and calls `make ci`.

## Earlier releases

Release 1.2 is rebuilt by main itself (`make gds views`, or `make signoff`,
which checks its final DEF against run 15's), and also from its own commit
8265215 as below. Releases 1.0 and 1.1 are rebuilt from their own commits, each in a worktree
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
