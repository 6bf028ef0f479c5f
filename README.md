# Granite-EME

Granite-EME is one slice of the emission model estimator of a sequencer
analysis chip. It owns 1,024 wells, and for every two-channel sample it runs
one online expectation-maximization step over five emission states, then sends
five responsibilities, the winning state and the well index to the basecaller.
It takes one sample per cycle at 100 MHz and never stalls. The slice is a flat
hardened block on IHP SG13G2 with ten two-port 1024x32 SRAMs, two per state.

![Placed layout: the SRAM pairs against the north and south edges and bank 4 in the middle row](doc/granite_eme.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
in [doc/integration.rst](doc/integration.rst). The runs that decided
something are in [runs/](runs/index.rst).

## Targets and results

The figures come from run 05, a whole `make signoff` from a clean checkout
of commit f7c2391, unless the row names another run. The RTL has not changed
since, and the layout since then differs only by the setup repair at
placement (run 04, commit 4ece811).

| Target | Required | Measured | Source |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.30 ns uncertainty | 10 ns, slack >= 0 | +1.247 ns worst over both modes | run 05 |
| hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.058 ns | run 05 |
| clk_ring 20 MHz, shift mode 20 MHz | met | met, 36 of 36 slack items | run 05 |
| port budgets (4.5 ns in, 4.0 ns out, 20 ns ring) | met | met, port skew 0.124 ns | run 05 |
| latency, sample to result | at most 11 cycles | 11 on every sample | bench, run 05 |
| repeat after 8 cycles without a stall | at least 64 checked | 269 checked | bench, run 05 |
| throughput | 100 M samples/s | 100 | bench, run 05 |
| outline | 3:2, long side west to east | 3,464.64 x 2,309.58 um (1.5001) | floorplan check, CI |
| starting utilization | 52% | 52.0% at floorplan, 56.5% routed | floorplan check, run 05 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | routing check, run 05 |
| static drop per rail | at most 3% | 0.06% VDD, 0.09% VSS | run 05 |
| DC current density | within the technology LEF | worst 12.7% (Metal1 rail) | own check on run 05's files |
| DRC and LVS | clean | 0 markers, LVS clean | run 05 |
| only released macros in netlist, DEF, GDS | yes | yes | macro check, run 05 |
| full scan, 8 chains, one clock each, 10% balance | yes | 7 x 1,643 to 1,644 on clk_core, 1 x 1,416 on clk_ring | scan shift simulation, CI |
| placed cells | about 31,000 planned, sign-off limit 93,000 logic cells | 116,689 placed, 97,041 logic | **open**, run 03 and run 05 |

Power over the workload's streaming window is 196.9 mW, of which the SRAMs
take 85.2 mW (run 05).

## Status

The design is **not signed off**. Run 05 ended in SIGNOFF FAIL on four
configuration items, which later commits answer (runs/05-first-signoff.rst),
and one open item, the size. A sign-off run of the last commit had not
finished when this README was written. The size item stays open in
signoff/pending: the lanes' arithmetic and the records carried through the
pipeline need more cells than planned, and three attempts to reduce them are
recorded in runs/01 to runs/03.

RTL freeze is declared at commit 3282554, the last change to rtl/. From
there on an RTL change needs a reason from a report, a review or a failing
test.

Known weaknesses:

* In the scan-inserted netlist, scan_out follows its chain's last flop in
  functional mode, and that flop has no reset, so scan_out is unknown after
  reset there. It carries no meaning in functional mode, and the reset X
  check covers the RTL and the synthesized netlist, where scan_out is low.
* The routine sign-off leaves the kit's extra DRC rules out (commit
  5a161f9). Run 05 ran them and found nothing.

## Building and testing

The tools the project needs are the installed sign-off command `signoff`, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). build/ holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; the model check; the all-ones start; the bad cases of the own checks; synthesis and layout through global placement; the floorplan, macro, scan and reset checks; the latency runs on the synthesized netlist; the equivalence check; the early sign-off |
| `make signoff` | the whole flow to GDS and views, the sign-off command with `--record`, and the own checks |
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
