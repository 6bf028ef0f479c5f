# Granite-EME

Granite-EME is one slice of the emission model estimator of a sequencer
analysis chip. It owns 1,024 wells, and for every two-channel sample it runs
one online expectation-maximization step over five emission states, then sends
five responsibilities, the winning state and the well index to the basecaller.
It takes one sample per cycle at 100 MHz and never stalls. The slice is a flat
hardened block on IHP SG13G2 with ten two-port 1024x32 SRAMs, two per state.

Main is the working line of **release 1.2**, a respin that lays the same
block out anew to recover power. Its ports and registers behave exactly as
those of release 1.1. On main, `make signoff` builds and signs off 1.2 only,
and CI tests 1.2. 1.2 has no release run yet.

**Release 1.1 is commit ee06b58**, signed off by run 11. It sends a result
for every accepted sample, with state 7 (no call) for a disabled well, and
was made as an ECO on the routed database of release 1.0: three cells added,
one removed, none moved. **Release 1.0 is commit 0ee2e5e** (run 09). Both
are rebuilt from their own commits (section Earlier releases).

![Routed layout of release 1.1: the SRAM pairs against the north and south edges and bank 4 in the middle row](doc/granite_eme.png)

The picture shows the final layout of 1.1, drawn at its commit. On main,
`make picture` draws the current final layout. The
[specification](doc/spec.rst) describes the design, with what each release
changed in its section Releases. The ports and registers are in the
[interface](doc/interface.rst), the faults found in the plan are in the
[design review](doc/design_review.rst), and the
[integration notes](doc/integration.rst) give the hand-off views. The runs
that decided something are in [runs/](runs/index.rst).

## Targets and results

Every figure comes from run 11, the release run of 1.1: one `make signoff`
from a clean checkout of commit ee06b58 with 8 threads. At that commit it
rebuilt 1.0 from its sources, ran the ECO on 1.0's final database, wrote the
GDS and views of both, ran the sign-off command of each with `--release`
against runs/signoff.csv, and ran the project's own checks on each
([runs/11-release-1.1.rst](runs/11-release-1.1.rst)).

| Target | Required | 1.0 | 1.1 | Checked by |
|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.30 ns uncertainty | 10 ns, slack >= 0 | +0.944 ns | +0.944 ns | sign-off slack, func and shift |
| hold, slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.061 ns (fast), +0.199 ns (slow) | +0.061 ns (fast), +0.199 ns (slow) | sign-off slack |
| clk_ring 20 MHz, scan shift 20 MHz | met | 36 of 36 slack items | 36 of 36 slack items | sign-off slack |
| port budgets (4.5 ns in, 4.0 ns out, 20 ns ring) | met | met, port skew 0.073 ns | met, port skew 0.074 ns | sign-off sdc, clocks |
| latency, sample to result | at most 11 cycles | 11 on all 6,144 results | 11 on all 6,144 results, 776 of them state 7 | bench, `make netlist-latency` |
| repeat after 8 cycles without a stall | no stall | 254 repeats at 8 cycles, 0 stalls | 254 repeats at 8 cycles, 0 stalls | bench, `make netlist-latency` |
| throughput | 100 M samples/s | 100 | 100 | bench (workload) |
| outline | 3:2, long side west to east | 3,464.64 x 2,309.58 um, 8,001,863 um2 | the same (frozen) | floorplan check, sign-off goals, frozen |
| starting utilization | 52% | 52.0% at floorplan, 56.3% after routing | 56.3% after routing | floorplan check, sign-off placement |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met | met | sign-off routing, pin check |
| static drop per rail | at most 3% | 0.058% VDD, 0.101% VSS | 0.058% VDD, 0.101% VSS | sign-off ir |
| DC current density | within the technology LEF | worst 12.5% of the limit (Metal1 rail) | worst 12.5% of the limit (Metal1 rail) | own check on sign-off's drop analysis |
| DRC and LVS | clean, no waiver | 0 markers (main and back-end rules), LVS clean | 0 markers, LVS clean; extra rules 0 markers (run 10's layout, the same GDS) | sign-off drc, lvs; `make drc-extra` |
| only released macros in netlist, DEF, GDS | yes | yes | yes | `make check-macros` |
| full scan, 8 chains, one clock each, 10% balance | yes | 7 x 1,643 to 1,644 on clk_core, 1 x 1,416 on clk_ring | 1.0's chains, all 8 shift | floorplan check, `make check-scan` |
| no unknown output after reset | yes | none | none | `make check-xprop` |
| size | about 100,000 cells planned, sign-off bar 300,000 logic cells | 101,248 synthesized, 97,041 logic, 114,647 placed | 100,816 synthesized, 96,158 logic, 114,649 placed | sign-off size, placement |

The ECO of 1.1 had goals of its own, in the sign-off configuration of its
commit:

| ECO target | Bound | Run 11 |
|---|---|---|
| cells moved | 0 | 0 |
| cells added | at most 3 | 3 (sg13g2_nand2b_1) |
| cells removed | at most 1 | 1 (the and2 of the result load) |
| cells resized | 0 | 0 |
| nets rerouted | at most 11, stated from the run | 11 |
| ports, pins, pin order, outline, clock tree, placement | unchanged from 1.0's final DEF | unchanged but the removed and2 |

Power over the workload's streaming window is 193.3 mW in both releases, of
which the SRAMs take 85.6 mW and the clock network 29.8 mW. The clock tree
has 2.69 ns of latency at the slow corner and 0.199 ns of skew.

## Status

Release 1.2 is in progress. Release 1.1 is **signed off**: run 11 gave
SIGNOFF PASS for the configurations of 1.0 and 1.1, each run with `--release`
and its record check comparing with runs/signoff.csv as it stood at that
commit, and every own script passed on both builds. 1.0 rebuilt to run 09's
final DEF (sha256 68204a4d...). Nothing was left pending for 1.1.

Known weaknesses of 1.1 and what its release did not check:

* The ECO adds cells, so it is an all-layer change: every mask from Activ up
  is new. 1.0 holds no spare cells, so a metal-only ECO was not possible
  (specification, section Releases).
* The kit's extra DRC rules ran once on the ECO's GDS, from run 10's build
  (the same final DEF, sha256 9a3a6984..., as the release run), not in the
  release run itself. The DRC decks take the SRAMs as black boxes, and the
  density rules were not run.
* The router moved two neighbouring nets while it routed the ECO's eight
  nets. The nets_rerouted bound of 11 is the figure found, not one derived
  before the run.
* The RTL of 1.1 synthesizes to a netlist of another structure than 1.0's
  (100,816 against 101,248 cells). The layout carries 1.0's netlist with the
  gate change, and sign-off's equiv and rtl checks and the tools' equivalence
  job prove it against the synthesized and the plain RTL of 1.1.
* Hold at the fast corner passes by +0.061 ns, as in 1.0.
* The testbench checks a commit that overlaps a core reset only for a
  clean switch and for no accepted sample before the third edge after the
  reset; the specification gives no cycle by which such a commit completes.
* The liberty check allows a timing view up to 12% of the clock's insertion
  delay less slack than sign-off at a port, the clock reconvergence credit
  that a view cannot carry, and it skips rst_core_n and rst_ring_n, which
  sign-off bounds by a maximum delay that a view cannot carry.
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
| `make signoff` | the whole flow to GDS and views, the sign-off command with `--release`, and the own checks |
| `make record` | the sign-off command with `--record`, which rewrites runs/signoff.csv after a deliberate change |
| `make repair` | the repair stage on the routed database, which mends timing and design rules left by routing or passes the database on |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, in a run folder of their own (about 70 minutes) |
| `make hold-census` | hold buffers by endpoint class, after the tree and in the final layout |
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
