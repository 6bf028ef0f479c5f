Granite-EME integration notes
=============================

Granite-EME is delivered as a flat hardened block, and the chip places 32
copies. This note gives what the chip needs to place, connect, feed and
time one copy. The ports and their behaviour are in doc/interface.rst.

Views
-----

``make views`` writes the hand-off views from the routed database into
build/layout/views/, and ``make gds`` streams build/layout/granite_eme.gds.

==========================  ====================================================
File                        Contents
==========================  ====================================================
granite_eme.gds             routed layout, merged with the kit's cells and SRAMs
granite_eme.lef             abstract: outline, pins, obstructions, supply pins
granite_eme_slow.lib        timing view at slow, 1.08 V, 125 C
granite_eme_fast.lib        timing view at fast, 1.32 V, -40 C
granite_eme.v               scan-inserted netlist
granite_eme_slow.spef       extracted parasitics, maximum RC
granite_eme_fast.spef       extracted parasitics, minimum RC
granite_eme.sdc             constraints of both modes
==========================  ====================================================

Each timing view is written in a session of its own, with one corner loaded,
from constraints without a driving cell on the clock ports, so that the
chip's own drivers are counted once.

Pins
----

Signal pins sit on the die edge, centred on each edge, in the order of the
table below. West and east pins run from north to south, and north and south
pins from west to east. A bus takes its bits in index order, so
``smp_well[0..9]`` stands for smp_well[0] to smp_well[9]. The pin check
(``make check-pins``) reads this table, so it must keep its columns and
notation.

=====  ======  ========  =================================================================
Edge   Layer   Pitch um  Order
=====  ======  ========  =================================================================
west   Metal3  2.52      smp_valid, smp_restart, smp_well[0..9], clk_core, rst_core_n,
                         smp_x0[0..13], smp_x1[0..13]
east   Metal3  2.52      res_valid, res_state[0..2], res_well[0..9], res_resp[0..39]
north  Metal2  2.88      ring_in_valid, ring_in_data[0..7], clk_ring, rst_ring_n,
                         ring_out_valid, ring_out_data[0..7]
south  Metal2  2.88      scan_en, test_mode, scan_in[0], scan_out[0], scan_in[1],
                         scan_out[1], scan_in[2], scan_out[2], scan_in[3], scan_out[3],
                         scan_in[4], scan_out[4], scan_in[5], scan_out[5], scan_in[6],
                         scan_out[6], scan_in[7], scan_out[7]
=====  ======  ========  =================================================================

The front end drives the west edge and the basecaller takes the east edge.
Neighbouring slices join on the north edge, where each slice's ring_out
drives the next slice's ring_in.

Clocks and budgets
------------------

clk_core runs at 100 MHz and clk_ring at 20 MHz, unrelated to each other.
The sample inputs need 4.5 ns of input delay and the results allow 4.0 ns of
output delay, and the ring pins 20 ns each way. All budgets count from the
mean clock arrival at the block's registers, which the timing views give.
Each slice adds two clk_ring cycles to the ring, so a frame through 32 slices
returns after 64 ring cycles plus the chip's own stages.

Each reset must be held low for at least four cycles of its clock, with the
clock running.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south,
6 um wide, with a VDD and a VSS strap every 100.8 um. TopMetal2 is left to
the chip. The chip is expected to run TopMetal2 straps west to east across
the block, a VDD and a VSS strap every 200 um with VSS 100 um above VDD, and
to join them to every TopMetal1 strap of the same net that they cross. The block's static
drop limit of 3% per rail is for the block alone, fed at those crossing
points, so the chip's grid above TopMetal2 needs its own share of the drop.

The SRAMs' VDD!, VDDARRAY! and VSS! are joined to VDD and VSS inside the
block. There is one supply domain.

Test
----

In scan shift both clocks run at 50 ns, with scan_en and test_mode at 1.
The eight chains never mix clocks: seven chains on clk_core and one on
clk_ring, balanced within 10% inside each domain. The chain lengths are in
build/layout/scan_chains.txt, written by the placement. In functional mode
scan_en and test_mode must be held at 0.
