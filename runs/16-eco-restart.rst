Run 16: the release 1.3 ECO
===========================

Release 1.3 stops a restart from setting the illegal-repeat bit. We made it
as a metal-only ECO on the final database of 1.2, the layout that run 15
signed off (final DEF sha256 69597600...), with one spare cell of the u_input
group. The RTL and bench changes are eco/rtl.patch and eco/bench.patch, and
the gate change is flow/eco_restart.tcl with the routing, splice and finish
steps after it. The specification derives the change in its section Release
1.3 ECO.

The run is one whole sign-off of signoff/granite_eme_eco.toml with
``--record`` on main's build of commit 986a351 with 8 threads, which wrote the
ECO's rows of runs/signoff.csv (committed in 60e0d70). It took 28 minutes.
A first attempt was killed by the kernel for lack of memory while the extra
DRC rules and other checks ran beside it, and was started again. Before it, the same configuration ran once
with 1.2's bench on the patched RTL (all checks but record passed), and the
frozen check ran alone twice (below).

The gate change
---------------

The script found the register, its D net with one driver and one load, the
restart register's buffer tree and the two free mux2 of the input group, and
chose the one with the least wire to the three pins:

.. code-block:: text

    eco: spare_input_mux2_0 at 1670.3 1233.9, 139.5 um to the driver, 105.9 um to the register, 280.0 um to _102961_ of net17034
    eco: spare_input_mux2_1 at 1670.3 1245.7, 151.3 um to the driver, 94.5 um to the register, 291.8 um to _102961_ of net17034
    eco: register u_input.illegal_event$_DFF_PP0_, D net _060534_ from _152149_, restart net17034 of 4 restart nets, spare spare_input_mux2_0
    eco: 4 nets lose their wires: _060534_, net17034, spare_input_mux2_0_tie_lo, u_input.illegal_event_next

The scratch session held the other 119,832 nets as special wiring (1,920,590
shapes) and routed the four nets in 8 s, with no violation left. Global
routing found no antenna violation, the detailed router found one and bridged
it with a jumper (GRT-0302), and check_antennas found none. The splice found
no cell changed and no other net different from 1.2's final DEF:

.. code-block:: text

    eco splice: 4 nets spliced into build/eco/layout/final.def, no cell changed, no other net differs from build/layout/final.def

The whole ECO stage, from 1.2's database to the extracted final database,
takes about a minute. The close-up from ``make eco-picture`` shows the four
nets around the spare group: the old D net from the driver below right, the
new net to the register above right, and the restart net coming up from its
trunk.

.. image:: ../doc/eco_nets.png

The frozen layers
-----------------

The first configuration listed Metal1 to Metal5 and Via1 to Via4 under the
[frozen] table's layers key, as the layers that the ECO may change. Sign-off
then failed frozen with the four nets' new vias and wires on each of them
(``fail layer/Metal1: 4 changes: _060534_ (Via1_XY new at 1670.39 1233.96),
...``), because the key names the layers that must stay unchanged. The
configuration now lists TopVia1, TopMetal1, TopVia2 and TopMetal2 there, and
base_layers holds every mask below Metal1. With it frozen passes 11 of 11
items.

Sign-off
--------

.. code-block:: text

    PASS  frozen       11 of 11 items passed
    PASS  goals        10 of 10 items passed
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4 ...

=========================  ==================  =====================
Figure                     1.2 (run 15)        1.3 ECO (run 16)
=========================  ==================  =====================
cells added, removed       n/a                 0, 0
cells moved, resized       n/a                 0, 0
nets rerouted              n/a                 4 (goal at most 4)
setup slack, slow          +0.8739 ns          +0.8734 ns
hold slack, fast / slow    +0.0948 / +0.2772   +0.0948 / +0.2772
power, workload window     166.198 mW          166.200 mW
static drop VDD            0.103%              0.103%
clock latency, slow        2.528 ns            2.528 ns
=========================  ==================  =====================

The ECO's own timing reports (build/eco/layout/eco_setup.rpt and
eco_hold.rpt, the script's extraction) give 4.345 ns of setup slack at slow
and 0.429 ns of hold slack at fast through the spare's A0, and 6.327 ns and
0.782 ns through its S. The restart net's worst setup path (to the A_MEN pin
of u_bank[2]'s macro) keeps 3.582 ns.

The bench and the equivalence
-----------------------------

The bench of 1.3 fails on the RTL of 1.2 with 21 errors, all on the bit
(``make test-eco-bench`` greps one of them):

.. code-block:: text

    ERROR 113327.3 ns, core cycle 11332, ring cycle 2266: STATUS illegal-repeat bit is 1 after a restart 3 cycles after a plain sample, expected 0
    BENCH FAIL (21 errors)

and passes all twelve runs on the patched RTL, in the simulator, from all
ones and in the sign-off's Verilator build. The sign-off takes at most
twelve bench runs and design.json already had twelve, so the restart run
replaces the repeat run in the ECO's list and runs the repeat checks first.
The old bench, by contrast, passes on both RTLs: its only restart at 3 cycles
is read together with other repeats that set the bit anyway.

A clean clone of 60e0d70 then failed CI in one step, eco-model: the model
check in tests/model still expected a restart at 1 to 7 cycles to set the
bit, and the patched model does not (``FAIL distance 1 with restart:
illegal-repeat bit 0``, seven times). eco/bench.patch now patches that
expectation too (bf4df36), and the release run is of that commit.

The equivalence job of the tools proved the ECO's final netlist equal to the
patched RTL (exit 0), and on 1.2's final netlist against the same RTL it
ended without an answer (exit 2), which the job counts as a failure.

On the patched RTL, sign-off's mutants were all killed (100% of the main
sample and 100% of the control sample), and coverage rose to 100% of lines
and 98.5% of branches (96.9% in run 15), the new run reaching branches of the
reset and status logic.

The bench's writer also tried hand-made mutants of the reset synchronizers.
The new resets with test_mode held high kill the test_mode bypass of either
reset synchronizer, stuck either way. A configured synchronizer whose second
stage has no reset is not killed: its first stage is reset, so the second
takes a 0 at the first ring edge of any reset, and a reset lasts at least
four edges with the clock running. No read can see the difference, so the
mutant is equivalent, and the test that 1.2's notes proposed for it (a read
of STATUS in the first ring cycles after a ring reset) is in the bench but
cannot kill it.

What the trial showed about the spares
--------------------------------------

The input group lies 106 um from the illegal-repeat register and 140 um from
its D driver, so two short nets served. The restart came from a register
1.26 mm away, and the last net of its buffer tree passed 120 um from the
group, so the restart net grew by only 65 um (1,509.6 to 1,574.6 um). The
tie scheme worked as meant: freeing A0 and S rerouted only the spare's own
tie net, and A1 stayed tied low as the constant that the change needs. A
change that needs a constant 1 has no tie-high in the groups and must invert
the tie net with a spare. One that uses a spare flop must also take a clock
from a nearby leaf (an added sink, which frozen's clock_tree item reports, so
it needs an except entry with its reason), the core reset and a place in the
nearest chain, and the scan shift simulation then runs again.

Register skew of 1.2 (DR-36)
----------------------------

The slow-corner register skew of 0.468 ns that runs 15 and 16 give is set by
126 registers below three sg13g2_buf_2 leaves that also drive an SRAM clock
tap, added by flow/cts.tcl after the tree. We grouped the arrivals of 1.2 and
1.1 (1.1's release build was still on disk) by leaf and unit with a script
of this review, not committed, on sign-off's arrivals:

=============================================  =====  =====  =====  =====
Group at the slow corner (ns)                  Count  Min    Mean   Max
=============================================  =====  =====  =====  =====
u_bank[0] read_lo_p2, clkbuf_leaf_26_clk_core  32     2.889  2.892  2.894
u_lik[2] P5, clkbuf_leaf_28_clk_core           62     2.699  2.723  2.739
u_bank[2] read_lo_p2, clkbuf_leaf_27_clk_core  32     2.610  2.625  2.637
update lane slots (g_slot gates)               3,880  2.474  2.519  2.570
all registers                                  11,516 2.425  2.530  2.894
=============================================  =====  =====  =====  =====

Without the 126, the skew is 0.198 ns, as in 1.1 (0.197 ns). The leaf with
the 645 um tap wire to sram_clock_buffer9 has a 0.358 ns edge at slow. The
slot registers lie inside the bulk. The tail accounts for 14 hold buffers
and costs no setup margin that matters (at most 0.37 ns on paths that keep
1.2 ns or more). The integration notes of 1.2 gave the slower leaf edge and
the slot gates as the cause. Only the first holds, and only with the taps.

Not checked
-----------

The frozen check compares the final DEF with 1.2's, and the GDS is the
ECO's own merge. The extra DRC rules ran once on the ECO's GDS (run 17). The
skew grouping above was not repeated on the ECO's layout, whose clock report
equals 1.2's. The ICG clock pin below clkbuf_leaf_26_clk_core sees a 0.21 ns
edge at typical, above the 150 ps that sign-off reads at register clock pins,
and sign-off's clock slew figure does not cover gate pins. The library's own
limit holds there.
