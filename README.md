# Granite-EME

Granite-EME is one slice of the emission model estimator of a sequencer
analysis chip. It owns 1,024 wells, and for every two-channel sample it runs
one online expectation-maximization step over five emission states, then sends
five responsibilities, the winning state and the well index to the basecaller.
It takes one sample per cycle at 120 MHz and never stalls. The slice is a flat
hardened block on IHP SG13G2 with ten two-port 1024x32 SRAMs, two per state.

**Release 3.3 is commit c8466a8** (run 43). A core reset just after a memory
self-test ends no longer starts the test again: the core side of the
self-test's handshake is reset by the ring reset instead of the core reset,
so an acknowledge that is up when a core reset acts stays up until the ring
has taken it (specification, section Memory self-test, Control). MBIST then
reads done with the finished test's result, and the next COMMIT reads done.
3.3 is a new layout from the RTL, which now holds 3.2's gated requests too,
on 3.2's outline and pins. `make signoff` builds it, signs it off and runs
sign-off's power and drop on the self-test.

**Release 3.2 is commit b50204f** (run 40): either order of the two resets at
power-up, a metal-only ECO on 3.1's routed database with two spare cells.
Its ECO scripts (flow/eco_powerup.tcl, eco_route.tcl, eco_splice.py,
eco_finish.tcl) and patches (eco/rtl.patch, eco/bench.patch) stay in the
tree for reference, outside the build and CI, and run at b50204f (section
Earlier releases).

**Release 3.1 is commit 76e4773** (run 37). It adds a self-test of the ten
SRAMs to release 3.0: one write to the ring register MBIST runs March C-
with a solid and a checkerboard background over every address of every
macro at clk_core, and the ring registers 8'h03 to 8'h06 give a fail bit
for each macro and the first failure (specification, section Memory
self-test).

**Release 3.0 is commit f185888** (run 30), the 120 MHz speed grade of 2.0,
with the netlist synthesized for 8.333 ns and the resets built as trees.
**Release 2.0 is commit 4635cf4** (run 21), the compact derivative of 1.3 at
100 MHz. **Release 1.3 is commit bf4df36** (run 17), **1.2 is 8265215** (run
15), **1.1 is ee06b58** (run 11) and **1.0 is 0ee2e5e** (run 09). Each is
rebuilt from its own commit (section Earlier releases).

![Routed layout of release 3.3: the SRAM pairs against the north and south edges, bank 4 in the middle row facing north](doc/granite_eme.png)

The picture is the final layout of 3.3, drawn by `make picture` from run
43's final DEF (sha256 bd50d9c2...). The [specification](doc/spec.rst)
describes the design and, in its sections Speed grade and Memory self-test,
the plans of 3.0 and 3.1. The ports and registers are in the
[interface](doc/interface.rst), the faults found in the plans are in the
[design review](doc/design_review.rst), and the [integration
notes](doc/integration.rst) give the hand-off views and the test procedure
for a chip of 32 slices. The runs that decided something are in
[runs/](runs/index.rst).

## Targets and results

The 3.3 figures come from run 43, the release run of 3.3: one `make signoff`
from a clean checkout of commit c8466a8 with 8 threads, which built the layout
to GDS and views, ran the sign-off command with `--release` against
runs/signoff.csv (written by run 42), every own check, and sign-off's power
and drop on the self-test ([runs/43-release-3.3.rst](runs/43-release-3.3.rst)).
The 3.2 figures come from run 40, its release run
([runs/40-release-3.2.rst](runs/40-release-3.2.rst)). Sign-off reads the flow
platform's cell Liberty (revision 0.1.3); rows marked *kit library* come from
the project's own scripts with the kit's Liberty (revision 0.1.4), which the
layout stages read.

| Target | Required | 3.2 (run 40) | 3.3 (run 43) | Checked by |
|---|---|---|---|---|
| outline | 3:2, long side west to east, at 52% starting utilization (requirements); the chip's slot is at most 6.4 mm2 | 3,097.92 x 2,063.88 um, 6.39 mm2, 65.7% at floorplan | the same: 52% **missed** (see Status) | sign-off goals (die_area_um2), floorplan check (66% within 2 points) |
| clk_core period | 8.333 ns | 8.333 ns | 8.333 ns | sign-off goals (period_ns) |
| throughput | 120 M samples/s | 120 | 120 | bench (workload), goals |
| power over the workload's streaming window | at most 216 mW | 203.04 mW | 202.83 mW | sign-off power, goals |
| clk_core setup, slow corner, 5% OCV, 0.30 ns uncertainty | slack >= 0 | +0.288 ns | +0.258 ns | sign-off slack, func and shift |
| clk_core setup, *kit library* | slack >= 0 | +0.096 ns | +0.116 ns | `make final-timing` |
| hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.108 ns (fast) | +0.122 ns (fast) | sign-off slack |
| hold, *kit library* | slack >= 0 | +0.087 ns (fast), +0.261 ns (slow) | +0.107 ns (fast), +0.323 ns (slow) | `make final-timing` |
| recovery and removal, *kit library* | slack >= 0 | +5.052 ns (slow), +0.409 ns (fast) | +5.077 ns (slow), +0.282 ns (fast) | `make final-timing` |
| reset assertion: result pins within the 4.0 ns output budget, SRAM enables, write address and data before the next edge, after the core reset acts | slack >= 0 at slow, both libraries | worst +0.195 ns (write enables), kit library | worst +0.842 ns (res_resp[18]), write address and data +1.734 ns, kit library | `make check-reset-assertion` |
| core reset tree | within 3.0 ns of the synchronizer's clock at slow | 3.1's tree, 1.395 to 2.275 ns to 1,997 pins | 0.829 to 2.418 ns to 1,995 pins, edge at most 0.336 ns (kit library) | `make check-reset-assertion` |
| memory self-test, good memories | done, no fail bit, exactly 12,314 cycles, 10,240 reads and 10,240 writes a macro | as 3.1, and after power-up in 6 runs | as 3.2 | bench (workload and 6 more runs), gatesim |
| memory self-test, injected faults | the specification's fail bits and first failure | stuck-at 0 and 1, transitions, aliases, a neighbouring-bit bridge seen only with the checkerboard, in all ten macros; a bridge the test must miss passes | as 3.2 | bench (ring, commit, restart, records) |
| core reset just after the self-test ends | MBIST done with the finished result, no second test, the next COMMIT done | a second, unseen test for resets 0 to 6 core cycles after the ring's first edge past the acknowledge, and COMMIT failed | done with the finished result and COMMIT done for resets from G1 - 3 to G1 + 8 (one before the end, which runs the test again as specified); 3.2's handshake rejected | bench (core_reset), gatesim, `make test-bench-mbist-end` |
| self-test mode changes and resets | the specification's outcomes | every row of the table | every row of the table, core resets at 6 points round the test's end | bench (commit, core_reset, ring_reset, restart, ring) |
| clk_ring 20 MHz, scan shift 20 MHz | met | 36 of 36 slack items | 36 of 36 slack items | sign-off slack |
| port budgets (4.5 ns in, 4.0 ns out, 20 ns ring) | met | met, port skew 0.138 ns | met | sign-off sdc, clocks |
| latency, sample to result | at most 11 cycles | 11 on all 6,289 results | 11 on all 6,289 results, on the RTL; 6,144 on the synthesized and final netlists | bench, `make netlist-latency` |
| repeat after 8 cycles without a stall | no stall | 264 repeats at 8 cycles, 0 stalls | 264 repeats at 8 cycles, 0 stalls | bench, `make netlist-latency` |
| COMMIT busy window | the interface's bound | 8 ring cycles at 8.333 ns | the same | bench, `make test-commit-window`, `make bench-periods` |
| equivalence of the final netlist | with the synthesized netlist and the RTL | sign-off equiv and rtl; the edited placed netlist and the final netlist proved | sign-off equiv and rtl passed; `make equiv-final` proved the placed netlist equal to the RTL and the final netlist to the placed one | sign-off equiv, rtl; `make equiv-final` |
| pins | 3.0's edges, order, layers, shapes and positions | 2.0's pin table | the same | `make check-pins` |
| timing views | each port within its window of sign-off | 240 of 240 port checks at each corner | 240 of 240 port checks at each corner | `make check-liberty` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met | met | sign-off routing, pin check |
| static drop per rail | at most 3% | 0.095% VDD, 0.131% VSS | 0.085% VDD, 0.083% VSS | sign-off ir |
| DC current density | within the technology LEF | worst 17.0% of the limit | worst 16.0% of the limit | own check on sign-off's drop analysis |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean; extra rules 0 markers | 0 markers, LVS clean; extra rules (862) 0 markers on the same final DEF | sign-off drc, lvs; `make drc-extra` |
| only released macros | yes | yes | yes | `make check-macros` |
| full scan, 8 chains, one clock each, 10% balance | yes | 3.1's chains | 7 x 1,666 to 1,667 on clk_core, 1 x 1,449 on clk_ring; all 8 shift on the final netlist | `make check-scan` |
| no unknown output after reset | yes | none, on the RTL and both netlists | none, on the RTL and both netlists | `make check-xprop` |
| clock tree | register skew within 0.30 ns at slow; every clock pin's edge within 150 ps at typical | 0.290 ns; 134 ps at clock gates | 0.225 ns; 120 ps at clock gates, 89 ps at registers | `make clock-report` |
| size | about 100,000 cells planned, ceiling 200,000 | 111,625 in the edited synthesized netlist | 112,785 synthesized | sign-off size |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants, at least as in run 37 | 100% / 98.8%, 100% (30 of 30) and 100% (20 of 20) | 100% / 98.8%, 100% (30 of 30) and 95% (19 of 20): **one survivor** (see Status) | sign-off coverage, mutants |
| power-up order of the two resets | either order, any distance, clk_ring late | six orders in the bench | the same, and the ungated requests rejected | bench, gatesim, `make test-power-up-bench` |
| power and drop during the self-test, read-and-write elements | at most 216 mW, 3% | 141.9 mW, 0.048% VDD, 0.106% VSS, current density 13.7% | 141.4 mW, 0.048% VDD, 0.038% VSS, current density 10.0% | sign-off power and ir on signoff/granite_eme_selftest.toml, own check |

## Status

Release 3.3 is **signed off by the sign-off command**: its release run
(run 43, commit c8466a8) gave SIGNOFF PASS with `--release` (30 checks,
goals 8 of 8 with period_ns 8.333, bench_throughput_msps 120 and power_mw
202.83, record 37 of 37 against run 42's runs/signoff.csv). Every own check of
the release target passed, and sign-off's power and drop on the self-test
passed (141.4 mW, 0.048% drop at most). The make ended with exit 0
after 58 minutes.

Two targets are missed, and both are stated in the table:

* **Starting utilization.** The requirements ask for a 3:2 outline at 52%
  starting utilization. Since release 2.0 the block sits in the next chip's
  slot of at most 6.4 mm2, 3,097.92 by 2,063.88 um, where the synthesized
  cells and the macros fill 65.7% of the core at floorplan, and the
  floorplan check holds 66% within 2 points (specification, Compact
  derivative). At 52% these cells would need a core of 7.96 mm2, about
  1.x's outline of 8.0 mm2, which is larger than the slot. 3.3 keeps 3.2's
  outline, pins and straps, so the chip's slot stays as it is.
* **Mutants at least as in run 37.** The control draw catches 19 of 20
  (95%, bar 70%). Mutant 105 removes the reset of u_mbist's acknowledge,
  which 3.3 moved to the handshake's ring reset. It survives the bench and
  is, by our reasoning, equivalent: the same reset clears the request's
  synchronizer, so without its own reset the acknowledge still falls at the
  next clk_core edge, and the ring, whose reset acts at its second clk_ring
  edge and whose copy needs two edges of its synchronizer, never sees that
  one cycle. Sign-off did not prove it equivalent. The draw of all mutants
  catches 30 of 30.

3.3's layout took five trials (run 42). The reset assertion check found the
self-test's write pattern cleared too late at bank 2 hi's write data
(-0.126 ns, kit library), because the repair had left its fanout to the ten
macros on weak cells; the routed repair now times those registers with a
3.5 ns reserve (at placement the same reserve overflowed global routing by
one track). check-liberty then found the ring inputs' views up to 0.027 ns
more optimistic than sign-off; the cause was clk_ring's 668 um wire from its
pin to the tree's root buffer, which the views see without the port's
driver, and the routed repair now puts a buffer beside such a clock pin.
The kit's extra DRC rules (862) found no marker in 3,205 s (`make
drc-extra`) on the GDS of run 42's last build, whose final DEF is run 43's
(sha256 bd50d9c2...). `make ci` passed 31 of 31 steps in 1,216 s on a clean
clone of c8466a8 with an empty HOME, niced beside the release run, and in
832 s on a clean clone of 2078820, where the function step runs beside the
others (1,456 s before that change, on a0497b0).

Release 3.2 is **signed off** (run 40, commit b50204f; 31 checks, record 37
of 37), and release 3.1 (run 37, commit 76e4773; 30 checks, record 33 of 33).

Known weaknesses of 3.3 and what its release did not check:

* MBIST's aborted bit and the ring's use of the completed bit are reached by
  no functional sequence now (DR-81). The bad case that takes the completed
  bit as always set (tests/cases/mbist_completed_ignored.patch) acts as the
  RTL does, and `make test-bench-cases` requires it to pass as listed.
* rst_ring_n resets the core side of the self-test handshake through a
  synchronizer on clk_core, so clk_core must run for two edges while
  rst_ring_n is low, at power-up too. Every power-up order of the bench runs
  clk_core from the start; a chip that starts clk_core only after releasing
  rst_ring_n and writes MBIST before it would meet an undefined acknowledge.
* rst_ring_n gates the requests into the core directly, so a low pulse
  shorter than the reset rule could make the core take a request twice. The
  interface forbids such pulses; the block has no filter (PG-11).
* Two of the bench's resets act on the test's last edge (s + 12,314). They
  count as after the acknowledge only because the acknowledge takes the end
  at that edge before the reset's clear reaches the running bit; the RTL,
  the bench's four-state run on the synthesized netlist and sign-off's
  gatesim agree.
* The bench sees a test's activity through the macros' accesses, so its
  check that MBIST never reads done during a test is blind to a test's
  first 12 and last 4 cycles. Its MBIST polling in the reset trials is about
  every 20 ring cycles.
* The bench's bound on MBIST busy after a test's end (4 R + 3 T) is tighter
  than the specification's sixth clk_ring edge (up to 5 R) in a case that
  none of the twelve runs reaches.
* The power during the self-test is sign-off's over M1 to M4 of the solid
  background only; the checkerboard background's elements and the whole
  test's average were not run through sign-off's power check.
* `make test-bench-mbist-end` needs its seven COMMIT errors among the 40
  errors that the bench prints; on 3.2's handshake the run prints 40 of 41.
* The model check's recovery window after the dye's absence passed with the
  dye's v0 averaging 302 against 400 on the check's own seed, which was not
  looked into (run 41).
* u_mbist still has no spare group (DR-78), and the clock tree stage keeps
  3.1's settings (DR-79).
* The random starts that show the power-up fault on the ungated RTL are
  start 36 alone for core_first_1 and core_first_2; random starts 2 and 5
  trip the update lanes' range assertion at the first edge.

Known weaknesses of 3.1, which 3.3 keeps unless the list above says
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
  read-and-write elements) is our own estimate; 3.2 and 3.3 have sign-off's
  figure for the read-and-write elements.
* The bench checks MBIST's busy time only against its own derivation of the
  edges.
* The clock tree's SRAM taps are chosen by an estimate of 0.15 ns a buffer.
  A placement aimed at 80% missed one by 0.7 ns and clocked bank 0 lo after
  its read registers (run 32, trial B); the released layout's taps are
  within 0.1 ns of their aim, and setup at the read registers passes.
* The setup margin with the kit's library is 0.116 ns in 3.3 (+0.258 ns
  with sign-off's).
* The routed repair's clock and ring-input rules (a clock gate pin above
  0.19 ns at slow, a clock buffer weaker than sg13g2_buf_4 above 0.28 ns and
  0.1 ns behind its clock's mean, a ring input over 700 um, a clock pin over
  400 um from its root buffer) take their figures from run 34's and run 42's
  layouts; another layout may need other figures, and the clock tree stage
  itself still builds the trees that they mend. So does the self-test write
  registers' 3.5 ns reserve in the repair.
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
| `make ci` | the test command: lock, design, bench, mutants and coverage, the bench against ungated requests at power-up and against 3.2's self-test handshake, the bench against the result stage of 1.0 and the input stage of 1.0 to 1.2, the bench's bad cases of the self-test and of mutant 92, the COMMIT busy window over the clock phase and under a core reset, the ring unit against the control mutant that the bench lets pass, the bench at 10 and 9.091 ns and its bad case at 8.333 ns, the model check, the all-ones start, the bad cases of the own checks, synthesis and layout through global placement, the floorplan, macro, scan and reset checks, the latency runs on the synthesized netlist, the equivalence check and the early sign-off |
| `make signoff` | the whole flow to GDS and views, the sign-off command with `--release`, every own check, and sign-off's power and drop on the self-test |
| `make record` | the sign-off command with `--record`, which rewrites runs/signoff.csv after a deliberate change |
| `make selftest-power` | sign-off's power and drop with the self-test's read-and-write elements as the window (signoff/granite_eme_selftest.toml), and the current density check on them |
| `make test-power-up-bench` | the bench on the RTL with the requests ungated, which must fail its core-first and clk_ring-late power-up runs, while the RTL passes the same random start |
| `make test-bench-mbist-end` | the core_reset run on 3.2's self-test handshake, which must read COMMIT failed after exactly the seven core resets at G1 + 0 to G1 + 6 |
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
| `make test-bench-cases` | the bench on copies of the RTL with a self-test fail bit dropped, its first failure one read late, and mutant 92 of the control draw, each of which must fail in its run, and with the ring's completed bit taken as set, which must pass as listed (DR-81) |
| `make test-commit-mutant` | the ring unit's sweep at 10 ns on a copy of the RTL with mutant 92 of sign-off's control draw, which must fail |
| `make test-bench-window` | the bench at 8.333 ns on a ring core with a three-stage acknowledge synchronizer, which must fail on COMMIT's window |
| `make period-trial` | the final layout timed at TRIAL_PERIOD (10 ns) at slow and fast, with the endpoints by unit and stage, in build/period_trial/ (run 22) |
| `make check-reset-assertion` | the core reset's assertion through the registers' clear arcs at slow with both cell libraries: the result ports, the SRAM enables, write address and data, and the reset tree's reach |
| `make final-timing` | the final layout's setup, hold, recovery and removal with the kit's cell library on the layout's own extraction |
| `make power-placed` | power by class before routing, on the layout after the clock-tree stage, with a sign-off run's workload activity |

Release 3.2's ECO scripts (flow/eco_powerup.tcl, eco_route.tcl,
eco_splice.py, eco_finish.tcl) and patches (eco/) stay in the tree outside
the build and CI. They run at commit b50204f, where rtl/ and tb/ are 3.1's;
at main the patches are folded into rtl/, tb/ and design.json. The testbench in tb/ is 3.0's (run 23) with the self-test's tests, which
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
| 3.2 | b50204f | rebuilds 3.1 to run 37's final DEF (sha256 1007d334...), runs the ECO on it, and signs off both and 3.2's self-test power | run 40 |
| 3.1 | 76e4773 | builds and signs off 3.1 | run 37 |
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
