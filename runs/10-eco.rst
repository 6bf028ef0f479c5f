Run 10: the release 1.1 ECO
===========================

Release 1.1 sends a result for every accepted sample, with state 7 (no call)
for a disabled well. We made it as an ECO on the final database of 1.0, the
layout that run 09 signed off (final DEF sha256 68204a4d...). The RTL change
and the new bench are patches in eco/, and the gate change is the script
flow/eco_no_call.tcl. The specification derives the change in its section
Release 1.1 ECO.

The run is one whole sign-off of signoff/granite_eme_eco.toml with
``--record`` on the ECO of commit 99a0e2d, 8 threads, which wrote the ECO's
rows of runs/signoff.csv (committed in 5e93b7b). The script itself was
shortened in ee06b58, and its final DEF is the same (sha256 9a3a6984...).

The gate change
---------------

The script found the result load as the GATE net of the result clock gate,
driven by the and2 ``_115427_`` of ``net9838`` (the valid bit) and the enable
flop ``u_input.g_enable[9].enable_q``, with exactly the two loads that the
derivation expects. It then wrote:

.. code-block:: text

    eco: result load _027300_ from _115427_, valid net9838, enable u_input.g_enable\[9\].enable_q, 2 loads
    eco: u_resp.no_call_0 at 2786.4 1179.36 R0, drives u_resp.res_state\[0\]$_DFF_PP0_ D
    eco: u_resp.no_call_1 at 2782.56 1168.02 MX, drives u_resp.res_state\[1\]$_DFF_PP0_ D
    eco: u_resp.no_call_2 at 2790.24 1179.36 R0, drives u_resp.res_state\[2\]$_DFF_PP0_ D
    eco: 8 nets routed again: net9838, u_input.g_enable\[9\].enable_q, u_resp.winner_p9\[0\], ...
    eco: cells added 3 and 8 fillers, removed 1 and 3 fillers, moved 0

Each nand2b took the place of the filler_8 nearest its flop, and the router
finished the eight nets with no violation after its first pass (4 violations,
then 0). The whole stage took 9 s. Routing moved the wires of two neighbours
as well (``net559`` and ``net10054``), so sign-off counts 11 rerouted nets:
the eight, the removed result load and those two. The close-up from
``make eco-picture`` shows the three new cells, highlighted, beside the
res_state flops.

.. image:: ../doc/eco_cells.png

Sign-off
--------

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 604 s
            note: placement: frozen.except allows 1 changes
    PASS  goals        9 of 9 items passed
            cells_moved 0 (at most 0), cells_added 3 (at most 3), cells_removed 1 (at most 1),
            cells_resized 0 (at most 0), nets_rerouted 11 (at most 11)
    PASS  mutants      2 of 2 items passed, 1279 s
    SIGNOFF PASS granite_eme_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed as well: equiv against the synthesized patched RTL,
rtl against the patched RTL (1,101 of 42,001 compare points rest on random
cycles, as for 1.0), gatesim of the new bench on both netlists, coverage
(100% of lines, 96.9% of branches) and mutants (30 of 30, 20 of 20) on the
patched RTL, timing in both modes at three corners, DRC and LVS. The
equivalence job of the tools also proved the ECO's final netlist equal to
the patched RTL (EQUIVALENT, exit 0). The own checks of the ECO's build
(scan shift, reset X, latency and repeat on the final netlist, pins, Liberty
views, current density, census) passed on the same database before the
release run.

=========================  ==================  =====================
Figure                     1.0 (run 09)        1.1 ECO (run 10)
=========================  ==================  =====================
cells added, logic         n/a                 3 (sg13g2_nand2b_1)
cells removed, logic       n/a                 1 (sg13g2_and2_1)
cells moved                n/a                 0
fillers removed, added     n/a                 3, 8
nets rerouted              n/a                 11
setup slack, slow          +0.944 ns           +0.944 ns
hold slack, fast           +0.061 ns           +0.061 ns
new paths, setup at slow   n/a                 +8.136 ns (enable to res_state) and
                                               +5.989 ns (valid to the clock gate),
                                               the script's own extraction
power, workload window     193.3 mW            193.3 mW
static drop, VDD / VSS     0.058% / 0.101%     0.058% / 0.101%
logic cells (size bar)     97,041              96,158
wire length                5.884 m             5.885 m
=========================  ==================  =====================

The logic cell count is that of each release's own synthesized netlist. The
patched RTL synthesizes to 100,816 cells against 1.0's 101,248, because the
synthesis tool restructures more than the changed cone. The layout carries
1.0's netlist with the patch, and the equivalence checks prove it against
the patched RTL and its synthesized netlist.

The workload of 1.1 disables one well in eight, so its power window now
includes state-7 results. Power moved by 0.01 mW.

Not checked
-----------

The kit's extra DRC rules were not part of this run; they ran on the ECO's
GDS in a run of their own (``make eco-drc-extra``, see the release run). The
density rules and the inside of the SRAMs were not checked, as for 1.0.
