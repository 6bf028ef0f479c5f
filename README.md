# Granite-EME

Granite-EME is one slice of the emission model estimator of a sequencer
analysis chip. It owns 1,024 wells, and for every two-channel sample it runs
one online expectation-maximization step over five emission states, then sends
five responsibilities, the winning state and the well index to the basecaller.
It takes one sample per cycle at 120 MHz and never stalls. The slice is a flat
hardened block on IHP SG13G2 with ten two-port 1024x32 SRAMs, two per state.

**Release 3.0 is commit f185888** (run 30). It is the 120 MHz speed grade of
release 2.0: clk_core at 8.333 ns and 120 M samples/s on 2.0's outline of
3,097.92 by 2,063.88 um, with 2.0's function, ports, edges, pin order, layers
and shapes, so that for the chip only the timing views and the power change.
The netlist is synthesized for 8.333 ns, and the core and ring resets are
built as trees of sized buffers, so that in the cycle after a core reset acts
the result pins and the SRAM enables settle in time (specification, section
Speed grade).

**Release 2.0 is commit 4635cf4** (run 21), the compact derivative of 1.3 at
100 MHz. **Release 1.3 is commit bf4df36** (run 17), **1.2 is 8265215** (run
15), **1.1 is ee06b58** (run 11) and **1.0 is 0ee2e5e** (run 09). Each is
rebuilt from its own commit (section Earlier releases).

![Routed layout of release 3.0: the SRAM pairs against the north and south edges, bank 4 in the middle row facing north](doc/granite_eme.png)

The picture is the final layout of 3.0, drawn by `make picture` in the
release run's clone. The [specification](doc/spec.rst) describes the design
and, in its section Speed grade, the plan of 3.0. The ports and registers are
in the [interface](doc/interface.rst), the faults found in the plans are in
the [design review](doc/design_review.rst), and the [integration
notes](doc/integration.rst) give the hand-off views. The runs that decided
something are in [runs/](runs/index.rst).

## Targets and results

The 3.0 figures come from run 30, the release run of 3.0: one `make signoff`
from a clean checkout of commit f185888 with 8 threads, which built the
layout to GDS and views, ran the sign-off command with `--release` against
runs/signoff.csv (written by run 29) and then every own check
([runs/30-release-3.0.rst](runs/30-release-3.0.rst)). The 2.0 figures come
from run 21 ([runs/21-release-2.0.rst](runs/21-release-2.0.rst)), and those
of 2.0 at 8.333 ns from run 22 and run 26. Sign-off reads the flow
platform's cell Liberty (revision 0.1.3); rows marked *kit library* come from
the project's own scripts with the kit's Liberty (revision 0.1.4), which the
layout stages read.

| Target | Required | 2.0 (run 21) | 3.0 (run 30) | Checked by |
|---|---|---|---|---|
| outline | 3:2, long side west to east, at most 6.4 mm2 | 3,097.92 x 2,063.88 um, 6.39 mm2 | the same | sign-off goals (die_area_um2), floorplan check |
| clk_core period | 10 ns (2.0), 8.333 ns (3.0) | 10 ns | 8.333 ns | sign-off goals (period_ns) |
| throughput | 100 M samples/s (2.0), 120 (3.0) | 100 | 120 | bench (workload), goals |
| power over the workload's streaming window | at most 180 mW (2.0), 216 mW (3.0) | 166.8 mW | 199.99 mW | sign-off power, goals |
| clk_core setup, slow corner, 5% OCV, 0.30 ns uncertainty | slack >= 0 | +1.124 ns | +0.112 ns | sign-off slack, func and shift |
| clk_core setup, *kit library* | slack >= 0 | +0.827 ns (run 22) | +0.091 ns | `make final-timing` |
| hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.087 ns (fast), +0.262 ns (slow) | +0.118 ns (fast), +0.238 ns (slow) | sign-off slack |
| hold, *kit library* | slack >= 0 | +0.064 ns (fast, run 22) | +0.106 ns (fast), +0.227 ns (slow) | `make final-timing` |
| recovery and removal, *kit library* | slack >= 0 | +2.403 ns, +0.335 ns (run 22) | +5.231 ns (slow), +0.399 ns (fast) | `make final-timing` |
| reset assertion: result pins within the 4.0 ns output budget, SRAM enables, write address and data before the next edge, after the core reset acts | slack >= 0 at slow, both libraries | fails at 8.333 ns: res_valid -0.709 ns, write enables -0.271 ns (run 26) | passes: worst +0.765 ns (write enables), res_valid +1.576 ns, res_resp +1.005 ns, kit library; +0.852 ns worst with sign-off's | `make check-reset-assertion` |
| core reset tree | within 3.0 ns of the synchronizer's clock at slow | chains of 4 to 19 repair buffers | 1.322 to 2.322 ns to 1,914 pins, edge at most 0.283 ns (kit library) | `make check-reset-assertion` |
| clk_ring 20 MHz, scan shift 20 MHz | met | 36 of 36 slack items | 36 of 36 slack items | sign-off slack |
| port budgets (4.5 ns in, 4.0 ns out, 20 ns ring) | met | met, port skew 0.105 ns | met, port skew 0.066 ns | sign-off sdc, clocks |
| latency, sample to result | at most 11 cycles | 11 on all 6,144 results | the same, on the RTL, the synthesized and the final netlists | bench, `make netlist-latency` |
| repeat after 8 cycles without a stall | no stall | 254 repeats at 8 cycles, 0 stalls | 285 repeats at 8 cycles, 0 stalls | bench, `make netlist-latency` |
| COMMIT busy window | the interface's bound | 9 ring cycles at 10 ns | 8 ring cycles at 8.333 ns; the bench times 316 commits at 314 phases at 8.333 ns (run 23), and `make bench-periods` runs 10 and 9.091 ns | bench, `make test-commit-window`, `make bench-periods` |
| equivalence of the final netlist | with the synthesized netlist and the RTL | passed | passed | sign-off equiv, rtl; `make equiv-final` |
| pins | 2.0's edges, order, layers, shapes and positions | 2.0's pin table | the same | `make check-pins` |
| timing views | each port within its window of sign-off | 240 port checks a corner | 240 port checks a corner | `make check-liberty` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met | met | sign-off routing, pin check |
| static drop per rail | at most 3% | 0.121% VDD, 0.086% VSS | 0.059% VDD, 0.082% VSS | sign-off ir |
| DC current density | within the technology LEF | worst 15.2% of the limit | worst 16.6% of the limit, on a VSS Metal1 rail | own check on sign-off's drop analysis |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean; extra rules 0 markers | 0 markers, LVS clean; extra rules 0 markers (run 30) | sign-off drc, lvs; `make drc-extra` |
| only released macros | yes | yes | yes | `make check-macros` |
| full scan, 8 chains, one clock each, 10% balance | yes | 7 x 1,644 to 1,645 on clk_core, 1 x 1,416 on clk_ring | the same lengths; all 8 shift on the final netlist | `make check-scan` |
| no unknown output after reset | yes | none | none, on the RTL and both netlists | `make check-xprop` |
| clock tree | register skew within 0.30 ns at slow; every clock pin's edge within 150 ps at typical | 0.252 ns; 141 ps at clock gates, 95 ps at registers | 0.227 ns; 100 ps at clock gates, 90 ps at registers | `make clock-report` |
| size | about 100,000 cells planned, ceiling 200,000 | 104,312 synthesized | 110,965 synthesized | sign-off size |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% / 98.5%, 100% and 100% | 100% / 98.5%, 100% and 95%: mutant 92 of the control draw survives the bench at 8.333 ns (listed in tb/pending, caught by `make test-commit-mutant`) | sign-off coverage, mutants |

## Status

Release 3.0 is **signed off**: run 30 gave SIGNOFF PASS with `--release`,
the record check comparing with runs/signoff.csv, and every own script
passed. Nothing of sign-off is pending. Commit 99cebd6 adds a test of the
one control mutant that the bench lets pass at 8.333 ns (`make
test-commit-mutant`) and lists that miss in tb/pending; the control draw
caught 19 of 20 mutants, where run 21 caught 20 of 20 at 10 ns (DR-72).
A clean clone of 99cebd6 signed off again with `--release` and every own
script passing, on the same final DEF (run 31). Later commits change only
documents and run records. The first release run of 3.0 (run 28, commit 7eb3dd3) passed
sign-off but failed the check of the timing views on six ring inputs, and
the routed repair now sizes up input port buffers on long wires (run 28).

Known weaknesses of 3.0 and what its release did not check:

* The setup margin is small: +0.112 ns with sign-off's library and +0.089 ns
  with the kit's. Routing lowered the worst slack by 0.12 to 0.23 ns from
  the clock-tree stage in run 26's trials, and the routed repair restores it
  to its 0.05 ns target, so a later change may need that repair again.
* Synthesis keeps the default effort and aim, because the faster settings
  dropped unread bits of det_p4 that the register policy keeps (DR-69).
  Those bits serve no function; they have been in the RTL since 1.0.
* The layout stages time the result ports with a 1.8 ns reserve for the
  reset's clear, because the layout tool times no clear arcs. The SRAM
  enables get no reserve, and only the reset assertion check guards them
  (DR-61).
* The reset trees are not balanced: the core tree's reach spreads over about
  1 ns. Nothing asks for a balanced reset, and recovery and removal pass.
* The spare flops' RESET_B nets lie up to 479 um away, the nearest leaf of
  the reset tree with room. The spare flops are out of the scan chains, so a
  change that uses one leaves it untested by scan unless the change also
  restitches a chain.
* The placer aims routing demand at 85% (90% in 2.0), and the tightest area
  at global routing is at 90% of what the detailed router can fill. A later
  change near bank 4's crossroads may need the placement trial again.
* Synthesis is flat, so only registers keep their unit's name and the units
  cannot be given area budgets one by one. The ring unit is larger than the
  gap between the north pairs and spreads down the centre column (DR-42).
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
  sign-off bounds by a maximum delay that a view cannot carry. The views and
  their SPEF come from the layout's own extraction with the kit's library,
  which differ from sign-off's (run 28).
* A commit under a core reset ends as the specification's rule says only
  while 4 T < R, and on silicon while the two crossings together stay below
  R - 4 T (16.7 ns at 8.333 ns, DR-57). A reset in the commit's last two ring
  cycles leaves COMMIT done with the core unconfigured (DR-56).
* The sign-off command runs the bench at design.json's 8.333 ns only. The
  runs at 10 and 9.091 ns are `make bench-periods`, on the RTL alone, with a
  binary of the simulator's Verilator front end. Gate-level runs at those
  periods were not run.
* The RTL's range assertions read a register that only they use; synthesis
  removes it.

## Building and testing

The tools the project needs are the installed sign-off command `signoff`, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). build/ holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage, the bench against the result stage of 1.0 and the input stage of 1.0 to 1.2, the COMMIT busy window over the clock phase and under a core reset, the ring unit against the control mutant that the bench lets pass, the bench at 10 and 9.091 ns and its bad case at 8.333 ns, the model check, the all-ones start, the bad cases of the own checks, synthesis and layout through global placement, the floorplan, macro, scan and reset checks, the latency runs on the synthesized netlist, the equivalence check and the early sign-off |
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
| `make bench-periods` | the twelve bench runs at the earlier grades' 10 and 9.091 ns (BENCH_PERIODS), each within the bench's 40 s |
| `make test-commit-mutant` | the ring unit's sweep at 10 ns on a copy of the RTL with mutant 92 of sign-off's control draw, which must fail |
| `make test-bench-window` | the bench at 8.333 ns on a ring core with a three-stage acknowledge synchronizer, which must fail on COMMIT's window |
| `make period-trial` | the final layout timed at TRIAL_PERIOD (10 ns) at slow and fast, with the endpoints by unit and stage, in build/period_trial/ (run 22) |
| `make check-reset-assertion` | the core reset's assertion through the registers' clear arcs at slow with both cell libraries: the result ports, the SRAM enables, write address and data, and the reset tree's reach |
| `make final-timing` | the final layout's setup, hold, recovery and removal with the kit's cell library on the layout's own extraction |
| `make power-placed` | power by class before routing, on the layout after the clock-tree stage, with a sign-off run's workload activity |

The testbench in tb/ is that of run 23. The lock held 1.3's bench for
release 2.0, and holds this one from release 3.0 on. A stage is redone when the content of its inputs changes. CI runs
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

In run 26, `make views` in such a worktree of 4635cf4 rebuilt release 2.0
to its released final DEF (sha256 71a83d5b...). A sign-off run of any of
these commits against the locked limits fails its lock check on tb/ alone
once the lock holds a later bench. Their
sign-off of record is the run in the table
([runs/](runs/index.rst)).
