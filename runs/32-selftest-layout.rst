Run 32: layout trials of release 3.1
====================================

``make gds`` in main's checkout, 8 threads, one build folder, on the RTL of
the memory self-test as it grew (commits a959d4f to 32ce1dd), each trial
judged at the clock-tree stage and at global route before detailed routing.
Timing here is the layout's own, with the kit's library at slow, and the
reset assertion check (``make check-reset-assertion``) was run on each
routed trial. Run 30 is release 3.0 for comparison.

=====  ============================  ========  ==========  ==========  ===========================
Trial  Change                        Cells     Clock tree  Overflow    Routed, after repair
=====  ============================  ========  ==========  ==========  ===========================
30     release 3.0                   110,975   +0.034      0           +0.080 (final +0.091)
A      self-test RTL, flow of 3.0    111,543   +0.155      1 edge      not routed
B      A, placement aimed at 80%     111,543   -0.377      1 edge      not routed
C      A, pin channels derated less  111,543   +0.155      8 edges     not routed
D      addresses chosen in u_input   111,543   +0.155      1 edge      not routed
E      D, Metal3 derated by 0.45     111,543   +0.155      0           +0.129, reset check fails
F      E, enables ORed               112,817   n/a         0           +0.102, reset check fails
G      F, select without reset pin   111,631   n/a         0           +0.059, all checks pass
=====  ============================  ========  ==========  ==========  ===========================

Trial A overflowed on one Metal3 edge, one track over, in bank 4 hi's pin
channel at its west end (1,836 to 1,843 um, 1,166 to 1,174 um), where the
channel meets the crossroads. The nets there were lane 4's update record on
its way to the write data pins and bank 4's address and tie nets. It is the
place where run 26's trial B overflowed before the placer's target went to
85%.

Trial B aimed the placer at 80%. Global routing then overflowed on one
Metal4 edge in the north gap between the pairs, and the clock tree's SRAM
taps came out wrong: bank 0 lo was clocked at 2.636 ns, 0.13 ns after its
read registers instead of 0.6 ns before, and its read path failed by
0.377 ns. The taps are chosen by an estimate of 0.15 ns a buffer, which this
placement missed by 0.7 ns on one chain. Trial A's taps were within 0.1 ns
of their aim, so the target stayed at 85%.

Trial C gave Metal3 a region adjustment of 0.3 inside the pin channels,
meant as a smaller derate where no cell stands. The router applies a region
adjustment on top of the layer's, so Metal3 lost capacity (576,352 to
556,266) and eight edges overflowed at both crossroads ends of bank 4's
channels. It was dropped.

Trial D chose the test's addresses and enables in the input port instead of
in each wrapper. Synthesis gave the same netlist cell for cell: flat
synthesis had already merged the ten equal sets of multiplexers. The RTL was
kept in that form because it says what the netlist holds.

Trial E derated Metal3 by 0.45 instead of 0.5 everywhere. Global routing
had no overflow (tightest 96%), and detailed routing, the routed repair and
the GDS followed. The reset assertion check then failed:

::

   FAIL kit: SRAM write enables: slack -0.121 ns at u_bank[1].bank.hi.macro/B_MEN

The path ran from the core reset tree through the clear of u_mbist's select,
a net of 342 multiplexer inputs, the enable multiplexer and eight repair
inverters to the pin, 2.7 ns behind the select's clock launch that repair
works to. Trial F added the test's enables to the function's instead of
choosing them (the function neither reads nor writes while the test owns the
macros), which took the select off the enables, and the check then failed on
the data:

::

   FAIL kit: SRAM write address and data: slack -0.226 ns at u_bank[3].bank.hi.macro/B_DIN[17]

Trial G gave the select no reset pin: it follows the running bit one edge
later on the free clock, so a core reset turns the multiplexers on a normal
timed path at the next edge, after the enables are already low. Every check
passed:

::

   PASS slow setup    worst   0.059 ns, 0 failing endpoints
   PASS fast hold     worst   0.086 ns, 0 failing endpoints
   PASS kit: core reset tree: 1997 reset pins, 1.395 to 2.275 ns after the synchronizer's clock pin
   PASS kit: SRAM read enables: 20 paths, worst slack 1.018 ns at u_bank[1].bank.hi.macro/A_MEN
   PASS kit: SRAM write address and data: 420 paths, worst slack 0.274 ns at u_bank[3].bank.hi.macro/B_DIN[17]
   PASS kit: SRAM write enables: 20 paths, worst slack 0.196 ns at u_bank[1].bank.hi.macro/B_MEN

No trial had a failing setup endpoint after the routed repair. The paths
that the entry point lengthens (section Memory self-test, Entry point) kept
their slack: the write data B_DIN had the tightest of them, and the reset
check's data class passes on trial G with 0.274 ns. The cell counts move by
up to 1,300 between trials whose RTL differs by a few gates, because
synthesis restructures the whole flat netlist. The registers stay 13,124 in
all of them, against 3.0's 12,937: 212 for the self-test less det_p4's 25
unread bits. Cells are synthesis's count, as in its log.

Not run on these trials: sign-off, and the bench with the self-test, which
was being written.
