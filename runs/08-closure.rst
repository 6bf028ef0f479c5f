Run 08: closure sign-off
========================

``make signoff`` ran from a clean checkout of commit 2f09ec6 with 8 threads:
synthesis, layout, the repair stage, GDS, views, the sign-off command and the
project's own checks. The whole target took 24 minutes.

The verdict was SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels
and faults had nothing to judge, and record had no committed row yet). Every
own check passed: macros on the synthesized, placed and final views, the scan
shift through all eight chains of the final netlist, the reset X check on the
RTL, the synthesized netlist and the final netlist, and current density.

.. code-block:: text

    PASS  design       14 of 14 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS granite_eme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    scan shift: 3312 cycles, 8 passed, 0 failed
    em: 22 passed, 0 failed

The repair stage found nothing to repair (setup +0.430 ns at slow, hold +0.046
ns at fast by the flow's own extraction) and passed the routed database on.

==========================  ==============  ==============
Figure                      Run 06 283e190  Run 08 2f09ec6
==========================  ==============  ==============
setup slack, slow           +1.036 ns       +0.944 ns
hold slack, fast            +0.037 ns       +0.061 ns
clock skew                  0.339 ns        0.199 ns
port skew                   0.090 ns        0.073 ns
clock latency, slow         2.26 ns         2.69 ns
power                       186.0 mW        193.0 mW
static drop                 0.10%           0.10%
placed cells (no fill)      115,503         114,647
hold buffers                3,311           1,980
utilization after routing   56.1%           56.3%
wire length                 5.78 m          5.88 m
==========================  ==============  ==============

Hold buffers by class (``make hold-census``): SRAM inputs 189, scan paths
381, clk_ring data 9, clk_core data 1,337, more than one class 64. The census
script counts 2,042 hold buffers because it also counts every delay cell
(sg13g2_dlygate), 62 of which are not named as hold buffers. The tighter skew limit costs
0.43 ns of clock latency and about 7 mW of clock power, and setup slack fell
by 0.09 ns, still well clear.

Extra DRC rules
---------------

The kit's extra rules ran once on this layout (``make drc-extra``, its own
run folder), beside the sign-off run. They took 71 minutes, with the extra
rules split over six parts, and found nothing:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4254 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked
    deck: ran 862 KLayout rules (590 in the routine run)

The release run (run 09) built the same final DEF (equal sha256) and a GDS
equal to this one but for the time stamps of its library and cell records,
so the result holds for the release layout as well.

Not checked in this run: the density rules of the DRC deck, the inside of
the SRAMs (black boxes to both decks), and the views' own checks, which were
merged after this commit and run in the release run.
