Granite-EME runs
================

One row for each run that decided something. Timing is at the slow corner
for setup and at the fast corner for hold, in ns. Area is the standard-cell
area without fill, and cells count every placed instance but fill.

===  ==========  ============  ======  ======  ======  ========  ====  ===========  =======================
Run  Commit      Stage         WNS     TNS     Hold    Overflow  DRC   Area (mm2)   Record
===  ==========  ============  ======  ======  ======  ========  ====  ===========  =======================
01   1d1c9f2     unit synth    +1.02   0       n/a     n/a       n/a   n/a          01-lane-trial.rst
02   c3e1948     model, bench  n/a     n/a     n/a     n/a       n/a   n/a          02-numerator.rst
03   3282554     synthesis     +0.19   n/a     n/a     n/a       n/a   1.467        03-shared-products.rst
04   3282554     placed        -0.872  -17.4   n/a     n/a       n/a   n/a          04-first-layout.rst
04   3282554     routed        +0.746  0       +0.042  0         0     n/a          04-first-layout.rst
04   4ece811     placed        +1.083  0       n/a     n/a       n/a   n/a          04-first-layout.rst
05   f7c2391     sign-off      +1.247  0       +0.058  0         0     1.820        05-first-signoff.rst
06   283e190     sign-off      +1.036  0       +0.037  0         0     1.792        06-frozen-outline.rst
07   5c61f20     sign-off      +0.852  0       +0.065  0         0     1.793        07-hold-classes.rst
08   2f09ec6     sign-off      +0.944  0       +0.061  0         0     1.800        08-closure.rst
09   0ee2e5e     release       +0.944  0       +0.061  0         0     1.800        09-release.rst
10   99a0e2d     ECO sign-off  +0.944  0       +0.061  0         0     1.800        10-eco.rst
11   ee06b58     release 1.1   +0.944  0       +0.061  0         0     1.800        11-release-1.1.rst
12   9c6fb2e     breakdown     n/a     n/a     n/a     n/a       n/a   n/a          12-power-breakdown.rst
13   8753955     trial layout  +1.244  0       +0.049  0         n/a   n/a          13-power-trials.rst
14   ed47922     record        +0.874  0       +0.095  0         0     1.838        14-spares-record.rst
15   8265215     release 1.2   +0.874  0       +0.095  0         0     1.838        15-release-1.2.rst
16   986a351     ECO record    +0.873  0       +0.095  0         0     1.838        16-eco-restart.rst
17   bf4df36     release 1.3   +0.873  0       +0.095  0         0     1.838        17-release-1.3.rst
18   87b7f0f     trial layout  +0.697  0       +0.063  0         0     1.832        18-compact-floorplan.rst
19   87b7f0f     clock trees   n/a     n/a     n/a     n/a       n/a   n/a          19-compact-clock.rst
20   87b7f0f     record        +1.124  0       +0.087  0         0     1.832        20-record-2.0.rst
21   4635cf4     release 2.0   +1.124  0       +0.087  0         0     1.832        21-release-2.0.rst
22   fd38326     8.333 ns      -0.543  -155.0  +0.087  n/a       n/a   1.832        22-speed-trial.rst
23   537cb1f     bench         n/a     n/a     n/a     n/a       n/a   n/a          23-bench-periods.rst
24   537cb1f     record        +1.124  0       +0.087  0         0     1.832        24-record-bench.rst
25   2145cb9     sign-off      +1.124  0       +0.087  0         0     1.832        25-signoff-bench.rst
26   554a3df     trials        +0.122  0       +0.035  0         0     n/a          26-speed-grade-trials.rst
27   554a3df     record        +0.103  0       +0.118  0         0     1.885        27-record-3.0.rst
28   7eb3dd3     release try   +0.103  0       +0.118  0         0     1.885        28-release-attempt.rst
29   11e3a6d     record        +0.112  0       +0.118  0         0     1.885        29-record-3.0.rst
30   f185888     release 3.0   +0.112  0       +0.118  0         0     1.885        30-release-3.0.rst
31   99cebd6     sign-off      +0.112  0       +0.118  0         0     1.885        31-signoff-main.rst
32   32ce1dd     trials        +0.059  0       +0.086  0         0     n/a          32-selftest-layout.rst
33   65663b2     record        +0.288  0       +0.111  0         0     1.923        33-record-3.1.rst
34   d632195     release 3.1   +0.288  0       +0.111  0         0     1.923        34-release-3.1.rst
35   53dcdc4     repair ECO    +0.288  0       +0.108  0         0     n/a          35-repair-eco.rst
36   53dcdc4     record        +0.288  0       +0.108  0         0     1.923        36-record-3.1.rst
37   76e4773     release 3.1   +0.288  0       +0.108  0         0     1.923        37-release-3.1.rst
38   ac28d9d     ECO 3.2       +0.288  0       +0.108  0         0     1.923        38-eco-3.2.rst
39   95f9c29     record 3.2    +0.288  0       +0.108  0         0     1.923        39-record-3.2.rst
40   b50204f     release 3.2   +0.288  0       +0.108  0         0     1.923        40-release-3.2.rst
41   e2d7127     model         n/a     n/a     n/a     n/a       n/a   n/a          41-convergence.rst
42   6f3ecd9     record 3.3    +0.258  0       +0.122  0         0     1.934        42-record-3.3.rst
43   c8466a8     release 3.3   +0.258  0       +0.122  0         0     1.934        43-release-3.3.rst
===  ==========  ============  ======  ======  ======  ========  ====  ===========  =======================

Run 22 times 2.0's final layout at 8.333 ns with the cell library that
sign-off reads; the layout is 2.0's, so its area is run 21's. Run 23 is the
bench of the speed grade at 10, 9.091 and 8.333 ns.

Run 01 gives the worst unit's slack at 10 ns by the synthesis estimate. Run
03's slack is the synthesis estimate of the whole design, and its area is the
standard-cell area of the netlist (4.109 mm2 with the macros).

Runs 06 to 09, 11, 15, 17, 21 and 25 are whole ``make signoff`` runs from clean
checkouts, runs 14 and 20 are ``make record`` on main's build, and run 24
is ``make record`` in a clean clone. Run 18's
row is the chosen floorplan with the flow's own routed timing; its trials are
in the record. Run 16 is the
ECO's sign-off with ``--record`` on main's build, and its overflow is that of
the ECO's own global route of four nets. Run 13's row is its
trial r1, the RTL change alone.
Run 10 is the ECO's own sign-off, and run 11 gives the ECO's row (1.0's
rebuilt figures are the same as run 09's). Their
overflow is the global router's and DRC counts sign-off's markers with the
main and back-end rules.
Run 35 is the repair stage on run 34's routed database with sign-off's
slack check alone (``--only slack``); its DRC column counts the router's
violations. Run 36 is ``make record`` on main's build, and run 37 a whole
``make signoff`` from a clean checkout.
Run 38 is the ECO of 3.2 on run 37's build with sign-off (not --release) on
3.1's bench; its overflow is the ECO's own global route of seven nets. Run 39
is the ECO's half of ``make record`` on that build, and run 40 a whole
``make signoff`` from a clean checkout, which rebuilt 3.1 and ran the ECO.
Run 41 runs the reference model alone on 80 wells a k. Run 42 is 3.3's layout
trials, each a whole flow from synthesis, and ``make record`` on the last one's
build; run 43 a whole ``make signoff`` from a clean checkout.
