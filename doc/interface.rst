Granite-EME interface
=====================

This is what the slice shows at its ports and in its ring registers. It is
written to verify from. The arithmetic behind each result is in the
Granite-EME specification, sections Record formats and Per-sample
arithmetic.

It describes release 3.3. Release 3.1 added the memory self-test (section Memory
self-test) and otherwise behaves exactly as 3.0, 2.0 and 1.3 at their own
clock rates. Release 3.0 and earlier have no self-test, and a read or write of
addresses 8'h03 to 8'h06 is refused there. In releases 3.1 and 3.2 a core
reset just after a self-test ends can run the test again unseen by the ring
(section Memory self-test), and release 3.1 needs the core reset to end after
the ring reset has acted at power-up (section Resets). Releases 1.1 and 1.2 differ in one point: a restart within 1
to 7 cycles of an earlier sample of its well sets the illegal-repeat bit of
STATUS (section Status). Release 1.0 also sends no result for a sample of a
disabled well (section Disabled wells).

Ports
-----

Every data port is registered at its edge, with no logic between the pin and
the flop. Input budgets count from the mean clock arrival at the registers.

==============  ===  =====  ========  =====  =========================================================
Port            Dir  Width  Clock     Edge   Meaning
==============  ===  =====  ========  =====  =========================================================
clk_core        in   1                west   core clock, 120 MHz (100 MHz before release 3.0)
rst_core_n      in   1                west   core reset, active low
smp_valid       in   1      clk_core  west   a sample is present this cycle
smp_well        in   10     clk_core  west   well index
smp_x0, smp_x1  in   14     clk_core  west   channel intensities, unsigned
smp_restart     in   1      clk_core  west   start this well from the initial records
res_valid       out  1      clk_core  east   a result is present this cycle
res_well        out  10     clk_core  east   well index of the result
res_state       out  3      clk_core  east   winning state, 0 to 4, or 7 (no call) for a disabled well
res_resp        out  40     clk_core  east   responsibility of state s in bits 8s+7 to 8s, 255 for 1.0
clk_ring        in   1                north  ring clock, 20 MHz
rst_ring_n      in   1                north  ring reset, active low
ring_in_valid   in   1      clk_ring  north  a ring byte is present
ring_in_data    in   8      clk_ring  north  ring byte from the previous slice
ring_out_valid  out  1      clk_ring  north  a ring byte is present
ring_out_data   out  8      clk_ring  north  ring byte to the next slice, 0 when ring_out_valid is low
scan_en         in   1                south  scan shift enable, 0 in functional mode
test_mode       in   1                south  test mode, 0 in functional mode
scan_in         in   8                south  scan chain inputs
scan_out        out  8                south  scan chain outputs
==============  ===  =====  ========  =====  =========================================================

Timing budgets: smp\_ inputs 4.5 ns, res\_ outputs 4.0 ns, ring\_ inputs and
outputs 20 ns, with a sg13g2_buf_4 driver and a 10 fF load.

Sample stream
-------------

The stream never waits. A sample on the pins in cycle c (smp_valid high at
the clk_core edge that ends cycle c) is accepted when the slice is configured
at its second edge (P1). Every accepted sample gives exactly one result on the
east pins in cycle c + 11, unless a core reset falls while it is in flight.
The result fields keep their last value while res_valid is low, and are zero
after a core reset. res_valid is never high for a sample that was not
accepted.

=========================================  =========  ==================================
Sample                                     res_valid  res_state in cycle c + 11
=========================================  =========  ==================================
accepted, well enabled                     1          winning state, 0 to 4
accepted, well disabled                    1          7 (no call)
dropped (slice not configured at P1)       0          unchanged
in flight at a core reset                  0          zero, from the reset
=========================================  =========  ==================================

res_well and res_resp are the same in both accepted rows: the well index and
the responsibilities as computed. Whether a well counts as enabled or
disabled is decided by the configuration in force at the sample's second edge
(P1), also when a commit enables or disables the well while its samples are
in flight.

The step k, the well enable and the initial records that a sample uses are
those of the configuration in force at its second edge (P1). A sample with
smp_restart set runs on the initial records of all five states. Otherwise it
runs on the record that the last sample of its well left.

Repeats of one well
~~~~~~~~~~~~~~~~~~~

A well may repeat after 8 cycles or more without a stall. Sample B follows
sample A of the same well by d cycles.

=========  ==================================================================
d          Outcome for B
=========  ==================================================================
1 to 7     outside the contract unless B restarts. B runs on the record as the
           memory holds it at B's second edge, which does not include A's
           update. A's update is lost, B's write-back wins, and the
           illegal-repeat status bit is set. B's result is still sent. When B
           has smp_restart set, B runs on the initial records, its write-back
           replaces A's as a restart asks, and from release 1.3 the bit is not
           set (releases 1.0 to 1.2 set it).
8, 9, 10   B runs on A's updated record in its wide format (the variances and
           the cross term not yet rounded to their float codes).
11 and up  B runs on A's updated record as stored (encoded).
=========  ==================================================================

When several earlier samples of the well lie at 8, 9 or 10 cycles, B takes
the youngest of them. When B has smp_restart set, B takes the initial records
whatever lies ahead of it. Whether A itself was a restart makes no
difference to B, so a plain B at 1 to 7 cycles after a restart sets the bit,
also when a match at 8 to 10 is forwarded to it.

Disabled wells
~~~~~~~~~~~~~~

A disabled well is read, updated and written back like any other, and each of
its accepted samples gives a result with res_state 7 (no call). res_well and
res_resp are sent as computed, so the basecaller can count the well's samples
and tell a disabled well's sample from a dropped one. A well that is enabled
by a commit continues from the record that its disabled samples left, and a
restart on a disabled well takes effect.

The enable that counts is the one in the configuration in force at the
sample's second edge (P1). A commit that enables a well turns its results
from state 7 to a winning state from the first sample whose second edge
follows the copy, and a commit that disables it does the reverse. Samples
already past their second edge keep the enable they captured.

In release 1.0 a sample of a disabled well gives no result at all: res_valid
stays low in cycle c + 11 and the result fields keep their last value. The
record is updated in the same way in every release, so a chip team that
verifies 1.0 counts results only for enabled wells.

Before the first commit
~~~~~~~~~~~~~~~~~~~~~~~

Until a commit has completed after power-up or after a core reset, the slice
is not configured and every sample is dropped at its second edge: no result,
no update and no write-back. The records kept in the memories are therefore
not touched by samples that arrive during a core reset's recovery.

Memory ports
~~~~~~~~~~~~

Each macro has a read port (A) and a write port (B). A sample's read is not
issued when it takes a forwarded or an initial record, so the two ports of a
macro never meet on one address in one cycle. In particular, at d = 10 the
write of A and the read that B would have issued fall on the same edge, and
the read is suppressed. An assertion in the memory wrapper checks this in
every simulation.

Register ring
-------------

Frames, their bytes and the register map are given in the specification,
section Register ring. The outcomes that a host sees are listed here.

=============================================  ===================================================
Frame                                          Leaves the slice as
=============================================  ===================================================
unanswered, hop count 0, read of a listed      answered, accepted, bytes 3 and 4 hold the value
register
unanswered, hop count 0, write accepted        answered, accepted, data unchanged; applied after
                                               the frame ends
unanswered, hop count 0, refused (unlisted     answered, refused, data unchanged; nothing applied
address, STEP data outside 1 to 10, any
write while busy, unknown command)
unanswered, hop count n > 0                    unanswered, hop count n - 1, otherwise unchanged
answered                                       unchanged
shorter or longer than six bytes               with the edits above, never applied
=============================================  ===================================================

A frame leaves the slice two clk_ring cycles after it enters. A write of STEP
whose 16-bit data is outside 1 to 10 is refused. A write whose byte 5 is on
ring_in in cycle k is refused when a commit or a test is busy after edge k,
the edge that the busy window of a read uses (section Commit).

Commit
~~~~~~

A write to COMMIT (any data) starts a commit. COMMIT reads busy until the handshake with
the core has ended, and then done when the core holds the new configuration
(configured bit 1), or failed when it does not. A failed commit can only
follow a core reset during the handshake. The host then commits again.

At the clock rates of releases 1.0 to 2.0 (clk_core 10 ns, clk_ring 50 ns),
COMMIT reads busy for 9 clk_ring cycles at every phase between the two
clocks: the bound on the busy window is 9 to 9 there. At release 3.0's
8.333 ns the bound is 8 to 8, with the exception on silicon given below, and
the counting is the same with 8 in place of 9. We count ring cycles from the idle cycle
that ends the COMMIT write frame on ring_in (cycle 0). A read of COMMIT whose
byte 4 is on ring_in in cycles 1 to 9 returns busy, and one whose byte 4
arrives in cycle 10 or later returns done or failed. Inside the slice, busy
is set at the edge at which the write takes effect (the end of cycle 1) and
clears at the ninth clk_ring edge after it. With the one idle cycle that
must separate frames, the earliest read has its byte 4 in cycle 5. The count
holds while clk_core runs out of reset through the handshake. A core reset
during the handshake lengthens it.

The window comes from the handshake's two-flop synchronizers in both
directions, so it depends on the clk_core period T_core. For any phase,
COMMIT reads busy for N clk_ring cycles with

.. code-block:: text

   8 + floor(5 T_core / 50 ns) + floor(2 T_core / 50 ns)  <=  N
   N  <=  8 + floor(6 T_core / 50 ns) + floor(3 T_core / 50 ns)

(Granite-EME specification, section Commit, Busy window).

===================================  ====================================
T_core                               COMMIT reads busy for
===================================  ====================================
below 50/6 ns (8.333 ns included)    8 cycles, at every phase
50/6 ns to below 10 ns               8 or 9 cycles, depending on the phase
10 ns to below 50/3 ns (16.67 ns)    9 cycles, at every phase
===================================  ====================================

A host that may run clk_core faster than 10 ns reads COMMIT until busy
clears rather than timing it. On silicon the crossings' path delays can add
one cycle at some phases where T_core lies just below a step of the table:
8.333 ns is 0.3 ps below 50/6 ns, so a commit there may also read busy for 9
cycles. At 10 ns the delays, within their 10 ns limits, keep the count at 9
at every phase on silicon too. The handshake is the same in releases 1.0 to
3.0, so the count and its bound hold for all of them.

A core reset that overlaps a commit changes both the count and the outcome.
If the reset reaches the core before the core's acknowledge reaches the
ring, the ring keeps the request up and the core copies once it runs again,
so COMMIT reads done, at the latest 8 ring cycles after the first ring edge
that follows the core's first edge out of reset (at 8.333 to 10 ns). If it
comes later, COMMIT reads failed, or done where the core left reset early
enough to copy a second time, no later than cycle N max + 1 and possibly
earlier than N min. A reset in the commit's last two ring cycles comes after
the ring has read the configured bit, so COMMIT reads done while the core
has lost the configuration. The exact edges are in the Granite-EME
specification, section Commit and core reset. A host that resets the core
commits again after the reset and reads STATUS to see whether the core is
configured.

A commit that reaches the core while a self-test runs, which can only
happen after a ring reset during the test, reads failed (section Memory
self-test).

Samples that reach their second edge before the core copies the new
configuration run on the old one, and later samples run on the new one. A
sample never mixes the two, and no sample runs on the old configuration after
one has run on the new.

Status
~~~~~~

=================  =====================================================================
STATUS bit         Set by, cleared by
=================  =====================================================================
0 configured       set when the core has copied a configuration, cleared by a core reset
1 illegal repeat   set by a sample without smp_restart that repeats its well within 1 to 7
                   cycles, cleared by a commit, a self-test or a core reset. In releases 1.0
                   to 1.2 a restart within 1 to 7 cycles sets it too.
2 clamp            set when a lane drops the cross term (normalized determinant below
                   1/16), cleared by a commit, a self-test or a core reset
=================  =====================================================================

Bit 1 is set at the edge after the repeating sample's P1 edge, and bit 2 at
the edge after the P6 edge of the sample whose lane drops the cross term. A
set on the edge that clears the bits (a commit's c + 2, a self-test's s + 11)
is kept. The bits reach the ring through synchronizers. A read whose byte 4
is on ring_in in cycle k shows each bit as the core held it at ring edge
k - 1.

Resets
------

=============================  ===================================================================
Event                          Outcome
=============================  ===================================================================
core reset alone               samples in flight are dropped (no result, no write-back), the core
                               configuration copy returns to reset values (all wells disabled),
                               the status bits clear, and samples are ignored until the next
                               commit completes. The memories and the ring side, including its
                               configuration registers, are kept. The ring keeps running.
ring reset alone               the ring's frame logic and handshake clear, COMMIT and the ring's
                               view of the status clear, ring_out_valid is low, and the
                               configuration registers keep their values. The core keeps
                               running on its copy, and samples keep flowing.
core reset during a commit     a commit requested while the core is in reset completes when the
                               reset ends. One that overlaps the start of the reset ends done
                               or failed (section Commit), and the configured bit in STATUS
                               agrees with it unless the reset came in the commit's last two
                               ring cycles.
ring reset during a commit     the core ends with the old or the new configuration, never a mix.
power-up, either order (3.2)   both resets low together, released in either order: no self-test
                               starts and no configuration is copied until the host writes MBIST
                               or COMMIT after the ring's release. The first COMMIT reads done,
                               the first MBIST runs the whole test, and samples are ignored until
                               the first commit completes.
=============================  ===================================================================

Each reset must stay low for at least four cycles of its own clock, with the
clock running, and rst_ring_n must never pulse low for less than that.
rst_ring_n also resets the core side of the self-test handshake on clk_core
(from release 3.3), so clk_core must run for at least two rising edges while
rst_ring_n is low, at power-up too. At
power-up the chip holds both resets low together and may release them in
either order, at any distance, also when clk_ring starts long after clk_core
(from release 3.2). The slice then starts no self-test and copies no
configuration until the host writes MBIST or COMMIT, and ignores every sample
until the first commit. Release 3.1 needs the core reset to end after the
ring reset has acted (the second rising clk_ring edge with rst_ring_n low).
There, until the ring's reset has acted, its requests to the core are
undefined, and a core that leaves reset earlier may start a self-test, or
copy an undefined configuration and take samples as if configured. Count the
rising edges of the clock from the first one at which the reset input is
high (edge 1). The logic is out of reset after
edge 2. For the core, edge 3 is the first edge at which the input port
captures, and samples are accepted once a commit has completed, the first
at the commit's edge c + 2 (Granite-EME specification, section Commit). For
the ring, ring_in_valid low at edge 3 or later arms the framer, and a frame
whose first byte is captured at the next edge is accepted. Bytes that arrive
before the framer is armed do not leave the slice. A frame
that was cut by the reset leaves the slice short (or not at all) and is
dropped by every slice after it.

Memory self-test
----------------

A write to MBIST runs March C- with a solid and a checkerboard background
over every address of the ten macros, at clk_core, and reports a fail bit
for each macro and the first failure. The algorithm, the faults it finds and
misses, and the exact cycles are in the Granite-EME specification, section
Memory self-test. The test overwrites every record, so after it the chip must
commit again and the front end must send each well's first sample with
smp_restart, as after power-up. A test that stopped before its end leaves the
records undefined, with the same rule.

=============  ==============  ======  ===================================================
Address        Name            Access  Contents
=============  ==============  ======  ===================================================
8'h03          MBIST           r/w     a write (any data) starts the test; a read returns
                                       bit 0 busy, bit 1 done, bit 2 fail (a fail bit set),
                                       bit 3 aborted
8'h04          MBIST_FAIL      r       bits 9:0, fail bit of macro m in bit m
8'h05          MBIST_ADDRESS   r       bits 9:0, address of the first failure
8'h06          MBIST_FIRST     r       bits 3:0 macro, bits 6:4 element (1 to 5), bit 7
                                       background of the first failure
=============  ==============  ======  ===================================================

Macro m is the lo macro of state m / 2 for an even m and the hi macro for an
odd m, so bit 2s of MBIST_FAIL covers bits 31:0 of state s's records and bit
2s + 1 bits 63:32. A write to MBIST clears done, fail, aborted and the three
result registers, which read 0 while the test is busy, after a ring reset,
after an aborted test, and (MBIST_ADDRESS, MBIST_FIRST) when no fail bit is
set. Writes to 8'h04 to 8'h06 are refused. Aborted means that the ring found
no completed test to copy. No functional sequence sets it from release 3.3,
and in 3.1 and 3.2 only a core reset just after the test's end did.

The test takes 12,314 clk_core cycles from the edge at which the core sees
the request, 102.6 us at 120 MHz and 123.1 us at 100 MHz. MBIST reads busy
from the write for about 2,058 ring cycles at 120 MHz and 2,469 at 100 MHz
(the Granite-EME specification, section Memory self-test, Control, gives the
edges), and the host polls it until busy clears.

=============================================  =========================================================
Event                                          Outcome
=============================================  =========================================================
samples on the pins when the test starts       those already past their second edge (P1) when the core
                                               sees the request give their results and write back
samples during and after the test              dropped, no result, until a commit completes
after the test                                 the core is unconfigured, STATUS reads 0, every record
                                               of every well is 64'h5555_5555_5555_5555; a well sampled
                                               first without smp_restart runs on that record, whose
                                               determinant is zero, so the lanes drop the cross term
                                               and the clamp bit of STATUS is set
MBIST write while a commit or test is busy     refused
COMMIT or configuration write during the test  refused
core reset during the test                     the test stops, and starts again from its beginning when
                                               the reset ends; MBIST reads done with that run's result
core reset just after the test ends            done with the test's result, and the test does not run
                                               again; a COMMIT written once MBIST reads done reads done
ring reset during the test                     MBIST and its results read 0; the core finishes the test
                                               and is left unconfigured; a new start written while that
                                               test runs is answered by it. A core reset after the ring
                                               reset stops the test for good
scan_en or test_mode raised during the test    result and memory contents undefined; after both fall,
                                               reset both domains and start again
=============================================  =========================================================

Test mode
---------

In scan shift both clocks run at 50 ns with scan_en and test_mode at 1.
test_mode bypasses the reset synchronizers and opens every clock gate. The
eight chains run from scan_in[i] to scan_out[i], each within one clock
domain.
