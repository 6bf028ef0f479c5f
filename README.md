# Granite-EME

Granite-EME is one slice of the emission model estimator of a sequencer
analysis chip. It owns 1,024 wells, and for every two-channel sample it runs
one online expectation-maximization step over five emission states, then sends
five responsibilities, the winning state and the well index to the basecaller.
It takes one sample per cycle at 100 MHz and never stalls. The slice is a flat
hardened block on IHP SG13G2 with ten two-port 1024x32 SRAMs, two per state.

**Release 2.0 is commit 4635cf4** (run 21). It is the compact derivative
for the next chip, which carries 32 slices: the function, ports, registers
and timing of release 1.3 on a new layout of 3,097.92 by 2,063.88 um
(6.39 mm2, a fifth less than 1.x's 8.00 mm2), still 3:2 with the long side
west to east. The ports keep their edges, order, layers and shapes, and only
their positions follow the new edges (integration notes, section Pins).

Main's testbench is newer than 2.0's. It reads COMMIT against the
interface's bound for any clk_core period and at a new clock phase before
every commit, and it checks a commit that a core reset overlaps against the
specification's rule (section Commit and core reset). Its twelve runs pass
at 10, 9.091 and 8.333 ns (run 23), and it is the bench that the 120 MHz
speed grade will be judged by. Release 2.0's layout, RTL and constraints are
unchanged on main, and run 22 times that layout at 8.333 ns as the speed
grade's starting point.

**Release 1.3 is commit bf4df36** (run 17): release 1.2 with a metal-only ECO
so that a restart never sets the illegal-repeat bit. **Release 1.2 is commit
8265215** (run 15), **release 1.1 is commit ee06b58** (run 11) and **release
1.0 is commit 0ee2e5e** (run 09). Each is rebuilt from its own commit
(section Earlier releases).

![Routed layout of release 2.0: the SRAM pairs against the north and south edges, bank 4 in the middle row facing north](doc/granite_eme.png)

The picture is the final layout of 2.0, drawn by `make picture` in the
release run's clone. The [specification](doc/spec.rst) describes the design
and, in its section Compact derivative, the plan of 2.0. The ports and
registers are in the [interface](doc/interface.rst), the faults found in the
plans are in the [design review](doc/design_review.rst), and the
[integration notes](doc/integration.rst) give the hand-off views. The runs
that decided something are in [runs/](runs/index.rst).

## Targets and results

The 2.0 figures come from run 21, the release run of 2.0: one `make signoff`
from a clean checkout of commit 4635cf4 with 8 threads, which built the
layout to GDS and views, ran the sign-off command with `--release` against
runs/signoff.csv (written by run 20) and then every own check
([runs/21-release-2.0.rst](runs/21-release-2.0.rst)). The 1.3 figures come
from run 17 ([runs/17-release-1.3.rst](runs/17-release-1.3.rst)).

| Target | Required | 1.3 (run 17) | 2.0 (run 21) | Checked by |
|---|---|---|---|---|
| outline | 3:2, long side west to east; at most 6.4 mm2 (2.0) | 3,464.64 x 2,309.58 um, 8.00 mm2 | 3,097.92 x 2,063.88 um, 6.39 mm2, aspect 1.501 | sign-off goals (die_area_um2), floorplan check |
| utilization at floorplan | 52% (1.x), 66% derived from the slot (2.0) | 52.4% | 65.7% | floorplan check |
| power over the workload's streaming window | at most 180 mW | 166.2 mW | 166.8 mW | sign-off power, goals |
| clk_core setup, slow corner, 5% OCV, 0.30 ns uncertainty | 10 ns, slack >= 0 | +0.873 ns | +1.124 ns | sign-off slack, func and shift |
| hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.095 ns (fast), +0.277 ns (slow) | +0.087 ns (fast), +0.262 ns (slow) | sign-off slack |
| clk_ring 20 MHz, scan shift 20 MHz | met | 36 of 36 slack items | 36 of 36 slack items | sign-off slack |
| port budgets (4.5 ns in, 4.0 ns out, 20 ns ring) | met | met, port skew 0.094 ns | met, port skew 0.105 ns | sign-off sdc, clocks |
| latency, sample to result | at most 11 cycles | 11 on all 6,144 results, 776 of them state 7 | the same, on the RTL, the synthesized and the final netlists | bench, `make netlist-latency` |
| repeat after 8 cycles without a stall | no stall | 254 repeats at 8 cycles, 0 stalls | the same | bench, `make netlist-latency` |
| throughput | 100 M samples/s | 100 | 100 | bench (workload) |
| illegal-repeat bit on a restart | never set (from 1.3) | never set | never set; the input stage of 1.0 to 1.2 fails the bench | bench run `restart`, `make test-bench-restart` |
| COMMIT busy window | the interface's bound | 9 ring cycles, timed at one phase | 9 at every one of 65 phases at 10 ns; 8 at 8.333 ns, as the bound says. Main's bench: 320, 313 and 316 commits timed at 10, 9.091 and 8.333 ns, each at its own phase (run 23) | `make test-commit-window`, bench, `make bench-periods` |
| COMMIT under a core reset | the specification's rule (from main's bench) | consistency only | every trial on its row at 10, 9.091 and 8.333 ns; 5,024 commits a period on the ring unit (run 23) | bench run `core_reset`, `make test-commit-window` |
| equivalence of the final netlist | with the synthesized netlist and the RTL | passed | passed | sign-off equiv, rtl; `make equiv-final` |
| pins | 1.x's edges, order, layers and shapes | 1.x's pin table | the same, centred on the new edges (first pins in the integration notes) | `make check-pins` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met | met | sign-off routing, pin check |
| static drop per rail | at most 3% | 0.103% VDD, 0.075% VSS | 0.121% VDD, 0.086% VSS | sign-off ir |
| DC current density | within the technology LEF | worst 12.4% of the limit | worst 15.2% of the limit, on a VDD Metal1 rail | own check on sign-off's drop analysis |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean; extra rules 0 markers (862 rules) | 0 markers, LVS clean; extra rules 0 markers (862 rules) on the GDS of the same final DEF | sign-off drc, lvs; `make drc-extra` |
| only released macros in netlist, DEF, GDS | yes | yes | yes | `make check-macros` |
| full scan, 8 chains, one clock each, 10% balance | yes | 7 x 1,644 to 1,645 on clk_core, 1 x 1,416 on clk_ring | the same lengths, chain 3 now on clk_ring; all 8 shift on the final netlist | `make check-scan` |
| no unknown output after reset | yes | none | none, on the RTL and both netlists | `make check-xprop` |
| clock tree | register skew within the derived aim (0.30 ns at slow, 2.0); every clock pin's edge within 150 ps at typical | 0.468 ns; one clock gate pin at 0.21 ns | 0.252 ns; at most 141 ps at clock gates and 95 ps at registers | `make clock-report` |
| spare cells | 19 groups, near their registers; flops clocked and reset (2.0) | 19 groups, flops unclocked | 19 groups, each within 11.7 um of a register of its unit; 38 flops on clock leaves and the core reset | placement stage, run 18 and 19 |
| size | about 100,000 cells planned, sign-off bar 300,000 logic cells | 104,312 synthesized (patched RTL), 119,379 placed | 104,312 synthesized, 99,729 logic, 118,578 placed | sign-off size, placement |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% / 98.5%, 100% and 100% | 100% / 98.5%, 100% and 100% | sign-off coverage, mutants |

## Status

Release 2.0 is **signed off**: run 21 gave SIGNOFF PASS with `--release`, the
record check comparing with runs/signoff.csv, and every own script passed.
Nothing is pending. Main with its new bench was signed off again at commit
2145cb9 (run 25, a clean clone): SIGNOFF PASS with `--release`, 30 checks,
record 33 of 33 against run 24's rows, every own script passing, and the
final DEF of 2.0. Only the workload's bench counts and its power (166.59 mW)
differ from run 21. Later commits change only documents and run records.

Known weaknesses of 2.0 and what its release did not check:

* The register skew at the slow corner is 0.252 ns. The plan first aimed at
  1.1's 0.20 ns, and three trials of the tree on the first layout (clock
  wires off Metal2, smaller leaf clusters, the router's own tree repair)
  found no better tree that routed, so the aim became 0.30 ns, derived from
  hold at the fast corner (run 19, DR-47).
* The layout is tight. At global routing the tightest area is at 101% of
  what the detailed router can fill, at the crossroads between bank 4's
  macros, and the placer aims routing demand at 90% so that the trees and
  repair fit after it (run 18). A later change near the crossroads may need
  the placement trial again.
* Hold at the fast corner passes by +0.087 ns (1.3: +0.095 ns).
* The spare flops' RESET_B nets lie up to 526 um away, because the lanes
  have few registers with a reset (run 19). The spare flops are out of the
  scan chains, so a change that uses one leaves it untested by scan unless
  the change also restitches a chain.
* Synthesis is flat, so only registers keep their unit's name and the units
  cannot be given area budgets one by one. The ring unit is larger than the
  gap between the north pairs and spreads down the centre column (DR-42).
* The scan chains are restitched, and chain 3 is now the clk_ring chain
  (chain 4 in 1.x), which the chip's tester map must follow.
* A configured synchronizer whose second stage has no reset is an
  equivalent mutant: a reset lasts at least four ring edges, so the stage
  always takes the reset first stage's 0 before any read.
* The design's twelve bench runs are the sign-off's maximum, so the restart
  run replaces the repeat run in design.json and runs the repeat checks
  first. The repeat run still runs alone in `make netlist-latency`.
* The DRC decks take the SRAMs as black boxes, and the density rules were
  not run.
* The power figure is sign-off's, at the typical corner, without glitch
  power.
* The liberty check allows a timing view up to 12% of the clock's insertion
  delay less slack than sign-off at a port, the clock reconvergence credit
  that a view cannot carry, and it skips rst_core_n and rst_ring_n, which
  sign-off bounds by a maximum delay that a view cannot carry.
* The core reset reaches its 1,913 reset pins through chains of up to 19
  repair buffers, not a tree (DR-55, run 22). At 10 ns recovery keeps
  +2.46 ns, but in the cycle after the reset acts 12 result pins reach their
  reset value up to 1.71 ns inside the output budget while res_valid is
  already low. At 8.333 ns res_valid and one SRAM's write enables clear late,
  so the speed grade needs a reset tree.
* Sign-off reads the flow platform's copy of the cell Liberty (revision
  0.1.3) and the flow the kit's (0.1.4). With the kit's library 2.0 keeps
  +0.827 ns of setup and +0.064 ns of hold (run 22, DR-59).
* A commit under a core reset ends as the specification's rule says only
  while 4 T < R, and on silicon while the two crossings together stay below
  R - 4 T (1.26 ns on 2.0's layout against 10 ns, DR-57). A reset in the
  commit's last two ring cycles leaves COMMIT done with the core unconfigured
  (DR-56).
* The sign-off command runs the bench at design.json's 10 ns only. The runs
  at 9.091 and 8.333 ns are `make bench-periods`, on the RTL alone, with a
  binary of the simulator's Verilator front end that takes 14 to 15 s a
  period (the sign-off command's own build took 6 to 7 s).
* The RTL's range assertions read a register that only they use; synthesis
  removes it.

## Building and testing

The tools the project needs are the installed sign-off command `signoff`, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). build/ holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage, the bench against the result stage of 1.0 and the input stage of 1.0 to 1.2, the COMMIT busy window over the clock phase and under a core reset, the bench at 9.091 and 8.333 ns and its bad case, the model check, the all-ones start, the bad cases of the own checks, synthesis and layout through global placement, the floorplan, macro, scan and reset checks, the latency runs on the synthesized netlist, the equivalence check and the early sign-off |
| `make signoff` | the whole flow to GDS and views, the sign-off command with `--release` and every own check |
| `make record` | the sign-off command with `--record`, which rewrites runs/signoff.csv after a deliberate change |
| `make repair` | the repair stage on the routed database, which mends timing and design rules left by routing or passes the database on |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, in a run folder of their own (about 75 minutes) |
| `make equiv-final` | the equivalence check of the final netlist with the RTL |
| `make hold-census` | hold buffers by endpoint class, after the tree and in the final layout |
| `make power-breakdown` | power of the final layout by class and unit, and registers by stage group, from the sign-off run's power of each instance |
| `make picture`, `make picture-placed`, `make picture-congestion` | the pictures of the final layout, of the placed block and of the congestion after the tree |
| `make views` | the hand-off views in build/layout/views/: GDS, abstract, netlist, pin order, timing views, SPEF and constraints of each mode (integration notes) |
| `make check-pins` | the pins of the abstract and the routed DEF against the pin table of the integration notes |
| `make check-liberty` | each timing view's port timing against the sign-off run of the same routed DEF |
| `make clock-report` | insertion delay, skew and edges of both clocks at the slow, typical and fast corners, with the skew aim and the 150 ps edge limit, in build/clock/ |
| `make sim TEST=workload` | one bench run in the four-state simulator |
| `make netlist-latency` | the workload and repeat runs on the synthesized netlist and, once it exists, the final one: latency and repeat spacing of every result |
| `make ones-start` | every bench run with the design's state starting at all ones, the RTL's assertions on |
| `make model` | the reference model's check |
| `make test-commit-window` | the COMMIT busy window of the ring unit over 65 phases at 10, 8.333 and 9 ns against the specification's bound, and a wrong bound that must fail; the ring unit under an overlapping core reset against the specification's rule at 8.333 to 12 ns, which must fail at 15 ns |
| `make bench-periods` | the twelve bench runs at 9.091 and 8.333 ns (BENCH_PERIODS), each within the bench's 40 s |
| `make test-bench-window` | the bench at 8.333 ns on a ring core with a three-stage acknowledge synchronizer, which must fail on COMMIT's window |
| `make period-trial` | the final layout timed at TRIAL_PERIOD (8.333 ns) at slow and fast, in build/period_trial/ (run 22) |

The testbench in tb/ is that of this job (run 23). The lock held 1.3's bench
for release 2.0, and holds this one from the speed grade on. A stage is redone when the content of its inputs changes. CI runs
`.ci/run`, which installs its packages and calls `make ci`.

## Earlier releases

Each earlier release is rebuilt from its own commit, in a worktree beside
main with its build/ linked to a folder of its own under /var/cache:

```sh
git worktree add ../granite_eme_1.3 bf4df36
mkdir -p /var/cache/granite_eme/1.3/build
ln -s /var/cache/granite_eme/1.3/build ../granite_eme_1.3/build
cd ../granite_eme_1.3 && make signoff
```

| Release | Commit | What `make signoff` there does | Sign-off of record |
|---|---|---|---|
| 2.0 | 4635cf4 | builds and signs off 2.0 with 1.3's bench | run 21 |
| 1.3 | bf4df36 | rebuilds 1.2 to run 15's final DEF, runs the ECO on it, and signs off both | run 17 |
| 1.2 | 8265215 | builds and signs off 1.2 | run 15 |
| 1.1 | ee06b58 | rebuilds 1.0, runs the ECO on its final database and signs off both | run 11 |
| 1.0 | 0ee2e5e | builds and signs off 1.0 | run 09 |

A sign-off run of any of these commits against the locked limits fails its
lock check on tb/ alone once the lock holds a later bench. Their
sign-off of record is the run in the table
([runs/](runs/index.rst)).
