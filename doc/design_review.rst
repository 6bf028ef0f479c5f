Granite-EME design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. A second set of
cases (DR-15 to DR-19) was found later by reading the plan and the
requirements. DR-20 to DR-24 come from a read of the implementation before
release 1.0, and DR-25 to DR-27 from a read of release 1.0 and of the change
of release 1.1. DR-28 to DR-35 come from a review of the power recovery plan
of release 1.2 (specification, section Power recovery) by a reviewer who had
only the requirements and that section. DR-36 and DR-37 come from a read of
release 1.2 and the trial of 1.3, and DR-38 from a read of release 1.3.
DR-39 to DR-54 come from a review of the plan of release 2.0 (specification,
section Compact derivative) by a reviewer who had only the requirements and
that section, made after the first floorplan trials and before the layout
was signed off. DR-55 comes from a read of release 2.0, DR-56 and DR-57 from the
derivation of COMMIT under a core reset, DR-58 records the bench of the
speed grade, and DR-59 comes from the timing trial of 2.0 at 8.333 ns.
DR-60 to DR-69 come from a review of the plan of release 3.0 (specification,
section Speed grade) by a reviewer who had only the requirements and that
section, made after run 26's first trials and before the release layout.
DR-70 and DR-71 come from a read of release 2.0 at 8.333 ns, and DR-72 and
DR-73 from the release runs of 3.0. ST-1 to ST-5 come from a read of the
work order of release 3.1 (the memory self-test) against the requirements
and the plan, and ST-6 to ST-12 from a review of the specification's section
Memory self-test by a reviewer who had only the requirements, the interface
and that section, before the RTL was written. ST-13 comes from the first
sign-off attempt of 3.1, and DR-74 to DR-76 from the three own checks that
release run 34 of 3.1 left open. PG-1 to PG-5 come from a read of the work
order of release 3.2 (the power-up order) against the requirements and the
plan, and PG-6 to PG-11 from a review of the specification's section Release
3.2 ECO by a reviewer who had only the requirements, the interface and that
section, before the ECO script was written. DR-77 to DR-79 record what the
plan of 3.2 found in 3.1. DR-80 to DR-85 come from a read of release 3.2
against the requirements and its documents, and DR-86 and DR-87 from the
layout of 3.3 (run 42). Rows that name ``make eco`` or ``make
test-eco-bench`` refer to commit b50204f; from 3.3, ``make
test-power-up-bench`` shows the power-up runs failing without the gate. Each row gives
the failing case, its severity, the fix, and the bench run (``+test=NAME``)
or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Well 5 disabled when sample A is captured, enabled by a commit, then
       sample B of well 5 eight cycles later: a stale tracker entry forwarded
       another well's record into well 5.
     - serious
     - The enable gates only the result. Tracker, forwarding and write-back
       follow the valid bit alone.
     - ``enables``
   * - DR-2
     - An 8-bit weight at k = 8 falls to 0 under truncation and freezes under
       round-to-nearest. A linear variance field cannot hold a baseline of a
       few tens next to an outlier's 62,000.
     - serious
     - Dithered rounding from per-lane LFSRs that the model reproduces.
       Float-coded variances, decoded before the mux and encoded after P10.
     - model convergence run at k = 4, 6, 8; ``workload``
   * - DR-3
     - A dark channel drives its variance to 0 and the determinant to -225.
       k = 0 writes a rank-one covariance.
     - serious
     - Every field saturates. k is 1 to 10 and the ring refuses other values.
       VAR_MIN floor after the mux. Cross term dropped below a normalized
       determinant of 1/16, with a status bit.
     - ``extreme``
   * - DR-4
     - A write with hop count 5 was applied by slice 5 and by every slice
       after it.
     - serious
     - Every consumed frame leaves answered, with an accepted bit. An input
       and an output register in each slice.
     - ``ring``
   * - DR-5
     - A ring reset in mid-frame misframed the slice and every slice after it.
     - serious
     - Idle cycle between frames. The framer restarts on idle and never
       applies a short or long frame. ring_out_valid low in reset. A slice
       accepts only after it has seen an idle cycle.
     - ``ring_reset``
   * - DR-6
     - A core reset during the commit handshake cleared the copy after the
       ring had already counted the commit as done.
     - serious
     - A configured bit, set by a copy and cleared by a core reset, read by
       the ring after the handshake. COMMIT reports done or failed.
     - ``core_reset``
   * - DR-7
     - The lanes' 15 multiplies need about 28,000 cells against 18,600
       planned.
     - serious
     - Lane widths stated with their ranges. The lanes multiply 5-bit
       float mantissas instead of full variances. The planned size is
       corrected with the synthesized counts.
     - trial synthesis of one lane of each kind, census after placement
   * - DR-8
     - About 11,200 tie and tree cells were in no budget line.
     - serious
     - Ties shared at a fanout of 8 or less. Cells budgeted by kind after
       placement.
     - census after synthesis and placement
   * - DR-9
     - Samples in flight at a commit could mix old and new configuration.
     - minor
     - Enables and k copied at edge c and carried from P1. Initial records
       copied at c + 2.
     - ``commit``
   * - DR-10
     - Read and write of one address on one edge at a repeat of 10 cycles.
     - minor
     - The read is not issued when the record is forwarded or initial.
     - wrapper assertion, live in every run
   * - DR-11
     - The latency at the pins is 11 cycles, not 10.
     - minor
     - The plan states 11 cycles, and no stage may be added.
     - latency checked on every sample in every run
   * - DR-12
     - Eight chains within 10% of each other cannot be built without mixing
       clocks.
     - minor
     - Chains balanced within 10% inside each domain, shared by flop count.
     - floorplan and scan check in CI
   * - DR-13
     - Configuration registers have no reset, so unwritten enable words
       enable random wells.
     - minor
     - Every configuration word must be written before the first commit.
     - ``ring`` writes every word first; four-state simulation after reset
   * - DR-14
     - P10 estimated within 0.3 ns of zero slack.
     - minor
     - The step shift moves ahead of P10, and r is registered beside each
       update lane.
     - placed timing at the slow corner
   * - DR-15
     - A weight decays to 0 while its dye is absent, and log(0) keeps it at 0
       when the dye returns.
     - serious
     - WEIGHT_MIN = 2/128 as lower limit of the update and as floor after the
       mux, so initial records are covered too.
     - ``weight``
   * - DR-16
     - Encoding after P10 truncates or rounds the small variance updates that
       the dither was meant to keep.
     - serious
     - The encoder rounds with its own dither at the stored step. Repeats at
       8 to 10 cycles use the wide record, and the model follows the spacing.
     - ``workload``, ``random``
   * - DR-17
     - After a core reset, samples update kept records with the reset
       configuration until the host commits again.
     - serious
     - While not configured, samples are dropped at P1, with no write-back.
     - ``core_reset``
   * - DR-18
     - Forwarded and initial records bypassed the variance floor, so a dark
       channel at 8-cycle repeats reached a zero determinant.
     - serious
     - The floors act after the mux, on every source.
     - ``extreme`` (dark channel with eight wells rotating at 8 cycles)
   * - DR-19
     - An asynchronous ring reset just before a write edge could open the
       wrong configuration word's clock gate.
     - serious
     - Both resets are synchronized on both edges and must last four cycles.
     - ``ring_reset``
   * - DR-20
     - In the scan-inserted netlist scan_out was unknown after reset in
       functional mode, because each chain ends on a flop without reset, and
       the reset X check ran only on the synthesized netlist.
     - serious
     - scan_out[i] goes through an AND with test_mode at the stitch. The reset
       X check runs on the scan-inserted netlist in CI and on the final
       netlist in make signoff.
     - ``make check-xprop`` (fails on run 06's netlist, 8 bits unknown)
   * - DR-21
     - Three mutants of the commit handshake survived, since no test timed how
       long COMMIT reads busy.
     - minor
     - Granite-EME interface states the busy time, and the testbench checks it to
       the cycle on every commit.
     - ``commit``, ``ring``, mutants
   * - DR-22
     - The lanes' range assertions fired on an all-ones start, before the
       reset had acted.
     - minor
     - They are off until the lane's reset has been low and while it is low,
       and hold from the first edge after it ends.
     - ``make ones-start`` (fails with the gating removed)
   * - DR-23
     - Hold at the fast corner passed by +0.04 to +0.06 ns, with 3,953 hold
       buffers.
     - minor
     - The tree's skew limit fell to 0.05 ns, and the chains are reordered
       along the tree's leaves: 3,311 hold buffers became 1,391.
     - ``make hold-census``; runs 07 and 08
   * - DR-24
     - The kit's extra DRC rules last ran on the layout of run 05.
     - minor
     - They ran once on the closure layout, in a run of their own.
     - ``make drc-extra``; run 08
   * - DR-25
     - ``make signoff`` ran the sign-off command with ``--record``, so its
       record check wrote runs/signoff.csv in place of comparing with it, and
       a rebuild whose figures drifted by more than 2% still passed.
     - minor
     - ``make signoff`` compares with the committed record. ``make record``
       writes the file after a deliberate change, and it is committed then.
     - release run of 1.1 (run 11), record check of both configurations
   * - DR-26
     - The release run of 1.0 ran the sign-off command without
       ``--release``, so the release bars were never applied.
     - minor
     - ``make signoff`` runs the sign-off command with ``--release``, at
       1.1's commit for both configurations, 1.0's and the ECO's.
     - release run of 1.1 (run 11)
   * - DR-27
     - Release 1.1 changes what a disabled well's sample gives, and the 1.0
       bench would pass an ECO that sent no result or the winner for it.
     - minor
     - The testbench and the reference model expect a state-7 result for
       every accepted sample of a disabled well. The bench is seen to fail
       on the result stage of 1.0.
     - ``enables``, ``commit``, ``core_reset``, ``random``;
       ``make test-bench-no-call``
   * - DR-28
     - The plan said the slot count needs no reset. Without one the count is
       unknown after reset in a four-state simulation and stays so, and every
       record written after a well's first sample is unknown.
     - serious
     - The count is reset with the core reset, and the plan says why.
     - ``make check-xprop``; bench on RTL and netlists (``make
       netlist-latency``)
   * - DR-29
     - The 38 spare flops have no clock and join no chain, so timing and the
       full-scan checks see unclocked, unchained registers, and a loose waiver
       would hide a real register that lost its clock or chain.
     - moderate
     - Spares are named spare_*, and the scan swap and stitching skip that
       name alone. With clock and data tied and outputs open, sign-off's
       structure and logic checks report nothing for them, so no waiver is
       needed, and an unclocked functional register would still fail there.
       Every chain is shifted through.
     - sign-off logic and structure; ``make check-scan``; release run of 1.2
   * - DR-30
     - The plan let a used spare flop stay outside the chains, which leaves a
       functional register unscanned.
     - moderate
     - A used spare flop is stitched into the nearest chain in the same
       change, and the shift simulation is run again.
     - specification, section Power recovery (a rule for the next change)
   * - DR-31
     - Spare cells and their tie cells serve no function in 1.2.
     - minor
     - None. They are asked for so that the next change can be metal-only,
       and the specification and the sign-off configuration give that reason.
     - specification, section Power recovery
   * - DR-32
     - The P11 copy's load for d = 10 is a new path from the tracker's P0
       compare to the clock gates beside each bank, with no stated budget.
     - minor
     - The P0 well comes from the input register, so the path has a whole
       cycle. Sign-off times it with every other path.
     - sign-off slack, release run of 1.2
   * - DR-33
     - The plan did not say which registers make the 970 gated copy flops.
       If the tracker's tags were among them, a stale tag would forward an
       old record.
     - minor
     - The copies are two 97-bit records in each of five banks. The tracker's
       well and valid registers load as in 1.1.
     - ``repeat``, ``workload``, ``random``
   * - DR-34
     - The plan gave neither the corner nor the activity of the 180 mW
       figure, nor the leaf share of the tree, and it counted the slots'
       saving as if their data inputs stopped switching too.
     - minor
     - The plan names sign-off's typical-corner power with its own workload
       simulation, gives the leaf and trunk figures of run 12, and a range
       for the slot saving.
     - run 13 (slot groups at 7.37 mW against 20.6 mW in 1.1)
   * - DR-35
     - The spare area share of 0.3% looked too low for about 1 mm2 of cells.
     - none
     - No change. The standard-cell area is 1.84 mm2 by sign-off's
       cell_area_um2, so 6,171 um2 is 0.33%.
     - sign-off placement figures of the release run
   * - DR-36
     - clk_core register skew at the slow corner rose from 0.197 ns (1.1) to
       0.468 ns (1.2, clock report of run 15) against the tree's 0.05 ns aim,
       and no record said why. 11,390 of the 11,516 registers lie within
       0.198 ns as in 1.1. The tail is 126 registers below three
       sg13g2_buf_2 leaves that flow/cts.tcl also loads with an SRAM clock
       tap after the tree is built. With the 0.15 ns leaf slew aim such
       leaves drive a lone clock gate, and the worst (clkbuf_leaf_26_clk_core,
       with a 645 um tap wire to sram_clock_buffer9) has a 0.358 ns edge and
       puts u_bank[0]'s 32 read_lo_p2 registers 0.36 ns after the mean. The
       slot registers of the update lanes arrive inside the bulk, behind one
       gate like every gated register.
     - minor
     - None in 1.3, which keeps 1.2's tree. The tail accounts for 14 of the
       1,709 hold buffers and takes at most 0.37 ns from setup paths that
       keep 1.2 ns or more. The block's worst setup (+0.874 ns) and hold
       (+0.095 ns) paths lie outside it. A later layout should take the SRAM
       taps only from strong leaves or trunk nets and resize a leaf whose
       edge exceeds the aim once the taps are in (untried).
     - ``make clock-report``, sign-off timing of run 15, run 16 (the
       grouping by leaf)
   * - DR-37
     - No metal-only change had been tried on the spare groups of 1.2, so
       their reach and tie scheme were unproven.
     - minor
     - Release 1.3 is that trial. One mux2 of the u_input group took the
       change, 106 um from its register and 140 um from the old D driver.
       The restart register is 1.26 mm away at the west edge, and the spare
       reached its value on the last net of its buffer tree, whose trunk
       passes 120 um away. Because every spare has its own tie net, freeing
       two inputs rerouted one tie net and touched no other spare, and the
       mux's third input stayed tied low as the constant that the change
       needs. The groups hold no tie-high, so a change that needs a constant
       1 must invert the tie net with a spare. A change that uses a spare
       flop must also connect its clock to a nearby leaf of the tree, which
       adds a sink that the frozen clock_tree check must list with a reason,
       its reset to the core reset tree, and its scan pins into the nearest
       chain, with the scan shift simulation run again.
     - run 16, the ECO's sign-off (frozen and goals) in run 17
   * - DR-38
     - The interface gave COMMIT's busy window as exactly 9 clk_ring cycles,
       but the handshake crosses two unrelated clocks through two-flop
       synchronizers each way. The locked bench times a commit at one phase
       only (clk_ring 2.3 ns after clk_core), and with clk_core at 8.333 ns
       every bench run fails on that read alone.
     - minor
     - The specification (section Register ring, Busy window) derives the
       window from the handshake's edges as 8 + floor((5T + w1)/50 ns) +
       floor((2T + w3)/50 ns) ring cycles: 9 at every phase at 10 ns, 8 at
       8.333 ns, 8 or 9 by phase between. The interface states the bound and
       its dependence on the clk_core period, for releases 1.0 to 2.0. At
       10 ns every phase gives 9, so the locked bench misses nothing there.
     - ``make test-commit-window`` (65 phases at 10, 8.333 and 9 ns on the ring
       unit against the bound and the edge formula; the claim of exactly 9 at
       8.333 ns must fail), in CI
   * - DR-39
     - The plan raised the utilization at floorplan from 1.x's 52% to 66%
       without saying that 52% was a sizing rule of the 1.x outline.
     - major
     - The section Compact derivative says that the slot sets 2.0's outline,
       that 52% would need a 7.96 mm2 core, and lists the change of
       utilization under what moves. The floorplan check holds 66% within 2
       points.
     - ``make check-floorplan``, sign-off goals (die area)
   * - DR-40
     - The first 2.0 die (3,100.80 by 2,063.88 um) was 2.41 um wider than a
       3:2 rectangle of 6.4 mm2 (3,098.39 by 2,065.59 um), so it would not fit
       such a slot although its area did.
     - major
     - The core narrows to 6,406 sites: a die of 3,097.92 by 2,063.88 um
       (6,393,735 um2, aspect 1.501) that fits both directions. The pin
       table and the floorplan check follow it.
     - ``make check-floorplan``, ``make check-pins``, sign-off goals
   * - DR-41
     - Routability at 56% of the free rows rested on one run quoted without
       figures.
     - major
     - Run 18 records every floorplan trial through global routing, and the
       chosen one through detailed routing, with overflow, the tightest
       area, violations, antenna faults and setup and hold.
     - run 18, sign-off drc and antenna of the release run
   * - DR-42
     - The gap between the north pairs (0.11 mm2 outside the halos) cannot
       hold the ring unit, whose 1,024 well enables alone take about
       0.065 mm2 as scan flops.
     - major
     - The section says that the ring unit (2,866 flops, 0.18 mm2 of
       registers) spreads from the gap down the centre column, as the
       placement shows, and that only the ring pins need the gap. Units are
       not fenced in 1.x or 2.0.
     - run 18 (placement and the tightest areas), sign-off slack of
       clk_ring in the release run
   * - DR-43
     - "Every lane keeps the same area" was read as the same as in 1.x,
       while each lane has about a third less.
     - minor
     - The section says the five lanes have equal areas, each about a third
       smaller than in 1.x.
     - the section's span table
   * - DR-44
     - Bank 4's macros stand 568 um apart, not one halo, and lane 4 gathers
       both halves of its records across the centre span.
     - minor
     - The section describes bank 4's two macros and the crossroads between
       them. Lane 4's read path is among those that sign-off times.
     - sign-off slack of the release run
   * - DR-45
     - The pin channel argument counted only the 90 wired pins and left out
       the 258 tied inputs of each SRAM.
     - minor
     - The section counts all 380 pins and says how the ties are made (a tie
       cell beside each pin, wires of a few microns).
     - run 18 (no violation in the pin channels), sign-off drc
   * - DR-46
     - The 0.6 ns SRAM clock lead had no corner and no derivation against the
       SRAM's hold (0.85 to 0.98 ns at slow) and access (7.4 to 7.6 ns).
     - minor
     - The section derives the lead at the slow corner from the SRAM input
       hold and the registers' clock to output, and gives its value at fast
       (about 0.3 ns).
     - ``make clock-report`` (SRAM rows), ``make hold-census`` (SRAM inputs),
       sign-off slack
   * - DR-47
     - The skew aim was argued across mixed corners and no check of it over
       all registers was named.
     - minor
     - One aim, 0.30 ns at slow, derived from hold at the fast corner and
       from setup between branches. The clock report checks it and fails
       above it, and is seen to fail on a tighter limit.
     - ``make clock-report``, ``make test-clock-report``
   * - DR-48
     - "Three leaves of at most 8 sinks delayed 126 registers" cannot hold
       with clusters of 8.
     - minor
     - The leaves also drove clock gates, and the 126 registers sat behind
       those gates (DR-36). The section says so.
     - DR-36
   * - DR-49
     - The clock plan covered only clk_core in functional mode, and a spare
       flop taking the clock of a register might sit behind a clock gate.
     - minor
     - The section covers clk_ring and scan shift. The spare flops take
       their clock from the clock's root net, so the builder puts them on an
       ungated leaf.
     - sign-off clocks and slack (func and shift) of the release run
   * - DR-50
     - The drop figures were a scaling from 1.3, not a run.
     - minor
     - The section names them as an estimate. Sign-off's drop analysis and
       the project's current-density check judge the routed block.
     - sign-off ir, ``make check-em``
   * - DR-51
     - The spare area was given as about 2,000 um2, and no bound on a group's
       distance to its registers was set.
     - minor
     - The area is 6,171 um2 with the spares' own tie cells. The groups are
       now placed after the global placement, and run 18 records each
       group's nearest register and counts within 50 and 100 um.
     - run 18 (spares report of the placement stage)
   * - DR-52
     - No pin window was given for the narrower gaps.
     - minor
     - The section gives each edge's pin span against its free edge, and the
       pin check holds every pin to the table's first position and pitch.
     - ``make check-pins``
   * - DR-53
     - The cell count of about 104,000 differs from the requirements' 31,000.
     - note
     - The specification's section Size gives the corrected plan and its
       source.
     - sign-off size
   * - DR-54
     - The count of nets crossing the middle row named no run, and came from
       a layout with bank 4 facing south.
     - note
     - The section counts them on run 18's placed block: 802 nets.
     - run 18
   * - DR-55
     - The core reset reaches its 1,913 reset pins (1,876 registers and the 37
       spare flops) from u_core_reset_sync through the test-mode mux and
       chains of 4 to 19 buffers that the layout's repair built after
       placement: 372 buffers, 276 of them sg13g2_buf_1 at fanout 6 to 8, and
       169 that drive exactly one further buffer. A tree of fanout 8 needs
       four levels. The reset leaves the synchronizer 6.70 ns before the
       farthest pin (u_upd[1].lane.lfsr[53], 18 buffers) at slow. Recovery
       keeps +2.40 ns at 10 ns and +0.74 ns at 8.333 ns and would fail below
       about 7.6 ns. The reset is asserted on a clock edge, and with the
       registers' clear arcs timed (sign-off times the reset only to the
       reset pins) 12 pins of res_state and res_resp reach zero up to 1.71 ns
       inside the 4.0 ns output budget in the cycle after the reset acts at
       10 ns, while res_valid is already low. At 8.333 ns res_valid clears
       0.69 ns late and bank 1's hi macro's write enables 0.27 ns late, so a
       record that the reset must keep can be corrupted.
     - major
     - Release 2.0 is not changed: at 10 ns res_valid and the write enables
       clear in time (+0.98 and +1.40 ns), and the late result data comes
       with res_valid low. For the speed grade the core reset must be built
       before placement as a buffered tree with a latency and skew aim, like
       the clock trees. A reset register in each unit would also bound the
       wire, but it moves the reset by one edge (acting after the third
       rising edge with rst_core_n low), and the specification's reset
       timing, its section Commit and core reset, the interface's first
       accepted sample and the benches would move with it. The assertion
       through the clear arcs then needs a check of the layout.
     - run 22 (``make period-trial``: reset depth and buffers, recovery,
       removal, assertion through the clear arcs); sign-off recovery and
       removal; the speed grade
   * - DR-56
     - The interface said that after a commit that a core reset overlaps the
       configured bit in STATUS agrees with COMMIT. A reset that acts in the
       commit's last two ring cycles, after the ring's synchronizer has taken
       the configured bit, leaves COMMIT done while the core has lost its
       copy.
     - minor
     - The specification's section Commit and core reset gives which way such
       a commit ends (four rows, from the handshake's edges) and the latest
       ring cycle from which COMMIT reads done or failed. The interface
       states the exception and that a host commits again after a core
       reset. The RTL is unchanged.
     - ``core_reset`` (each trial against its row, at 10, 9.091 and
       8.333 ns); ``make test-commit-window`` (5,024 commits a period on the
       ring unit), in CI
   * - DR-57
     - Row 2 of the rule (the core leaves reset while the request is still up
       and copies a second time) holds only while the configured bit rises
       before the ring takes it one ring cycle after the request falls: 4 T
       < R, T below 12.5 ns. On silicon the request and configured crossings
       together must also stay below R - 4 T (10 ns at 10 ns), and their two
       10 ns max-delay limits alone allow 20 ns.
     - minor
     - The specification states both conditions. Every clk_core period of the
       releases and of the speed grade is below 12.5 ns. On 2.0's layout the
       two crossings take 0.57 and 0.69 ns at slow with setup (max-delay
       slack +9.43 and +9.31 ns, run 22), 1.26 ns together.
     - ``make test-commit-window`` (at 15 ns the sweep must fail on row 2),
       in CI; run 22 (crossing delays)
   * - DR-58
     - The bench of 1.3 held COMMIT's window at 9 and timed commits at one
       phase, so it could not judge a faster clk_core, and it checked a
       commit under a core reset only for consistency, with no cycle by
       which it ends.
     - minor
     - The bench derives the bound from +period_ns and reads each timed
       commit on cycle N min or N max + 1, moves clk_ring's phase by 0 to
       T - 1 ps from the run's seed before every commit, checks every row of
       the core-reset rule, and fails a run that timed no commit. Run by run:
       every run gets the phase moves and picosecond clk_core halves (8.333 ns
       had run at 8.334 ns); core_reset checks the rows;
       enables and commit write COMMIT 2 x trial core cycles into the
       window, so every kind of pair still crosses a commit; ring and
       ring_reset move the phase before their untimed commits. No check was
       dropped or loosened.
     - all twelve runs at 10, 9.091 and 8.333 ns (run 23); ``make
       bench-periods`` and ``make test-bench-window`` (a three-stage
       acknowledge synchronizer must fail at 8.333 ns), in CI
   * - DR-59
     - Sign-off reads the flow platform's copy of the standard-cell Liberty
       (revision 0.1.3), while synthesis, layout and the own timing scripts
       read the kit's (revision 0.1.4), which has new delay tables for 64
       cells. On 2.0's layout the kit's library gives +0.827 ns of setup at
       10 ns where sign-off gives +1.124 ns, and +0.064 ns of hold at fast
       against +0.087 ns.
     - minor
     - Release 2.0 meets 10 ns with either library (run 22). The speed grade
       must choose one and give sign-off the same files as the flow (the
       configuration's corner libraries): at 8.333 ns the two differ by
       0.30 ns of worst slack and 311 failing endpoints.
     - run 22; the speed grade
   * - DR-60
     - The reset assertion table starts at the synchronizer's clock pin, so
       a check of the tree's reach alone (3.0 ns) passes a fast branch that
       reaches its registers at 2.9 ns while their clear arrives at a result
       port 1.5 ns after the 4.0 ns budget; a later repair against 4.0 ns
       could stretch a result path unseen.
     - serious
     - The check times the whole clear path, from the clock edge at the
       clk_core port through the cleared register to the port, against the
       SDC's output budget, with both libraries, besides the reach. The
       specification now says so, and that the synchronizer sits at the
       registers' latency (the lead is the macros' only). The routed repair
       keeps the 5.8 ns layout budget.
     - ``make check-reset-assertion`` in the sign-off target; it fails on
       2.0's layout (run 26) and passes on run 26's trials E and F and in
       run 30
   * - DR-61
     - The clear of the valid bits that enable the SRAMs has no reserve in
       the layout, so an enable path of 4.8 to 6.35 ns passes setup while
       the clear of the same register reaches the macro after its edge.
     - serious
     - The check judges the SRAM write and read enables, write address and
       data through the clear arcs at every sign-off; the registers that
       drive the enables are on the fast branch. No layout reserve is set,
       because their paths leave the clear 0.5 ns or more (run 26). If a
       layout fails the check, the enables get a reserve like the ports.
     - ``make check-reset-assertion``; run 26
   * - DR-62
     - The placement stage might repair the new tree before any stage marks
       it dont_touch, as the repair that built 2.0's chains did.
     - major
     - The placement stage runs no repair after the tree is built (only
       scan stitching, legalization and a congestion estimate). Every later
       stage marks the tree before its first repair. The specification says
       so.
     - flow/place.tcl and flow/reset_tree.tcl; run 26 (no buffer added to
       the tree's nets after the build)
   * - DR-63
     - The tree's nets are dont_touch, so repair cannot mend a slew or
       capacitance limit on them; the root net runs over 2.5 mm.
     - major
     - Sign-off's electrical check holds every net, the tree's included, to
       the slew, capacitance and fanout limits. The check reports the worst
       slew at a reset pin (0.28 ns at slow).
     - sign-off electrical (19 of 19 on run 26's trial E, and run 30); ``make check-reset-assertion``
   * - DR-64
     - The plan argued that both libraries meet when the slower one does,
       which holds for setup and recovery only: hold and removal are harder
       with the faster library (0.1.3), which the layout's repair does not
       read.
     - major
     - Sign-off checks hold and removal at fast with the platform's
       library, and the layout's own figures give them with the kit's. The
       README names the library of every figure.
     - sign-off slack (both corners, platform library); the repair stage's
       final figures (kit library); run 30
   * - DR-65
     - The power budget rests on a figure taken before routing and compared
       with a routed one; the first read the estimate as taken before the
       tree and with another library.
     - minor
     - The estimate is taken after the clock-tree stage (trees, repair and
       hold buffers placed, no routes) with sign-off's typical library; the
       specification says so and gives the classes to two decimals (they
       sum to 205.17 mW). The judged figure is the release run's sign-off
       power.
     - ``make power-placed`` (run 26); sign-off power and goals (run 30)
   * - DR-66
     - The SRAM lead's terms did not add up: the read path's terms needed no
       lead, the write path has 6.35 ns and not 6.6, and a 0.98 ns hold pin
       is 0.08 ns short at a 0.6 ns lead.
     - minor
     - The specification now states the read path's wire term (0.4 to
       0.5 ns to a read register off its pin), 6.35 ns for the write path,
       and that hold repair mends the 0.98 ns pins with a few buffers.
     - sign-off slack; ``make hold-census`` (run 30)
   * - DR-67
     - The stage budget with 0.30 ns of skew and 8.0 ns of logic gives
       -0.94 ns, not run 22's -0.840 ns, and run 22's skew reached 0.33 ns.
     - minor
     - The budget now takes every term from one routed path of run 26 with
       its library named (0.32 ns of skew after the pessimism is given back)
       and says that run 22's short stages had 0.2 to 0.3 ns of skew.
     - run 26
   * - DR-68
     - The tree's level counts (268, 34, 5, 1) did not follow from the
       stated bisection and counted the fast branch's pins twice.
     - minor
     - The counts came from a trial before the fast branch. The
       specification now gives the split (groups halved, not pins) and the
       counts of the trial with the fast branch: 260, 33, 5, 1 for 1,818
       pins, 9, 2, 1 for 58, and 11, 2, 1 for the ring's 71.
     - the placement log of every run (reset_tree lines); run 26
   * - DR-69
     - The plan keeps unread bits of det_p4 by the register policy, against
       the rule that every cell serves the function, and rejected faster
       synthesis settings for dropping them.
     - minor
     - Not fixed in 3.0. Release 3.1 removes bits 4 to 0 from the RTL, so
       det_p4 holds bits 17 to 5, all of them read. The register policy of
       equivalence and sign-off stays as it is.
     - every bench run on the RTL and the netlists (results unchanged);
       sign-off's equiv and rtl checks in the release run of 3.1
   * - DR-70
     - On release 2.0 at 10 ns, 12 pins of res_state and res_resp reach their
       reset value up to 1.71 ns inside the output budget in the cycle after
       the core reset acts, with res_valid already low (run 22).
     - minor
     - 3.0 builds the core reset as a tree with a fast branch to the result
       registers, and its check judges the result ports at every sign-off.
       2.0 keeps it as listed; its integration notes tell the receiver to
       qualify the result by res_valid.
     - ``make check-reset-assertion`` (fails on 2.0's layout, run 26;
       run 30)
   * - DR-71
     - Figures in the README and the integration notes came from two cell
       library revisions without saying which.
     - minor
     - Every timing figure of 3.0 names its library: sign-off's are the flow
       platform's (0.1.3), the layout's own and the reset check's are given
       for the kit's (0.1.4) too.
     - README, integration notes
   * - DR-72
     - Sign-off's control draw at 8.333 ns leaves mutant 92 (the core's
       acknowledge follows the synchronized request before the copy ends):
       at that period COMMIT still reads busy for 8 ring cycles at every
       phase and the core-reset rule holds, so the locked bench cannot see
       it, where run 21 caught all 20 control mutants at 10 ns.
     - minor
     - No change to the design. In 3.0 the ring unit's sweep at 10 ns caught
       it (65 of 65 phases, in CI) and tb/pending listed the miss. In 3.1,
       with the bench unlocked, the bench gets a test at 8.333 ns (see the
       release notes of the bench in the README).
     - ``make test-commit-mutant``; runs 29 and 30 (19 of 20); 3.1: the
       bench's DR-72 test and the release run's mutants
   * - DR-73
     - The slow timing view of six ring inputs came out up to 0.034 ns above
       sign-off's slack, against the check's 0.021 ns: their sg13g2_buf_1
       input buffers drove 750 um of wire with a 1.0 ns edge, whose delay
       depends on the extraction, and the views come from the layout's own
       extraction and the kit's library.
     - minor
     - The routed repair makes every input port buffer with an edge above
       0.3 ns at slow an sg13g2_buf_4; the check is unchanged.
     - ``make check-liberty`` (failed in run 28, passed in run 30)
   * - ST-1
     - The first failure's address changes on one core edge while the host
       reads it: ten bits through separate synchronizers can be caught half
       old and half new, and busy and done can both read 0. The results also
       exceed one frame's 16 bits.
     - major
     - Only the request and the acknowledge cross through synchronizers.
       Busy, done, fail and aborted are ring-side state, the core holds the
       results still from the end of the test to the next start, and the
       ring copies them once, at the edge that first sees the acknowledge.
       Four registers hold them (8'h03 to 8'h06).
     - the bench reads the result registers during and after the test at
       many phases; sign-off's crossings check lists the new crossings
   * - ST-2
     - After a test the chip commits and the front end sends a well's sample
       without smp_restart: the well runs on the last March pattern, with no
       error shown. The ring cannot restart a well.
     - major
     - The specification and the interface state that after a test the chip
       commits and the front end restarts every well, as after power-up, and
       give the result of a well that is not restarted (ST-10).
     - the bench's workload run after a test, with restarts and one well
       without
   * - ST-3
     - "8 chains within 10% of each other" cannot hold with about 1,450 ring
       flops and 6,500 core flops without mixing clocks.
     - minor
     - The chains stay balanced within 10% inside each clock domain, as the
       specification has said since 1.0.
     - ``make check-scan`` in CI
   * - ST-4
     - A multiplexer in the SRAM wrapper lengthens P0 to the macros' read
       ports and P10 to P11, not P1 to P2, which only the comparison's tap
       loads.
     - minor
     - The section Entry point weighs each path with run 30's slack. The
       comparison taps the read registers' outputs (+0.667 ns), not the
       macro outputs (+0.082 ns).
     - run 32 (placed and routed timing of those endpoints)
   * - ST-5
     - Two faults in different macros found by one read give one first
       failure, so "each fault gives its first failure" contradicts "faults
       in several macros in one run".
     - minor
     - One first failure is recorded and checked per test run, the other
       faults by their fail bits, and the bench counts its test runs against
       its twelve runs.
     - the bench's fault runs
   * - ST-6
     - In the even-then-odd order, addresses a and a + 2 share each cycle of
       the overlap. A decoder fault on address bit 1 (read of 2k + 2 reaching
       word 2k) is then always read in the cycle that writes the word it
       aliases, and the test passes a macro in which two wells share a word.
     - serious
     - Background 1 runs in binary order, where a and a + 1 share the
       cycles, so each pair that differs in bit 0 or bit 1 has one
       background with no shared cycle. The fault table is given per
       background.
     - the bench's alias fault runs
   * - ST-7
     - A core reset just after the acknowledge rose clears it, and the core
       restarts the test on the standing request and clears the results
       while the ring, which caught the acknowledge, copies them: done with
       no fail, or a mix. A one-cycle acknowledge after a ring reset gives
       the same.
     - major
     - The acknowledge rises only with the request and stays until it
       falls. A completed bit, without reset like the results, clears at the
       start and the results four edges later, and a ring copy that found it
       clear reads aborted with no result bits.
     - the bench's core reset runs around the end of the test
   * - ST-8
     - A ring reset and then a core reset during the test stop it for good
       and leave the records a mix of patterns, with no stated outcome.
     - minor
     - The outcome is stated (MBIST reads 0), and after any test, finished or
       not, every well must start with smp_restart.
     - the bench's ring reset run during the test
   * - ST-9
     - The status bits clear at the start, but a sample accepted at that edge
       can still set the clamp bit five edges later.
     - minor
     - The illegal-repeat and clamp bits clear at s + 11, after every
       accepted sample has passed P6.
     - the bench's in-flight samples at the start
   * - ST-10
     - The record left by the test, 64'h5555_5555_5555_5555, has v0 v1 = c^2,
       so the first sample of a well that is not restarted drops the cross
       term and sets the clamp bit, against "no error shown".
     - minor
     - The specification and the interface give that outcome.
     - the bench's workload run (the well without a restart)
   * - ST-11
     - The expected bits cross 2 mm and feed 160 compare inputs in the same
       cycle as the comparison and its reduction.
     - minor
     - u_mbist sends them a cycle ahead and each bank registers them beside
       its read registers. The length stays 12,314 cycles.
     - run 32 (timing of the banks' fail flags)
   * - ST-12
     - Smaller points: the multiplexer count, the current in the macro strips
       during the test, writes to the result registers, the edge c after a
       test, the counting of s after a reset.
     - minor
     - Counts corrected (342 multiplexers once the addresses were chosen in
       the input port), the strips' 26% more current set against a drop of
       0.082% at most, result registers read only, the edges defined.
     - documents
   * - ST-13
     - At power-up the bench released the core reset before the ring reset
       had acted. The ring's self-test request flop was still undefined, the
       core took it as a start, and the netlist runs from all ones (and from
       X in the four-state latency check) ran a test that held the core
       unconfigured, so the first commit read failed.
     - major
     - The interface and the integration notes ask for the core reset to end
       after the ring reset has acted, and the bench's power-up does so. The
       design does not guard the other order; the README lists it.
     - sign-off gatesim from all ones; ``make netlist-latency``
   * - DR-74
     - Release run 34 of 3.1 gave two clk_core clock gates a 0.154 ns and
       0.152 ns edge at typical against the 150 ps limit: one sg13g2_buf_16
       drove six clock gates over 1.3 mm. Seven clk_core registers came
       0.045 ns after all others, behind an sg13g2_buf_2 that took a 0.31 ns
       edge, and the register skew was 0.308 ns against the 0.30 ns aim.
     - minor
     - The routed repair gives each clock gate whose clock pin sees more than
       0.19 ns at slow a buffer of its own beside it, and makes a clock buffer
       weaker than sg13g2_buf_4 with an input edge above 0.28 ns an
       sg13g2_buf_8 where its registers lie more than 0.1 ns behind their
       clock's mean. The limits of ``make clock-report`` are unchanged.
     - ``make clock-report`` (failed in run 34, passed in run 35)
   * - DR-75
     - The fast timing view gave ring_in_data[0] 0.0105 ns more setup slack
       than sign-off, against the 0.010 ns that the check allows. The ring
       inputs' view error grew with the wire from the port's buffer to its
       register (781 um there).
     - minor
     - The routed repair puts a repeater midway on a ring input whose buffer
       drives its register over more than 700 um (ring_in_data[0] and
       ring_in_valid). The check's windows are unchanged.
     - ``make check-liberty`` (failed in run 34, passed in run 35)
   * - DR-76
     - The own proof of the final netlist against the RTL stayed undecided
       after its 1,200 s budget (523 points on the multipliers' cones, whose
       structure the routed repair changes).
     - minor
     - ``make equiv-final`` needs the placed netlist's proof against the RTL
       and proves the final netlist against the placed one, in the same
       one-way mode; ``make test-equiv-final`` must see it fail on a final
       netlist with one NAND2 made a NOR2.
     - ``make equiv-final``, ``make test-equiv-final`` (run 35)
   * - PG-1
     - With both resets low from power-up and each held its four cycles, a
       core released one or two ring cycles before the ring is released
       still leaves reset after the ring reset has acted, so 3.1 passes such
       a case and the bench could not show the fault. A clk_ring that
       starts late can produce it.
     - serious
     - The cases are counted from the core's first edge out of reset
       against the edge at which the ring reset acts, with a late clk_ring
       among them, and each core-first case must fail on 3.1's RTL from all
       ones.
     - the bench's power-up orders; ``make test-eco-bench``
   * - PG-2
     - The final netlist's proof goes through the placed netlist (DR-76), 3.2
       has no placed netlist, and a fresh synthesis of the patched RTL
       restructures everything.
     - serious
     - The ECO script makes the same change on 3.1's synthesized and placed
       netlists. Sign-off's equiv and rtl take the edited synthesized one,
       and ``make equiv-final`` proves the edited placed one against the
       patched RTL and the final one against it.
     - sign-off equiv and rtl; ``make equiv-final``, ``make test-equiv-final``
   * - PG-3
     - A power-up run that configures, commits and then runs the self-test
       finds the core unconfigured and every record at the March pattern,
       and the workload gives no results.
     - major
     - The self-test comes before the configuration and the commit, and the
       workload restarts every well on its first sample.
     - the bench's power-up runs
   * - PG-4
     - The work order described the spare flops as in 1.2. Since 2.0 each is
       clocked and reset on a leaf of its group's trees, and a synchronizer
       of rst_ring_n into clk_core would need flops of two far groups or a
       spare moved between trees.
     - major
     - The plan describes the spares as 3.1 holds them. No spare moves
       between trees, and clock_tree is frozen with no except entry. The
       chosen change uses no flop.
     - sign-off frozen; ``make clock-report`` on the ECO's layout
   * - PG-5
     - The work order asked for the changeable layers in the frozen table's
       layers key, which names the layers that must stay unchanged.
     - minor
     - The key lists the layers above Metal5, as in 1.3.
     - sign-off frozen
   * - PG-6
     - With the request registers cleared from the pin, a ring reset during
       a self-test clears test_busy one clk_ring edge before the ring reset
       acts, so a configuration write that 3.1 refuses can be taken in that
       edge and survives the reset.
     - major
     - The registers stay as in 3.1, and each request is gated with the pin
       on its way to the core's synchronizer (two spare mux2).
     - RTL change; the bench's ring_reset run
   * - PG-7
     - With an asynchronous clear from the pin, a four-state start could
       miss the clear at time 0 and leave the request undefined until the
       first clk_ring edge, so core_first_10 and ring_late could fail on
       3.2 in the bench only.
     - major
     - Gone with the gate of PG-6, which is combinational. The bench drives
       rst_ring_n low 1 ps after time 0 and rst_core_n low after two
       clk_core edges, so that both synchronized resets fall in simulation
       from any start.
     - the bench's power-up orders from X, from all ones and from random
       starts (sign-off gatesim, ``make test-eco-bench``)
   * - PG-8
     - The bench's plan forbade macro writes until the first commit, but
       each run writes MBIST before its first COMMIT.
     - minor
     - The window ends at the host's first MBIST or COMMIT write.
     - the bench's power-up runs
   * - PG-9
     - The section put the copies of a near core-first case before the ring
       reset's acting edge, which holds only when the core leaves reset five
       or more core cycles earlier.
     - minor
     - Corrected in the section's text. The case table was right.
     - documents
   * - PG-10
     - The gate change claimed that no reset tree loses a sink, and the
       script's structure query could not run on the synthesized netlist,
       which has no spares, input buffer or reset tree.
     - minor
     - The gated requests touch no reset tree. The synthesized netlist takes
       the port's own net and gets the two spares added under their names.
     - ``make eco`` (the edit of the three inputs)
   * - PG-11
     - A low pulse on rst_ring_n shorter than the reset rule now acts on the
       core's view of the requests at once, with no filter, and the core
       would take the request again when it returns.
     - minor
     - The interface forbids such pulses, as the reset rule already did for
       every reset.
     - none; a rule of the chip
   * - DR-77
     - The specification called the COMMIT case of a core released before
       the ring reset acted one harmless copy. It copies an undefined
       configuration, sets the configured bit, and the core then takes
       samples, gives results and writes records.
     - major
     - Corrected in the specification (Release 3.2 ECO, What 3.1 does), and
       removed by 3.2.
     - ``make test-eco-bench`` (3.1's RTL from all ones)
   * - DR-78
     - u_mbist has no spare group, so a fix inside it reaches for another
       unit's spares, and u_input's group is the nearest to the ring's
       request registers.
     - minor
     - The ECO keeps the base layers, so no group is added in 3.2. 3.3 is
       a new layout for DR-80 alone and keeps the regions too. A later
       layout adds a region for u_mbist (prefix u_mbist.) to
       flow/spares.tcl's regions, and one beside the ring's request
       registers and synchronizers.
     - none until that change
   * - DR-79
     - The clock tree stage built the nets that the routed repair mends
       (DR-74). Its sink clustering has a size (8) but no diameter, and the
       slew aim covers register pins only, so clknet_leaf_12_clk_core, an
       sg13g2_buf_16, drives five gates and a buffer over 1.3 by 0.8 mm. Its
       buffer list includes sg13g2_buf_2, which the builder took for
       clkbuf_2_3__f__001038_ because it drives one nearby leaf, and the
       seven registers behind it came last once routed.
     - minor
     - 3.2 keeps 3.1's tree. 3.3 is a new layout for DR-80 alone and keeps
       the stage's settings; its tree came out with 0.225 ns of register
       skew and 120 ps at the clock gates (run 42). A later layout may set
       -sink_clustering_max_diameter 400 (99% of register leaves already
       span under 340 um) and drop sg13g2_buf_2 from -buf_list.
     - none until that change; figures from the 3.1 build's clock tree
       stage log and database
   * - DR-80
     - A core reset that acts after the self-test's acknowledge has risen,
       but before the core sees the ring's request fall, cleared the
       acknowledge and the request's synchronizer. The core took the
       answered request as new and ran the whole test again, unseen: for a
       reset 0 to 6 core cycles after the ring's first edge past the
       acknowledge, MBIST read done (aborted for 0 to 4) while the core
       tested, and every COMMIT for 12,314 cycles read failed.
     - serious
     - 3.3 resets the core side of the handshake with the ring reset
       (u_handshake_reset_sync on clk_core), not the core reset, and a
       start needs the acknowledge low (specification, Memory self-test,
       Control). clk_core must now run while rst_ring_n is low.
     - ``+test=core_reset`` (resets at G1 - 3 to G1 + 8, COMMIT after
       each), ``make test-bench-mbist-end`` (3.2's handshake)
   * - DR-81
     - With DR-80 mended, no functional sequence gives the ring a copy
       with the completed bit clear. MBIST's aborted bit and the completed
       bit's qualification of the results are unreachable, and the bad
       case that takes the bit as always set acts as the RTL does.
     - minor
     - The bit and its logic stay, so the register map is unchanged. The
       interface says that no functional sequence sets aborted.
     - ``make test-bench-cases`` runs the bad case and requires it to pass
   * - DR-82
     - The requirements ask for a 3:2 outline at 52% starting utilization.
       Since 2.0 the outline is 6.39 mm2 at 65.7%, and the README gave
       "at most 6.4 mm2" as the requirement, so the miss was not shown.
     - major
     - Listed as a miss in the README: the 6.4 mm2 slot of the 32-slice
       chip sets the outline (specification, Compact derivative), and the
       floorplan check holds 66% within 2 points.
     - none; a listed miss
   * - DR-83
     - The reset crossing's reason said that each reset goes only to its
       reset synchronizer, but since 3.2 rst_ring_n also gates the two
       requests into their clk_core synchronizers.
     - minor
     - Stated in the crossing's reason of both sign-off configurations and
       in the constraints' comment on the reset ports.
     - sign-off crossings
   * - DR-84
     - The Convergence section's error table came from one well a k and did
       not hold as a four-sigma bound (14 of 80 wells over the weight bound
       at k = 8). The recovery figure did not say samples of which, the
       rounding was called unbiased, and the first accepted sample after a
       reset was put at edge 3 although a commit must complete first.
     - major
     - Bounds by k and state from 80 wells (run 41), the rounding's bias
       with its size, and the first sample at the commit's edge c + 2.
     - ``make model``, ``tests/model/run.sh seeds``
   * - DR-85
     - Six rules that the bench checks were not stated: STATUS's lag, STEP's
       16-bit range, bytes before the framer is armed, status bits set on
       the clearing edge, a write that meets the end of busy, and COMMIT's
       data.
     - minor
     - Each stated once where a reader looks first (interface, Register
       ring and Status; specification, Registers and Clocks, resets and
       modes).
     - the bench's existing checks
   * - DR-86
     - In 3.3's first layout the clear of u_mbist.write_pattern[0] reached
       bank 2 hi's B_DIN[18] 0.126 ns late (kit library). The repair had
       left the pattern's fanout as a chain of sg13g2_inv_1 and
       sg13g2_buf_1 stages, because the clock launch met setup easily, while
       the clear starts about 3.1 ns later.
     - major
     - The routed repair times paths from the self-test's write pattern and
       write address registers to the period less 3.5 ns. At placement the
       same reserve overflowed global routing by one track.
     - ``make check-reset-assertion`` (run 42)
   * - DR-87
     - The nine ring inputs' timing views read up to 0.027 ns more setup
       slack than sign-off at slow, against a window of 0.020 ns. clk_ring's
       pin drove the tree's root buffer over 668 um, and the views leave the
       port's driver out while sign-off drives the port with an
       sg13g2_buf_4, so that wire's edge differed between the two in every
       ring input's capture clock. Repeaters on the data wires did not help.
     - minor
     - The routed repair puts an sg13g2_buf_8 beside a clock pin whose root
       buffer lies over 400 um away (clk_ring's): -0.006 to -0.017 ns.
     - ``make check-liberty``, ``make test-check-liberty`` (run 42)
