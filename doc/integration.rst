Granite-EME integration notes
=============================

Granite-EME is delivered as a flat hardened block of 3,097.92 x 2,063.88 um
with ten SRAM macros, and the chip places 32 copies. This note gives what the
chip needs to place, connect, feed, time, configure and test one copy. The
ports and their behaviour are in Granite-EME interface, and the ring's frames
and registers in the Granite-EME specification, section Register ring.

Release 3.3 is release 3.2 with one change that the chip sees: a core reset
just after a self-test ends no longer starts the test again, so MBIST reads
done with the finished test's result and the next COMMIT reads done (section
What changed for the chip in 3.3). It is a new layout from the RTL, on 3.2's
outline and pins, so the timing views, the netlist and the power figures are
written again.

Release 3.2 is release 3.1 with one change that the chip sees: at power-up
the two resets may end in either order, at any distance, also when clk_ring
starts long after clk_core (section What changed for the chip in 3.2). It
was made as a metal-only ECO on 3.1's routed database with two spare cells,
so the chip sees 3.1's block in every other respect: ports, pins, outline,
clock trees, placement and every mask below Metal1 are 3.1's.

Release 3.1 is release 3.0 with a self-test of the ten SRAMs, started and
read through the register ring (section Memory test). Its ports, pins,
outline, layers, clocks and port budgets are 3.0's. For the chip the ring's
register map grows, the test procedure is new, and the timing views and the
power figure are written again from the new layout.

Release 3.0 is the 120 MHz speed grade of release 2.0: clk_core at 8.333 ns
and 120 M samples/s, with 2.0's function, ports, pins, outline, layers and
shapes. For the chip only the timing views and the power change.

Release 2.0 is the compact derivative of release 1.3 for the next chip: the
same function, ports, registers and timing targets on a new layout of
6.39 mm2, where 1.x took 3,464.64 x 2,309.58 um (8.00 mm2). The host sees
no difference from 1.3. Release 1.3 is release 1.2 with one change that the
host sees: a sample with
smp_restart set never sets the illegal-repeat bit of STATUS (Granite-EME
interface, section Status). It was made as a metal-only ECO on 1.2's routed
database, so the chip sees 1.2's block in every other respect. Release 1.2
keeps the ports, pins, pin order and registers of release 1.1 on a new
layout, made to recover power. Release 1.1 differs from 1.0 in one
point that the chip sees: every accepted sample gives a result, with
res_state 7 (no call) for a disabled well, where 1.0 gives none for a
disabled well (Granite-EME interface, section Disabled wells).

The figures of 3.3 come from its release run (run 43, commit c8466a8), one
``make signoff`` from a clean checkout of that commit, which built the
layout, the hand-off views and the sign-off run with ``--release``, ran the
project's own scripts and sign-off's power and drop on the self-test. Where
a paragraph names an earlier run, its figure was not measured again for 3.3.
The figures of 3.2 are in the notes of b50204f (run 40), and those of 3.1 in
the notes of 76e4773 (run 37). Figures from the project's scripts, not from the
sign-off command, are marked *own script*. Sign-off times with the flow
platform's cell Liberty (revision 0.1.3). The own scripts read the kit's
(revision 0.1.4), which the layout stages read, unless they say otherwise.
The figures of 2.0 are in the notes of its commit (4635cf4), those of 1.3 in
the notes of bf4df36, and those of 1.1 in the notes of ee06b58. The figures
of 3.0 are in the notes of f185888 (run 30). Where a paragraph below still
names run 30, its figure was not measured again for 3.1.

What changed for the chip in 3.3
--------------------------------

- A core reset that acts after the self-test's acknowledge has risen keeps
  the acknowledge up until the ring's request falls, so the core does not
  run the answered test again. MBIST reads done with the finished test's
  result, and a COMMIT written once it reads done reads done. In 3.1 and 3.2
  such a reset could run the whole test again unseen while MBIST read done,
  and every COMMIT in the next 12,314 clk_core cycles read failed.
- rst_ring_n now also resets the core side of the self-test handshake,
  through a reset synchronizer on clk_core, so clk_core must run for at
  least two rising edges while rst_ring_n is low, at power-up too
  (Configuration, step 1).
- MBIST's aborted bit (bit 3) is set by no functional sequence.
- The layout is new: ports, pin order, pin shapes and positions, layers,
  outline and supply straps are 3.2's, and the timing views, netlist, SPEF
  and power figures come from 3.3's release run.

What changed for the chip in 3.2
--------------------------------

- The power-up order of the resets is free. The chip holds rst_core_n and
  rst_ring_n low together, each for at least four cycles of its running
  clock, and may release them in either order (Configuration, step 1). The
  slice starts no self-test and copies no configuration until the host
  writes MBIST or COMMIT, the first COMMIT reads done, and every sample is
  ignored until then. 3.1 needs the core reset to end after the ring reset
  has acted, or its core may start a self-test or copy an undefined
  configuration.
- rst_ring_n must never pulse low for less than four running clk_ring
  cycles, as the reset rule already says. From 3.2 the pin also gates the
  ring's two requests into the core directly, so a shorter pulse could make
  the core take a request twice.
- The ECO changed only Metal1 to Metal5 and Via1 to Via4: seven signal nets
  were routed again, around two spare sg13g2_mux2_1 of u_input's group. The
  GDS keeps every layer below Metal1 and TopVia1, TopMetal1, TopVia2 and
  TopMetal2 as in 3.1, as sign-off's frozen check and the ECO's splice
  report show.
- The timing views, netlist and SPEF are written again from the ECO's
  database. rst_ring_n now also reaches two clk_core synchronizers, bounded
  like its other paths by the 10 ns maximum delay from the reset ports.
  The pin and Liberty checks passed on the new views (section Checks of the
  views).
- The self-test's power and drop are now sign-off figures (section Memory
  test).

What changed for the chip in 3.1
--------------------------------

- The block tests its own memories. A write to MBIST (8'h03) runs March C-
  over every address of the ten macros at clk_core and reports a fail bit
  for each macro and the first failure (section Memory test). Nothing else
  of the ring's registers changes, and 8'h03 to 8'h06, refused in 3.0, are
  now registers.
- The test overwrites every record and leaves the core unconfigured. After a
  test the chip must commit again, and the front end must send each well's
  first sample with smp_restart, as after power-up.
- Ports, pin order, pin positions, layers, outline, clk_core at 8.333 ns, the
  port budgets, the latency and the throughput are 3.0's. The timing views,
  netlist, SPEF and power figure are new, because the layout is new.
- A sample no longer reads the macros while the core is unconfigured; it is
  dropped at its second edge then, as before, so nothing that the chip sees
  changes.

What changed for the chip in 3.0
--------------------------------

- clk_core runs at 8.333 ns (120 MHz) and the block takes 120 M samples/s.
  clk_ring and scan shift stay at 20 MHz.
- The port budgets keep their values in ns (4.5 ns in, 4.0 ns out, 20 ns on
  the ring), so the chip now has 8.333 - 4.5 = 3.83 ns of each clk_core cycle
  for its paths into the block and 8.333 - 4.0 = 4.33 ns for its paths out
  of it (section Port budgets).
- Timing views, netlist and SPEF are new, because the layout is new. The
  outline, the pins and their positions, the supply straps and the layers
  are 2.0's, so the abstract's pins are where they were. The timing views
  are written at the 8.333 ns constraints.
- The clock insertion delay at the slow corner is 1.928 ns on clk_core and
  1.424 ns on clk_ring (2.0: 2.318 and 1.512 ns), so the chip's tree must be
  balanced against the new figures (section Clocks).
- Power over the workload's window is 199.99 mW (2.0: 166.8 mW), because the
  same work runs 1.2 times as fast (section Power).
- The core reset is built as a tree, so in the cycle after it acts every
  result pin reaches its reset value within the 4.0 ns output budget, which
  2.0 did not (section Port budgets).
- COMMIT reads busy for 8 ring cycles at 8.333 ns, where 2.0 read 9 at 10 ns
  (section Configuration).
- The scan chains are restitched, with 2.0's lengths and clocks.

What changed for the chip in 2.0
--------------------------------

- The outline is 3,097.92 x 2,063.88 um, a fifth smaller, and fits a 3:2
  slot of 6.4 mm2 in both directions. The supply straps and the obstructions
  of the abstract follow it.
- Every pin keeps its edge, order, layer, pitch and shape. The pins are
  centred on the new edges, so every position is new (section Pins).
- Timing views, abstract, netlist and SPEF are new, because the layout is
  new. The clock insertion delay at the slow corner is 2.318 ns on
  clk_core and 1.512 ns on clk_ring (1.3: 2.53 and 1.55 ns), so the
  chip's tree must be balanced against the new figures (section Clocks).
- Power over the workload's window is 166.8 mW (1.3: 166.2 mW), and the
  static drop 0.121% on VDD and 0.086% on VSS (1.3: 0.103% and 0.075%). The grid
  keeps its layers and pitches, with 31 VDD and 30 VSS TopMetal1 straps where
  1.x had 34 of each (section Power).
- The scan chains are restitched, and chain 3 is now the clk_ring chain
  (chain 4 in 1.x), so the tester's chain map changes (section Test).
- The 38 spare flops are now clocked and reset, and stay out of the chains.

What changed for the chip in 1.3
--------------------------------

- STATUS bit 1 (illegal repeat) is no longer set by a restart. A plain sample
  within 1 to 7 cycles of an earlier sample of its well sets it as before.
  Results, records and every other register are 1.2's.
- The layout is 1.2's with four nets rewired on Metal1 to Metal5 and Via1 to
  Via4 around one spare sg13g2_mux2_1 (spare_input_mux2_0, now in use). Sign-off's
  frozen check found every mask below Metal1 and TopVia1 to TopMetal2 unchanged,
  and the same cells in the same places. A mask shop needs new Metal1 to Metal5
  and Via1 to Via4 masks only (Metal1 for via enclosures at the pins).
- The timing views, netlist and SPEF are written again from the ECO's
  database. Port timing, clock latency and skew, power and drop are 1.2's
  within the rounding of the tables below, and the abstract's pins, outline
  and obstructions are 1.2's.
- The scan chains are 1.2's.

What changed for the chip in 1.2
--------------------------------

- Timing views, abstract, netlist and SPEF are new, because the layout is
  new. The pins keep their edges, layers, shapes and order, so the abstract's
  pins are where they were.
- The clock insertion delay at the slow corner is 2.53 ns on clk_core (2.69
  ns in 1.1) and 1.55 ns on clk_ring, so the chip's tree must be balanced
  against the new figures (section Clocks).
- Power over the workload's window is 166.2 mW (193.3 mW in 1.1), and the
  supply current falls with it (section Power). The supply pins and grid are
  unchanged.
- The block carries 19 groups of spare cells (247 gates and flops, each with
  its own tie cell), named spare_*, for a later metal-only change. They are
  fixed, tied off, out of the scan chains and draw no switching power
  (Granite-EME specification, section Power recovery).
- The scan chains are restitched (section Test).

Views
-----

``make views`` writes the hand-off views into build/layout/views/. Every
file is made from the routed layout, and none is committed. The views of
earlier releases are rebuilt from their own commits, as the project README describes
in its section Earlier releases.

=========================  ============================================  ==============================================
File                       Contents                                      Made by
=========================  ============================================  ==============================================
granite_eme.gds            routed layout, merged with the kit's cells    flow/gds.py (KLayout), copied from
                           and SRAMs                                     build/layout/granite_eme.gds
granite_eme.lef            abstract: outline, signal pins, supply        write_abstract_lef in the slow session of
                           pins, obstructions                            flow/views.tcl
granite_eme.v              scan-inserted netlist, without fill cells     write_verilog in the slow session
granite_eme_pins.txt       pin order of each edge, with layer and        the slow session, from the routed database
                           position
granite_eme_slow.lib       timing view, slow corner, 1.08 V, 125 C       write_timing_model in a session of its own
granite_eme_fast.lib       timing view, fast corner, 1.32 V, -40 C       write_timing_model in a session of its own
granite_eme_slow.spef      parasitics, capacitance x 1.12                extraction in flow/route.tcl, or in
                                                                         flow/repair.tcl after a repair
granite_eme_typ.spef       parasitics, nominal                           the same
granite_eme_fast.spef      parasitics, capacitance x 0.88                the same
granite_eme_func.sdc       functional constraints                        write_sdc in flow/views_sdc.tcl
granite_eme_shift.sdc      scan shift constraints                        write_sdc in flow/views_sdc.tcl
=========================  ============================================  ==============================================

Sign-off times a slow, a typical and a fast corner, so the three SPEF files
scale one extraction by the same factors that sign-off uses for its own.

Each timing view is written in a session with only its own corner loaded,
because with both corners loaded the fast view takes the slow corner's
clock-to-output times. The views are written from the functional constraints
without their set_driving_cell lines. A timing model counts the clock port's
driving cell into every arc, and the chip's own clock driver would then be
counted twice. The views therefore start every arc at the block's clock pin.

The block's constraints source a helper of the sign-off installation and
choose the mode by the variable SIGNOFF_MODE. The two SDC files are what
write_sdc gives after a session with both corners has read the constraints in
one mode, so every budget is a plain figure against a named reference
register. Each file must then read alone in a session that holds only the
netlist and the slow libraries, with no variable, procedure or sourced file
left (scripts/check_sdc.tcl, run by ``make views``).

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-pins`` compares the abstract and the routed DEF with the pin
table below. ``make check-liberty`` puts each timing view into a chip of one
instance, times it in OpenSTA with sign-off's clocks, drivers, loads and port
budgets, and compares each port's setup and hold slack with the slack that
sign-off reports for the same port at the same corner (SIGNOFF_RUN names the
run, which must have timed the same routed DEF). For an output the two slacks
compare the clock-to-output times.

The view may show up to 12% of the clock's mean insertion delay less slack
than sign-off, and up to 1.5% more. The lower bound covers the clock
reconvergence credit. Sign-off credits the part of the tree that a port's
register shares with the reference register, and a view cannot carry it. Its
largest possible value is the early-to-late spread of the reference
register's arrival, which is 12% of the insertion here (the derates of 5%
each way, and the slews that they change). The upper bound covers the move
of each budget from the reference register to the clock pin. The check moves
it by the register's mean arrival times the derate, while the real early and
late arrivals lie about 1% further apart.

In the release run of 1.0 (run 09, commit 0ee2e5e, *own script*), the slow view lies
between 0.141 ns below and 0.009 ns above sign-off, and the fast view 0.070 ns
to 0.003 ns below, over 240 port checks each. The only view figures above
sign-off are on scan_in, by at most 0.009 ns (scan_in[7], setup), well inside
the 0.040 ns allowed at slow. The two resets are not compared, because
sign-off bounds them with a maximum delay from the pin, which a view cannot
carry (see Port budgets). Nor is scan_out, which is not timed in functional
mode. In run 11 the views of 1.1 passed the same 240 port checks at each
corner against the ECO's sign-off run (*own script*). In run 15 the slow view
of 1.2 lies between 0.123 ns below and 0.002 ns above sign-off, and the fast
view 0.063 ns to 0.001 ns below, over 240 port checks each (*own script*).
In the release run of 2.0 (run 21) the slow view lies between 0.147 ns below
and 0.024 ns above sign-off, and the fast view between 0.071 ns below and
0.008 ns above, over 240 port checks each (*own script*). In the release run of
3.0 (run 30) the slow view lies between 0.101 ns below and 0.004 ns above
sign-off, and the fast view between 0.060 and 0.003 ns below, over 240 port
checks each (*own script*). In run 28 six ring inputs had come out up to
0.034 ns above sign-off, where their sg13g2_buf_1 input buffers drove 750 um
of wire with a 1.0 ns edge. The routed repair now makes such input buffers
sg13g2_buf_4. In 3.1's first release run (run 34) the fast view still gave
ring_in_data[0] 0.0105 ns more setup slack than sign-off, with 781 um from
its buffer to its register; the routed repair now puts a repeater midway on
a ring input over 700 um (ring_in_data[0] and ring_in_valid). In 3.3's
layout (run 42) the ring inputs read up to 0.027 ns above sign-off at slow,
because clk_ring's pin drove the tree's root buffer over 668 um, and the views
see that wire without the port's driver. The routed repair now puts an
sg13g2_buf_8 beside a clock pin whose root buffer lies over 400 um away. In
the release run of 3.3 (run 43) every port check passed at both corners,
and the ring inputs lie 0.006 to 0.017 ns below sign-off at slow
(*own script*).

Pins
----

Signal pins sit on the die edge, centred on each edge, in the order of the
table below. West and east pins run from north to south, and north and south
pins from west to east. A bus takes its bits in index order, so
``smp_well[0..9]`` stands for smp_well[0] to smp_well[9]. The first pin's
centre lies at the given distance from the die's south-west corner, along
the edge: y on the west and east edges, x on the north and south edges. The
pin check (``make check-pins``) reads this table, so it must keep its columns
and notation. The views build also writes the order with every pin's position
into granite_eme_pins.txt.

In release 2.0 each edge keeps 1.x's ports, order, layer, pitch and shapes,
and the pins follow the new edges of the 3,097.92 by 2,063.88 um die. In 1.x
(a die of 3,464.64 by 2,309.58 um) the first pins lay at y 1207.08 (west),
1222.20 (east) and at x 1704.96 (north), 1707.84 (south).

=====  ======  ========  ========  ==========================================================
Edge   Layer   Pitch um  First um  Order
=====  ======  ========  ========  ==========================================================
west   Metal3  2.52      1083.600  smp_valid, smp_restart, smp_well[0..9], clk_core,
                                   rst_core_n, smp_x0[0..13], smp_x1[0..13]
east   Metal3  2.52      1098.720  res_valid, res_state[0..2], res_well[0..9], res_resp[0..39]
north  Metal2  2.88      1520.640  ring_in_valid, ring_in_data[0..7], clk_ring, rst_ring_n,
                                   ring_out_valid, ring_out_data[0..7]
south  Metal2  2.88      1523.520  scan_en, test_mode, scan_in[0], scan_out[0], scan_in[1],
                                   scan_out[1], scan_in[2], scan_out[2], scan_in[3],
                                   scan_out[3], scan_in[4], scan_out[4], scan_in[5],
                                   scan_out[5], scan_in[6], scan_out[6], scan_in[7],
                                   scan_out[7]
=====  ======  ========  ========  ==========================================================

The front end drives the west edge and the basecaller takes the east edge.
Neighbouring slices join on the north edge, where each slice's ring_out
drives the next slice's ring_in. Every pin is 0.72 um deep and 0.2 um wide.

Clocks
------

clk_core runs at 120 MHz and clk_ring at 20 MHz, and the two are unrelated.
The trees are built inside the block. The chip sees the insertion delay below
from each clock pin, and balances its own tree against it.

``make clock-report`` measures every register, clock gate and SRAM clock pin
of the routed DEF with its SPEF, one corner a session, with the functional
constraints (an sg13g2_buf_4 driving the clock port, derates of 0.95 and
1.05). The figures are the arrival midway between early and late, in ns,
from the release run of 3.3 (run 43, *own script*).

=========  ======  ========================  =====  =====  =====  =====  =====
Clock      Corner  Sinks                     Count  Min    Mean   Max    Skew
=========  ======  ========================  =====  =====  =====  =====  =====
clk_core   slow    registers                 11709  2.366  2.477  2.592  0.225
clk_core   slow    SRAM clock pins           20     1.696  1.850  1.952  0.256
clk_core   slow    all                       11729  1.696  2.476  2.592  0.895
clk_ring   slow    registers                 1456   1.291  1.338  1.400  0.109
clk_core   fast    registers                 11709  1.003  1.079  1.138  0.135
clk_core   fast    SRAM clock pins           20     0.740  0.799  0.856  0.116
clk_core   fast    all                       11729  0.740  1.079  1.138  0.398
clk_ring   fast    registers                 1456   0.553  0.574  0.594  0.041
=========  ======  ========================  =====  =====  =====  =====  =====

In 3.3 the register skew of clk_core at slow is 0.225 ns, within the
specification's aim of 0.30 ns, and the slowest clock gate's clock pin sees
0.120 ns at typical. The routed repair gives a clock gate whose clock pin
sees more than 0.19 ns at slow a buffer of its own, makes a weak clock
buffer with a slow input edge above late registers an sg13g2_buf_8 (run 35),
and puts an sg13g2_buf_8 beside a clock pin whose root buffer lies over
400 um away, which in 3.3 is clk_ring's (668 um, run 42). Hold passes at
every corner. The paragraph below describes 3.0's tree (run 30).

clk_core has 11,574 sinks, 11,554 registers (37 of them spare flops) and the
A_CLK and B_CLK pins of the ten SRAMs. clk_ring has 1,421 sinks, all
registers, one of them a spare flop. The SRAMs hang on buffer chains of
their own from an earlier point of the tree on purpose, so they are clocked
about 0.58 ns (slow) earlier, and the skew over all of clk_core's sinks is
larger than over its registers alone. The register skew at slow is 0.227 ns,
within the specification's aim of 0.30 ns (2.0: 0.252 ns). Only the
registers on port paths need to lie near the mean, and they do within
0.066 ns at slow. Every clock gate's clock pin sees an edge of at most
100 ps at the typical corner, and every register's at most 90 ps.

Sign-off in run 30 gives a mean register arrival of 1.925 ns (slow),
1.262 ns (typical) and 0.880 ns (fast) on clk_core, and 1.424, 0.941 and
0.663 ns on clk_ring, a skew of 0.066 ns at the registers on port paths, and
a clock slew of at most 85 ps at typical.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, not
from the clock pin. At the slow corner, where that arrival is 1.925 ns on
clk_core in the release run of 3.0, an input budget of 4.5 ns means that the
data may reach the block's pin as late as 1.925 + 4.5 = 6.425 ns after the
clock's edge at clk_core, and an output budget of 4.0 ns means that the block
drives its pin no later than 8.333 + 1.925 - 4.0 = 6.258 ns after that edge.
At 8.333 ns the budgets leave the chip 3.83 ns of each cycle for its paths
into the block and 4.33 ns for its paths out of it. The timing views
already hold this, as their arcs start at the clock pin.

==========================  ========  ========  =========  =============================
Ports                       Clock     Input ns  Output ns  Notes
==========================  ========  ========  =========  =============================
smp_*                       clk_core  4.5
res_*                       clk_core            4.0
ring_in_*                   clk_ring  20
ring_out_*                  clk_ring            20
scan_in[i], scan_out[i]     chain's   4.5       4.0        chain 3 is on clk_ring
scan_en, test_mode          clk_core  4.5                  held by case analysis
rst_core_n, rst_ring_n      own       4.5                  at most 10 ns to the
                                                           synchronizer, no hold check
==========================  ========  ========  =========  =============================

The figures are the largest input and output delays in functional mode, and
the smallest are 0 ns. In scan shift mode every budget is 20 ns. The
constraints assume an sg13g2_buf_4 driving every input, a 10 fF load on every
output, a clock uncertainty of 0.30 ns for setup and 0.05 ns for hold, and
derates of 0.95 and 1.05 on cells and nets.

Each reset is bounded by a maximum delay of 10 ns from its pin to the first
stage of its synchronizer, with no hold check, because the synchronizer
takes any arrival. The chip must give the resets the same kind of bound. The
timing views carry them as ordinary setup arcs, which is not the same thing.

The core reset acts on a clock edge and reaches its registers through a tree
of buffers, with a short branch to the result registers. In the cycle after
it acts every result pin reaches its reset value within the 4.0 ns output
budget at slow: res_valid by 1.576 ns, res_resp by 1.005 ns, res_state by
1.441 ns and res_well by 1.198 ns with the kit's library, and by more with
sign-off's (run 30, *own script*, with the registers' clear arcs timed). In
release 2.0 12 pins of res_state and res_resp reached their reset value up
to 1.71 ns inside the budget at 10 ns, so with 2.0 the receiver must qualify
the result bus by res_valid in that cycle.

The worst port slack in functional mode of release 3.0 is below, from an
OpenSTA reading of run 30's netlist and sign-off parasitics with sign-off's
library and the functional constraints (*own script*). Sign-off itself gives
+2.176 ns for the worst output setup at slow (res_resp[20]) and +0.202 ns
for the worst output hold at fast (ring_out_data[6]); the reading's figures
differ from its by up to 0.04 ns.

==========================  ================  ===============
Ports                       Setup, slow (ns)  Hold, fast (ns)
==========================  ================  ===============
smp_*                       1.703             0.173
res_*                       2.213             0.253
ring_in_*                   28.680            0.139
ring_out_*                  28.243            0.223
scan_in                     1.710             0.169
rst_core_n (10 ns bound)    2.854
rst_ring_n (10 ns bound)    3.717
==========================  ================  ===============

The sample pins' setup slack is 1.667 ns less than 2.0's at the same budget,
because the period is.

In functional mode test_mode holds scan_out low, so its row is taken from
shift mode, where every budget is 20 ns.

A frame spends two clk_ring cycles in each slice, so a frame through 32
slices returns after 64 ring cycles plus the chip's own stages.

Configuration
-------------

The host configures each slice through the register ring. A frame is six
bytes on ring_in_data with ring_in_valid high, followed by at least one idle
cycle. A slice consumes a frame whose hop count is zero and that is not
answered, and decrements the hop count of any other unanswered frame, so a
hop count of n reaches the (n + 1)th slice downstream of the host.

After power-up:

1. Hold rst_core_n and rst_ring_n low together from power-up, each for at
   least four cycles of its own clock with that clock running, and with
   clk_core running for at least two rising edges while rst_ring_n is low
   (3.3), then release
   them in either order (3.2). With 3.1, release rst_core_n only after the
   ring reset has acted (two clk_ring edges after rst_ring_n falls), or the
   core may start a self-test or copy an undefined configuration. The
   core's input port first captures at the third rising clk_core edge with
   rst_core_n high, and samples are accepted once the first commit has
   completed (step 4). The ring accepts a frame once ring_in_valid has been low
   at the third rising clk_ring edge with rst_ring_n high or later.
2. Write every configuration word: STEP (8'h00, a step k of 1 to 10, and a
   write whose 16-bit data is outside 1 to 10 is refused), the
   twenty INIT words (8'h10 to 8'h23) and the 64 ENABLE words (8'h40 to
   8'h7F). These registers have no reset, so none may be left out.
3. Write COMMIT (8'h01, any data). COMMIT then reads busy (bit 0) for 8 clk_ring cycles
   at 3.0's functional rates (9 with 2.0's 10 ns clk_core), at any phase
   between the clocks (Granite-EME
   interface, section Commit, gives the bound for other clk_core periods),
   and after that done (bit 1) or failed (bit 2).
   While it is busy, writes to the configuration registers and to COMMIT are
   refused.
4. Read COMMIT until busy clears. On failed, which only a core reset during
   the handshake can cause, write COMMIT again.
5. Read STATUS (8'h02) if needed: bit 0 configured, bit 1 illegal repeat,
   bit 2 determinant clamp.

Until the first commit completes after power-up or after a core reset, every
sample is dropped. A later configuration is changed the same way: write the
words, then COMMIT. Samples before the core copies the new configuration run
on the old one, later samples on the new one, and no sample mixes the two.

Each reset acts on its own domain only:

===================  ======================================================================
Reset                What it does
===================  ======================================================================
rst_core_n           Samples in flight are dropped, the core's configuration copy returns
                     to its reset values (all wells disabled), the status bits clear, and
                     samples are ignored until a commit completes. The SRAM contents,
                     the ring side with its configuration registers, and the core side
                     of the self-test handshake are kept.
rst_ring_n           The frame logic, the commit handshake, both sides of the self-test
                     handshake, COMMIT's bits and the ring's view of the status clear,
                     and ring_out_valid is low. The
                     configuration registers keep their values, and the core keeps
                     running on its copy.
===================  ======================================================================

A core reset during a commit leaves COMMIT done or failed, in agreement with
the configured bit unless the reset came in the commit's last two ring
cycles, where COMMIT reads done although the core has lost its copy
(Granite-EME specification, section Commit and core reset). After a core
reset, always commit again and read STATUS. A ring reset during a commit leaves the core with the
old or the new configuration, never a mix. A frame cut by a ring reset leaves
the slice short and is dropped by every slice after it.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, which run
north to south over the full core height, 6 um wide. There are 31 VDD and 30
VSS straps at a pitch of 100.8 um, the first VDD strap centred at
x = 33.72 um and the first VSS strap at x = 84.12 um. TopMetal2 is left to the chip. The
SRAMs' VDD!, VDDARRAY! and VSS! are joined to VDD and VSS inside the block,
and there is one supply domain.

The chip is expected to run TopMetal2 straps west to east across the block,
VDD at y = 100 um and every 200 um above it, VSS 100 um above each VDD strap,
and to join them to every TopMetal1 strap of the same net that they cross.
That gives 310 feed points on VDD and 300 on VSS (10 on each strap). scripts/power_sources.py writes them from the routed DEF into
signoff/power_sources.toml, which sign-off's drop analysis feeds.

============================  ================  =======================================
Figure                        Value             Source
============================  ================  =======================================
power, workload window        202.83 mW         release run (run 43), typical corner
of which the SRAMs            102.55 mW         release run (run 43)
supply current at 1.20 V      169.0 mA          from the power above
current per feed point        0.55 mA VDD,      the current above shared evenly (an
                              0.56 mA VSS       average, not a sign-off figure)
static drop, VDD              0.085% (1.02 mV)  release run (run 43)
static drop, VSS              0.083% (0.99 mV)  release run (run 43)
============================  ================  =======================================

The block's share of the static drop is 3% per rail, counted from the
TopMetal2 crossings to the cells with those crossings held at the ideal
supply. The block keeps to it with a wide margin today, but a later layout
may use all of it, so the chip must budget its own grid's drop, from the pads
to the crossings, on top: of a chip limit of L% per rail, L - 3% is left for
the chip's grid.

Memory test
-----------

Each slice tests its ten macros on its own, started and read through the
register ring (Granite-EME interface, section Memory self-test). A test of
the whole chip:

1. After power-up and the resets (section Configuration, step 1), write
   MBIST (8'h03, any data) of every slice, with hop counts 0 to 31. The 32
   frames take 224 ring cycles (11.2 us) and the slices test in parallel.
2. Wait at least 12,314 clk_core cycles plus about ten ring cycles (103 us at
   120 MHz, 124 us at 100 MHz), then read MBIST of each slice until busy
   (bit 0) is clear and done (bit 1) is set.
3. Bit 2 (fail) clear means all ten macros of that slice passed. If it is
   set, MBIST_FAIL (8'h04) gives the failing macros: bit m is macro m, the lo
   macro of state m / 2 for an even m and the hi macro for an odd one.
   MBIST_ADDRESS (8'h05) and MBIST_FIRST (8'h06) give the first failure's
   word, macro, March element and data background, for diagnosis. From
   3.3 no functional sequence sets bit 3 (aborted). With 3.1 and 3.2 it
   means that a core reset took the result away: start the test again.
4. Write the configuration if it was never written, commit, and restart
   every well on its first sample (smp_restart), because the test left
   64'h5555_5555_5555_5555 in every record.

The test finds stuck-at, transition and address decoder faults and coupling
between neighbouring addresses and between neighbouring bits of a word. It
does not find retention faults, since it has no pause, nor coupling between
bits of a word at an even distance (Granite-EME specification, section
Memory self-test, Faults detected and missed). Samples that arrive during
the test are dropped, and writes to the configuration registers and COMMIT
are refused while it runs.

During the test every macro is read and written in most cycles. By our own
estimate from the macros' access energies (not a sign-off figure), a slice
draws about 135 mW on average over the test at 120 MHz, and up to about
155 mW in its read-and-write elements, against 200 mW under the workload.

From 3.2 sign-off measures the read-and-write elements directly: its power
and drop checks run on a second configuration
(signoff/granite_eme_selftest.toml) whose workload is the bench's
workload run, which starts with the self-test after power-up, and whose
window is M1 to M4 of the solid background (34.2 us, from the FIGURE lines
mbist_rw_start_ns and mbist_rw_end_ns). The figures are from the release
run of 3.3 (run 43), at the typical corner.

============================  ================  =======================================
Figure                        Value             Source
============================  ================  =======================================
power, read-and-write         141.4 mW          sign-off power, self-test configuration
elements of the self-test
of which the SRAMs            128.5 mW          the same
static drop, VDD              0.048% (0.57 mV)  sign-off ir, the same feed points
static drop, VSS              0.038% (0.46 mV)  the same
DC current density            worst 10.0% of    own check on that drop analysis
                              the limit         (VDD Metal1)
32 slices tested at once      4.53 W            32 times the power above
============================  ================  =======================================

Sign-off's figure is 9% below our estimate for these elements, and the
drop stays under that of the workload (0.130% on VSS), because the lanes'
clock gates stay closed during the test. A chip that tests all 32 slices at
once draws about 4.5 W for about 103 us.

Test
----

The block has full scan with eight chains, which never mix clocks. scan_in[i]
feeds chain i and scan_out[i] ends it. The lengths are those that the
placement writes into build/layout/scan_chains.txt. The 38 spare flops join
no chain. The chain lengths are 3.3's (run 43), where the scan shift check
passed on all eight chains of the final netlist. The scan shift check of the release run of 3.0 (run 30, *own
script*) passed on all eight chains of the final netlist. In 1.x chain 4 was
the clk_ring chain.

=====  ========  ======
Chain  Clock     Length
=====  ========  ======
0      clk_core  1666
1      clk_core  1667
2      clk_core  1666
3      clk_ring  1449
4      clk_core  1667
5      clk_core  1666
6      clk_core  1667
7      clk_core  1667
=====  ========  ======

=====  =================================  ===================  ======================
Mode   Clocks                             scan_en, test_mode   rst_core_n, rst_ring_n
=====  =================================  ===================  ======================
func   clk_core 8.333 ns, clk_ring 50 ns  0                    used
shift  both 50 ns (20 MHz)                1                    held high
=====  =================================  ===================  ======================

test_mode bypasses the reset synchronizers and opens every clock gate. Both
resets must be held inactive (high) while the chains shift, because with
test_mode at 1 a reset reaches every flop directly. In shift mode every port
budget is 20 ns, and the shift constraints are granite_eme_shift.sdc. The
release run of 3.0 (run 30) met shift mode at every corner, with a setup
slack of at least 8.324 ns and a hold slack of at least 0.118 ns.
