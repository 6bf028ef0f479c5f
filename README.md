# Granite-EME

Granite-EME is one slice of the emission model estimator of a sequencer
analysis chip. It owns 1,024 wells, and for every two-channel sample it runs
one online expectation-maximization step over five emission states, then sends
five responsibilities, the winning state and the well index to the basecaller.
It takes one sample per cycle at 120 MHz and never stalls. The slice is a flat
hardened block on IHP SG13G2 with ten two-port 1024x32 SRAMs, two per state.

**Release 3.2 is commit b50204f** (run 40). It lets the two resets end in
either order at power-up: each of the ring's two requests reaches the core
only while rst_ring_n is high, so the core never takes an undefined request
as a new one (specification, section Release 3.2 ECO). The change is a
metal-only ECO on 3.1's routed database: two spare sg13g2_mux2_1 and seven
nets routed again on Metal1 to Metal5, with 3.1's cells, placement, clock
trees and every mask below Metal1 unchanged. `make signoff` rebuilds 3.1 to
run 37's final DEF, runs the ECO on it and signs off both, and also runs
sign-off's power and drop checks on the self-test.

**Release 3.1 is commit 76e4773** (run 37). It adds a self-test of the ten
SRAMs to release 3.0: one write to the ring register MBIST runs March C-
with a solid and a checkerboard background over every address of every
macro at clk_core, and the ring registers 8'h03 to 8'h06 give a fail bit
for each macro and the first failure (specification, section Memory
self-test). Ports, pin order, edges, layers, outline, clk_core at 8.333 ns,
the port budgets, the latency and the throughput are 3.0's; only the ring's
register map grows, and the timing views and the power figure are new.
3.1's first release run, at commit d632195 (run 34), passed sign-off but
left three of the project's own checks open; the routed repair of run 35
mended them on the same routed database, and 76e4773 is that layout.

**Release 3.0 is commit f185888** (run 30), the 120 MHz speed grade of 2.0,
with the netlist synthesized for 8.333 ns and the resets built as trees.
**Release 2.0 is commit 4635cf4** (run 21), the compact derivative of 1.3 at
100 MHz. **Release 1.3 is commit bf4df36** (run 17), **1.2 is 8265215** (run
15), **1.1 is ee06b58** (run 11) and **1.0 is 0ee2e5e** (run 09). Each is
rebuilt from its own commit (section Earlier releases).

![Routed layout of release 3.2: the SRAM pairs against the north and south edges, bank 4 in the middle row facing north](doc/granite_eme.png)

The picture is the final layout of 3.2 (3.1's, with the ECO's seven nets),
drawn by `make eco-picture` from the ECO's final DEF of run 38 (sha256
0c0d659e...). The [specification](doc/spec.rst) describes the design
and, in its sections Speed grade and Memory self-test, the plans of 3.0 and
3.1. The ports and registers are in the [interface](doc/interface.rst), the
faults found in the plans are in the [design review](doc/design_review.rst),
and the [integration notes](doc/integration.rst) give the hand-off views and
the test procedure for a chip of 32 slices. The runs that decided something
are in [runs/](runs/index.rst).

## Targets and results

The 3.2 figures come from run 40, the release run of 3.2: one `make signoff`
from a clean checkout of commit b50204f with 8 threads, which rebuilt 3.1 to
run 37's final DEF, ran the ECO on it, built 3.2's GDS and views, ran the
sign-off command with `--release` on both releases against runs/signoff.csv
(3.2's rows written by run 39), every own check of both, and sign-off's
power and drop on the self-test ([runs/40-release-3.2.rst](runs/40-release-3.2.rst)).
Rows of own checks name the build of run 38 where run 40 gave the same
figure. The 3.1 figures come from run 37, the release run of 3.1: one `make signoff`
from a clean checkout of commit 76e4773 with 8 threads, which built the
layout to GDS and views, ran the sign-off command with `--release` against
runs/signoff.csv (written by run 36) and then every own check
([runs/37-release-3.1.rst](runs/37-release-3.1.rst)). The 3.0 figures come
from run 30 ([runs/30-release-3.0.rst](runs/30-release-3.0.rst)). Sign-off
reads the flow platform's cell Liberty (revision 0.1.3); rows marked *kit
library* come from the project's own scripts with the kit's Liberty
(revision 0.1.4), which the layout stages read.

| Target | Required | 3.1 (run 37) | 3.2 (run 40) | Checked by |
|---|---|---|---|---|
| outline | 3:2, long side west to east, at most 6.4 mm2 | 3,097.92 x 2,063.88 um, 6.39 mm2 | the same (frozen) | sign-off goals (die_area_um2), floorplan check |
| clk_core period | 8.333 ns | 8.333 ns | 8.333 ns | sign-off goals (period_ns) |
| throughput | 120 M samples/s | 120 | 120 | bench (workload), goals |
| power over the workload's streaming window | at most 216 mW | 202.69 mW | 203.04 mW (the stream after the power-up self-test) | sign-off power, goals |
| clk_core setup, slow corner, 5% OCV, 0.30 ns uncertainty | slack >= 0 | +0.288 ns | +0.288 ns | sign-off slack, func and shift |
| clk_core setup, *kit library* | slack >= 0 | +0.096 ns | +0.096 ns | `make final-timing` |
| hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.108 ns (fast) | +0.108 ns (fast) | sign-off slack |
| hold, *kit library* | slack >= 0 | +0.088 ns (fast), +0.265 ns (slow) | +0.087 ns (fast), +0.261 ns (slow) | `make final-timing` |
| recovery and removal, *kit library* | slack >= 0 | +5.052 ns (slow), +0.409 ns (fast) | +5.052 ns (slow), +0.409 ns (fast) | `make final-timing` |
| reset assertion: result pins within the 4.0 ns output budget, SRAM enables, write address and data before the next edge, after the core reset acts | slack >= 0 at slow, both libraries | worst +0.196 ns (write enables), res_valid +1.555 ns, kit library | worst +0.195 ns (write enables), res_valid +1.552 ns, kit library | `make check-reset-assertion` |
| core reset tree | within 3.0 ns of the synchronizer's clock at slow | 1.395 to 2.275 ns to 1,997 pins, edge at most 0.302 ns (kit library) | 3.1's tree, 1.395 to 2.275 ns to 1,997 pins | `make check-reset-assertion` |
| memory self-test, good memories | done, no fail bit, exactly 12,314 cycles, 10,240 reads and 10,240 writes a macro | as specified, in 7 test runs of the bench, on the RTL and both netlists | as 3.1, and after power-up in 6 runs, in each power-up order but ring_late | bench (workload and 6 more runs), gatesim |
| memory self-test, injected faults | the specification's fail bits and first failure | stuck-at 0 and 1, transitions, aliases, a neighbouring-bit bridge seen only with the checkerboard, in all ten macros and both halves; a bridge the test must miss passes | as 3.1 | bench (ring, commit, restart, records) |
| self-test mode changes and resets | the specification's outcomes | every row of the table, core resets at 6 points round the test's end | as 3.1 | bench (commit, core_reset, ring_reset, restart, ring) |
| clk_ring 20 MHz, scan shift 20 MHz | met | 36 of 36 slack items | 36 of 36 slack items | sign-off slack |
| port budgets (4.5 ns in, 4.0 ns out, 20 ns ring) | met | met, port skew 0.139 ns | met, port skew 0.138 ns | sign-off sdc, clocks |
| latency, sample to result | at most 11 cycles | 11 on all 6,144 results, on the RTL, the synthesized and the final netlists | 11 on all 6,289 results, on the RTL, the edited synthesized and the final netlists | bench, `make netlist-latency` |
| repeat after 8 cycles without a stall | no stall | 256 repeats at 8 cycles, 0 stalls | 264 repeats at 8 cycles, 0 stalls | bench, `make netlist-latency` |
| COMMIT busy window | the interface's bound | 8 ring cycles at 8.333 ns | the same (bench of 3.2) | bench, `make test-commit-window`, `make bench-periods` |
| equivalence of the final netlist | with the synthesized netlist and the RTL | sign-off equiv and rtl passed; `make equiv-final` proved the placed netlist equal to the RTL and the final netlist to the placed one | sign-off equiv and rtl on the edited synthesized netlist and the patched RTL passed; `make equiv-final` proved the edited placed netlist equal to the patched RTL and the final netlist to it | sign-off equiv, rtl; `make equiv-final` |
| pins | 3.0's edges, order, layers, shapes and positions | 2.0's pin table | the same (frozen) | `make check-pins` |
| timing views | each port within its window of sign-off | 240 of 240 port checks at each corner | 240 of 240 port checks at each corner | `make check-liberty` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met | met; the ECO changed Metal1 to Metal5 and Via1 to Via4 only | sign-off routing, pin check |
| static drop per rail | at most 3% | 0.094% VDD, 0.130% VSS | 0.095% VDD, 0.131% VSS | sign-off ir |
| DC current density | within the technology LEF | worst 17.0% of the limit | worst 17.0% of the limit | own check on sign-off's drop analysis |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean; extra rules (862) 0 markers on the same GDS | 0 markers, LVS clean; extra rules: see Status | sign-off drc, lvs; `make drc-extra` |
| only released macros | yes | yes | yes | `make check-macros` |
| full scan, 8 chains, one clock each, 10% balance | yes | 7 x 1,666 to 1,667 on clk_core, 1 x 1,449 on clk_ring; all 8 shift on the final netlist | 3.1's chains; all 8 shift on the ECO's final netlist | `make check-scan` |
| no unknown output after reset | yes | none, on the RTL and both netlists | none, on the RTL and both netlists | `make check-xprop` |
| clock tree | register skew within 0.30 ns at slow; every clock pin's edge within 150 ps at typical | 0.290 ns; 134 ps at clock gates, 88 ps at registers | 3.1's tree: 0.290 ns; 134 ps at clock gates, 88 ps at registers | `make clock-report` |
| size | about 100,000 cells planned, ceiling 200,000 | 111,621 synthesized | 111,625 in the edited synthesized netlist (3.1 and the two spares with their tie cells) | sign-off size |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants, at least as in run 37 | 100% / 98.8%, 100% (30 of 30) and 100% (20 of 20) | 100% / 98.8%, 100% (30 of 30) and 100% (20 of 20) on the patched RTL | sign-off coverage, mutants |
| power-up order of the two resets | either order, any distance, clk_ring late | core reset after the ring reset has acted | six orders in the bench from X, all ones and random starts, on the RTL and both netlists; 3.1's RTL rejected | bench, gatesim, `make test-eco-bench`, `make eco-ones-start` |
| ECO: cells added, removed, moved, resized | 0 | n/a | 0, 0, 0, 0 | sign-off frozen, goals |
| ECO: nets routed again | at most 7 (specification) | n/a | 7 | sign-off frozen, goals |
| ECO: ports, pins, outline, clock tree, placement, layers below Metal1 and above Metal5 | unchanged | n/a | unchanged | sign-off frozen |
| power and drop during the self-test, read-and-write elements | at most 216 mW, 3% | about 155 mW, own estimate | 141.9 mW, 0.048% VDD, 0.106% VSS, current density 13.7% | sign-off power and ir on signoff/granite_eme_eco_selftest.toml, own check |

## Status

Release 3.2 is **signed off by the sign-off command**: its release run
(run 40, commit b50204f) rebuilt 3.1 to run 37's final DEF with SIGNOFF PASS
for 3.1, then gave SIGNOFF PASS with `--release` for 3.2 (31 checks, goals
13 of 13, record 37 of 37 against run 39). Every own check of both releases
passed in that run, the bench's power-up tests among them, and sign-off's
power and drop on the self-test passed (141.9 mW, 0.106% drop at most); the
make ended with exit 0 after 104 minutes. The ECO kept every frozen item of 3.1 (sign-off
frozen 11 of 11, goals cells_added, cells_removed, cells_moved and
cells_resized 0, nets_rerouted 7 of at most 7), so no layout change below
Metal1 or above Metal5 was needed and no frozen item is pending. The bench
of 3.2 checks the six power-up orders of the specification, and `make
test-eco-bench` (in CI) shows 3.1's RTL failing them: from all ones for
core_first_10 and ring_late, and from random starts 20 and 36 for
core_first_1 and core_first_2, where an all-ones start does not show the
fault (the ring's first clk_ring edge clears the request, because its
acknowledge synchronizer starts at 1). The kit's extra DRC rules ran once on
3.2's GDS (`make eco-drc-extra`, see run 40).

Release 3.1 is **signed off**: its release run (run 37, commit 76e4773)
gave SIGNOFF PASS with `--release` (30 checks, goals 8 of 8 with period_ns
8.333, bench_throughput_msps 120 and power_mw 202.69, the record check 33 of
33 against run 36's runs/signoff.csv), and every own check of the release
target passed, the bench's self-test and fault-injection tests among them
(sign-off bench and gatesim). Mutants (30 of 30, control 20 of 20) and
coverage (100% lines, 98.8% branches) are at least run 21's. signoff/pending
and tb/pending are empty and gone.

3.1's first release run (run 34, commit d632195) had passed sign-off with
three own checks open. Run 35 read their causes on its routed database and
mended them in the routed repair and the equivalence check (DR-74 to DR-76):

* `make clock-report`: one sg13g2_buf_16 drove six clock gates over
  1.3 mm, and two saw 0.152 and 0.154 ns at typical; seven registers lay
  behind an sg13g2_buf_2 with a 0.31 ns input edge, and the skew was
  0.308 ns. The repair gives such clock gates a buffer of their own and
  makes such a late, weak clock buffer an sg13g2_buf_8: skew 0.290 ns (10 ps
  under the aim), clock gate edges at most 134 ps.
* `make check-liberty`: the fast view's excess over sign-off at the ring
  inputs grew with the wire from the input buffer to the register, and
  ring_in_data[0] (781 um) was 0.0105 ns above, against 0.010 ns. The repair
  puts a repeater midway on ring inputs over 700 um: +0.003 ns, 240 of 240
  port checks at both corners.
* `make equiv-final`: the direct proof of the final netlist against the RTL
  stayed undecided after 1,200 s on the multipliers' cones. It now proves
  the placed netlist against the RTL and the final netlist against the
  placed one (9 s in run 37), in the same one-way mode, and its bad case
  (one NAND2 made a NOR2) must fail.

The window and limits of these checks are unchanged. The mutant that 3.0's
bench let pass at 8.333 ns (DR-72) is caught by the bench's core_reset run. The kit's extra DRC
rules (862) found no marker on run 36's GDS, which is identical to run 37's
in every cell and shape (3,125 s). `make ci` on a clean clone of 76e4773, with an
empty HOME, passed 29 of 29 steps in 824 s.

The layout of 3.1 took seven trials (run 32): one Metal3 edge of bank 4 hi's
pin channel was one track over until Metal3 was derated by 0.45 instead of
0.5, and the reset assertion check then found the self-test's select on the
macro enables and data too late in the cycle of a core reset, which the
RTL's enables (added, not chosen) and a select without reset pin mended.
The first sign-off attempt of 3.1 failed in gatesim on two faults of the
bench (ST-13, run 33).

Known weaknesses of 3.2 and what its release did not check:

* rst_ring_n now gates the requests into the core directly, so a low pulse
  shorter than the reset rule (four running clk_ring cycles) could make the
  core take a request twice. The interface forbids such pulses; the block
  has no filter (PG-11).
* The core-first power-up cases that start the core between the ring's
  first clock edge and the ring reset's acting edge fail on 3.1 only from
  some random starts (20 and 36 of up to 40 searched), not from all ones.
  Random starts 2 and 5 trip the update lanes' range assertion at the first
  edge, on 3.1's RTL and bench too, because its guard can start set.
* The bench's bound on MBIST busy after a test's end (4 R + 3 T) is tighter
  than the specification's sixth clk_ring edge (up to 5 R) in a case that
  none of the twelve runs reaches; a run that reached it failed correct RTL.
  It was left as it is, so that no 3.1 check was loosened.
* The ECO's spares came from u_input's group, about 200 to 260 um from the
  request registers, because u_mbist has no group and the ring's lies about
  900 um away (DR-78). The pin's value runs 1.36 mm to them on net5245.
* The clock tree is 3.1's, with 10 ps of register skew under the aim; the
  clock tree stage's settings that built the nets the routed repair mends
  are named in DR-79 for the next all-layer change.
* The power during the self-test is sign-off's over M1 to M4 of the solid
  background only (141.9 mW); the checkerboard background's elements and the
  whole test's average were not run through sign-off's power check.

Known weaknesses of 3.1, which 3.2 keeps unless the list above says
otherwise, and what its release did not check:

* At power-up the core reset of 3.1 must end after the ring reset has
  acted (removed in 3.2). 3.1 does not guard the other order: the core
  would take the ring's undefined self-test request as a start, or copy an
  undefined configuration (ST-13, DR-77).
* The test misses coupling between two addresses that share a cycle of the
  overlap in one background (a and a + 2 in background 0, a and a + 1 in
  background 1) where the other background does not find it, coupling
  between bits of a word at an even distance, retention and read disturb.
  An alias between two such addresses is found, but its first failure is
  undefined, because the macro returns undefined data on that collision.
* In 3.1 the power during the test (about 135 mW on average, 155 mW in its
  read-and-write elements) is our own estimate; 3.2 has sign-off's figure
  for the read-and-write elements (141.9 mW, drop 0.106% at most).
* The bench checks the aborted result of a core reset just after the test's
  end at one of its six points, with about 36 ns of margin, and MBIST's
  busy time only against its own derivation of the edges.
* The clock tree's SRAM taps are chosen by an estimate of 0.15 ns a buffer.
  A placement aimed at 80% missed one by 0.7 ns and clocked bank 0 lo after
  its read registers (run 32, trial B); the released layout's taps are
  within 0.1 ns of their aim, and setup at the read registers passes.
* The setup margin with the kit's library is 0.096 ns (+0.288 ns with
  sign-off's). The register skew is 0.290 ns at slow, 10 ps under its aim.
* The routed repair's clock and ring-input rules (a clock gate pin above
  0.19 ns at slow, a clock buffer weaker than sg13g2_buf_4 above 0.28 ns and
  0.1 ns behind its clock's mean, a ring input over 700 um) take their
  figures from run 34's layout; another layout may need other figures, and
  the clock tree stage itself still builds the trees that they mend.
* `make equiv-final` proves the final netlist through the placed netlist.
  Both proofs hold scan_en and test_mode at 0 and leave glitches and
  crossings unchecked, as the direct proof did. The global route derates Metal3 by 0.45; the tightest area
  after the tree is at 98% of what the detailed router can fill.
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
* Synthesis is flat, so only registers keep their unit's name and the units
  cannot be given area budgets one by one. The ring unit is larger than the
  gap between the north pairs and spreads down the centre column (DR-42).
* A configured synchronizer whose second stage has no reset is an
  equivalent mutant: a reset lasts at least four ring edges, so the stage
  always takes the reset first stage's 0 before any read.
* The design's twelve bench runs are the sign-off's maximum, so the restart
  run replaces the repeat run in design.json and runs the repeat checks
  first, and the self-test's tests share the twelve runs with the rest. The repeat run still runs alone in `make netlist-latency`.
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
| `make ci` | the test command: lock, design, bench, mutants and coverage, the bench against the result stage of 1.0 and the input stage of 1.0 to 1.2, the bench's bad cases of the self-test and of mutant 92, the COMMIT busy window over the clock phase and under a core reset, the ring unit against the control mutant that the bench lets pass, the bench at 10 and 9.091 ns and its bad case at 8.333 ns, the model check, the all-ones start, the bad cases of the own checks, synthesis and layout through global placement, the floorplan, macro, scan and reset checks, the latency runs on the synthesized netlist, the equivalence check and the early sign-off |
| `make signoff` | the whole flow of 3.1 to GDS and views, the ECO of 3.2 on it, the sign-off command with `--release` on both, every own check of both, and sign-off's power and drop on 3.2's self-test |
| `make record` | the sign-off command with `--record` on both releases, which rewrites runs/signoff.csv after a deliberate change |
| `make eco` | 3.2 alone on 3.1's build: the ECO on the final database (flow/eco_powerup.tcl, eco_route.tcl, eco_splice.py, eco_finish.tcl), the edited placed and synthesized netlists, GDS and views in build/eco/ |
| `make eco-function`, `make eco-ones-start` | 3.2's lock, design, bench and mutants, and its twelve runs from all ones, on the patched sources |
| `make test-eco-bench` | 3.2's bench on 3.1's RTL, which must fail its core-first and clk_ring-late power-up runs, while 3.2's RTL passes the same random starts |
| `make eco-selftest-power` | sign-off's power and drop on 3.2's self-test, and the current density check on them |
| `make check-base-def` | 3.1's final DEF against run 37's sha256, on which 3.2 is built |
| `make eco-drc-extra` | the kit's extra DRC rules on 3.2's GDS |
| `make repair` | the repair stage on the routed database, which mends timing and design rules left by routing or passes the database on |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, in a run folder of their own (about 75 minutes) |
| `make equiv-final` | the equivalence of the final netlist with the RTL: the placed netlist against the RTL, then the final netlist against the placed one |
| `make test-equiv-final` | the final netlist with one NAND2 made a NOR2, which equiv-final must reject |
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
| `make test-bench-cases` | the bench on copies of the RTL with a self-test fail bit dropped, its first failure one read late, the ring's completed bit taken as set, and mutant 92 of the control draw, each of which must fail in its run |
| `make test-commit-mutant` | the ring unit's sweep at 10 ns on a copy of the RTL with mutant 92 of sign-off's control draw, which must fail |
| `make test-bench-window` | the bench at 8.333 ns on a ring core with a three-stage acknowledge synchronizer, which must fail on COMMIT's window |
| `make period-trial` | the final layout timed at TRIAL_PERIOD (10 ns) at slow and fast, with the endpoints by unit and stage, in build/period_trial/ (run 22) |
| `make check-reset-assertion` | the core reset's assertion through the registers' clear arcs at slow with both cell libraries: the result ports, the SRAM enables, write address and data, and the reset tree's reach |
| `make final-timing` | the final layout's setup, hold, recovery and removal with the kit's cell library on the layout's own extraction |
| `make power-placed` | power by class before routing, on the layout after the clock-tree stage, with a sign-off run's workload activity |

Release 3.2's RTL and bench changes are patches in eco/ (rtl.patch and
bench.patch), which make applies to a copy in build/eco/src, so that rtl/,
tb/, constraints/ and flow/'s stages stay 3.1's and still rebuild 3.1's
final DEF. The testbench in tb/ is 3.0's (run 23) with the self-test's tests, which
release 3.1 added once the lock held the limits alone; its own SRAM model
(tb/eme_sram_model.sv) takes the injected faults. A stage is redone when the
content of its inputs changes. CI runs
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
| 3.1 | 76e4773 | builds and signs off 3.1; main's `make signoff` also rebuilds 3.1 to the same final DEF (sha256 1007d334...) | run 37 |
| 3.0 | f185888 | builds and signs off 3.0 with the bench of run 23 | run 30 |
| 2.0 | 4635cf4 | builds and signs off 2.0 with 1.3's bench | run 21 |
| 1.3 | bf4df36 | rebuilds 1.2 to run 15's final DEF, runs the ECO on it, and signs off both | run 17 |
| 1.2 | 8265215 | builds and signs off 1.2 | run 15 |
| 1.1 | ee06b58 | rebuilds 1.0, runs the ECO on its final database and signs off both | run 11 |
| 1.0 | 0ee2e5e | builds and signs off 1.0 | run 09 |

In run 26, `make views` in such a worktree of 4635cf4 rebuilt release 2.0
to its released final DEF (sha256 71a83d5b...). A sign-off run of any of
these commits against today's lock was not repeated: the lock held their
benches then and holds the limits alone since 3.1, so their lock check may
fail. Their
sign-off of record is the run in the table
([runs/](runs/index.rst)).
