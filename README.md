# Granite-EME

Granite-EME is one slice of the emission model estimator of a sequencer
analysis chip. It owns 1,024 wells, and for every two-channel sample it runs
one online expectation-maximization step over five emission states, then sends
five responsibilities, the winning state and the well index to the basecaller.
It takes one sample per cycle at 100 MHz and never stalls. The slice is a flat
hardened block on IHP SG13G2 with ten two-port 1024x32 SRAMs, two per state.

**Release 1.0 is commit 0ee2e5e**, signed off by run 09 (SIGNOFF PASS).

![Routed layout: the SRAM pairs against the north and south edges and bank 4 in the middle row](doc/granite_eme.png)

The picture is drawn by `make picture` from the final layout of commit
0ee2e5e. The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review of the
plan is in [doc/design_review.rst](doc/design_review.rst) and the
integration notes, with the hand-off views, are in
[doc/integration.rst](doc/integration.rst). The runs that decided something
are in [runs/](runs/index.rst).

## Targets and results

Every figure comes from run 09, the release run: one `make signoff` from a
clean checkout of commit 0ee2e5e with 8 threads, which ran synthesis, layout,
the ECO stage, GDS and views, the sign-off command and the project's own
checks ([runs/09-release.rst](runs/09-release.rst)).

| Target | Required | Measured | Checked by |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.30 ns uncertainty | 10 ns, slack >= 0 | +0.944 ns | sign-off slack, func and shift |
| hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.061 ns (fast), +0.199 ns (slow) | sign-off slack |
| clk_ring 20 MHz, scan shift 20 MHz | met | met, 36 of 36 slack items | sign-off slack |
| port budgets (4.5 ns in, 4.0 ns out, 20 ns ring) | met | met, port skew 0.073 ns | sign-off sdc, clocks |
| latency, sample to result | at most 11 cycles | 11 on all 6,144 results, on the RTL, the synthesized and the final netlist | bench, `make netlist-latency` |
| repeat after 8 cycles without a stall | no stall | 254 repeats at 8 cycles, 0 stalls | bench, `make netlist-latency` |
| throughput | 100 M samples/s | 100 | bench (workload) |
| outline | 3:2, long side west to east | 3,464.64 x 2,309.58 um, 8,001,863 um2 (goal at most 8,002,000) | floorplan check, sign-off goals |
| starting utilization | 52% | 52.0% at floorplan, 56.3% after routing | floorplan check, sign-off placement |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met | sign-off routing, pin check |
| static drop per rail | at most 3% | 0.058% VDD, 0.101% VSS | sign-off ir |
| DC current density | within the technology LEF | worst 12.5% of the limit (Metal1 rail) | own check on sign-off's drop analysis |
| DRC and LVS | clean, no waiver | 0 markers (main and back-end rules), LVS clean; extra rules 0 markers (run 08's layout, the same GDS) | sign-off drc, lvs; `make drc-extra` |
| only released macros in netlist, DEF, GDS | yes | yes, on the synthesized, placed and final views | `make check-macros` |
| full scan, 8 chains, one clock each, 10% balance | yes | 7 x 1,643 to 1,644 on clk_core, 1 x 1,416 on clk_ring, all shift | floorplan check, `make check-scan` |
| no unknown output after reset | yes | none, on the RTL, the synthesized and the final netlist | `make check-xprop` |
| size | about 100,000 cells planned, sign-off bar 300,000 logic cells | 101,248 synthesized, 97,041 logic, 114,647 placed | sign-off size |

Power over the workload's streaming window is 193.3 mW, of which the SRAMs
take 85.6 mW and the clock network 29.8 mW. The clock tree has
2.69 ns of latency at the slow corner and 0.199 ns of skew.

## Status

Release 1.0 is **signed off**: run 09 gave SIGNOFF PASS with every check
passed or not applicable (frozen, rebuilt, levels and faults have nothing to
judge in this block), and every own script passed. Nothing is on the pending
list. The review findings DR-20 to DR-24 are fixed with their tests.

Known weaknesses and what was not checked:

* The kit's extra DRC rules are left out of the routine sign-off, as a
  release of over 10,000 cells does. They ran once, on run 08's layout,
  which is the same layout as the release (the flow repeats exactly with 8
  threads), and found nothing. They did not run on the release run's GDS.
* The DRC decks take the SRAMs as black boxes, and the density rules were
  not run.
* Hold at the fast corner passes by +0.061 ns. The hold buffer count moves
  between builds by several hundred with small placement changes (runs 07 and
  08); most of the clk_core data class is added at the routing stage.
* The liberty check allows a timing view up to 12% of the clock's insertion
  delay less slack than sign-off at a port, the clock reconvergence credit
  that a view cannot carry, and it skips rst_core_n and rst_ring_n, which
  sign-off bounds by a maximum delay that a view cannot carry.
* The RTL's range assertions read a register that only they use; synthesis
  removes it.
* `make signoff` runs the command with `--record`, so its record check
  writes runs/signoff.csv instead of comparing with it. The committed file
  equals the one that the release run wrote.
* The pending list is empty, and the size item passes since the planned size
  was corrected to about 100,000 cells (doc/spec.rst, section Size).

## Building and testing

The tools the project needs are the installed sign-off command `signoff`, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). build/ holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; the model check; the all-ones start; the bad cases of the own checks; synthesis and layout through global placement; the floorplan, macro, scan and reset checks; the latency runs on the synthesized netlist; the equivalence check; the early sign-off |
| `make signoff` | the whole flow to GDS and views, the sign-off command with `--record`, and the own checks |
| `make eco` | the ECO stage on the routed database, which repairs what is left or passes it on |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, in build/signoff/drc_extra (about 70 minutes) |
| `make hold-census` | hold buffers by endpoint class, after the tree and in the final layout |
| `make picture` | the picture of the final layout |
| `make views` | the hand-off views in build/layout/views/: GDS, abstract, netlist, pin order, timing views, SPEF and constraints of each mode (doc/integration.rst) |
| `make check-pins` | the pins of the abstract and the routed DEF against the pin table of the integration notes |
| `make check-liberty SIGNOFF_RUN=DIR` | each timing view's port timing against a sign-off run of the same routed DEF |
| `make clock-report` | insertion delay and skew of both clocks at the slow and fast corners, in build/clock/ |
| `make sim TEST=workload` | one bench run in the four-state simulator |
| `make netlist-latency` | the workload and repeat runs on the synthesized netlist and, once it exists, the final one: latency and repeat spacing of every result |
| `make ones-start` | every bench run with the design's state starting at all ones, the RTL's assertions on |
| `make model` | the reference model's convergence check |

A stage is redone when the content of its inputs changes. CI runs
`.ci/run`, which installs its packages and calls `make ci`.
