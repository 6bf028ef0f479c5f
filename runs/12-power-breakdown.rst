Run 12: power breakdown of release 1.1
======================================

Release 1.1 signed off at 193.3 mW over the workload's streaming window. Before
planning the 1.2 respin we split that figure by class and unit with
``scripts/power_breakdown.tcl`` (``make power-breakdown``). The script takes
sign-off's own power of each instance from the sign-off run folder, so the
classes add up to the sign-off total exactly. Two splits are its own:

- A register's clock-pin share is its power with every other pin of every
  register held still, against its power with sign-off's activity, in a
  session that reads the same typical-corner parasitics and activity.
- Logic and repair buffers take the unit of the registers and macros that
  they feed, found forward through the logic.

The layout measured is 1.1's final layout as run 10 built it, whose final DEF
(sha256 9a3a6984) is the one that run 11 rebuilt and signed off. The activity
is sign-off's simulation of the workload on that netlist, 33,410 to 94,950 ns.

Breakdown
---------

==================================  =======  =======  ======
Class                               Cells    mW       Share
==================================  =======  =======  ======
SRAM macros                         10       85.61    44.3%
register clock pins                 12,926   42.85    22.2%
clock leaf buffers and wires        2,174    16.96    8.8%
clock trunk buffers and wires       910      12.44    6.4%
register data                       12,926   12.85    6.6%
logic, likelihood lanes             34,426   11.03    5.7%
logic, update lanes                 29,241   5.20     2.7%
logic, other units                  18,870   1.92     1.0%
repair buffers                      13,944   3.70     1.9%
clock gates                         177      0.43     0.2%
hold buffers                        1,980    0.35     0.2%
total                                        193.34
==================================  =======  =======  ======

A leaf buffer drives registers, gates or macros, and a trunk buffer drives
only other clock buffers. Each buffer's figure includes the switching of the
wires and pins that it drives, so the clock pins' own input capacitance is in
the buffer classes and the register clock-pin class holds the flops' internal
power. The SRAM figure is the access energy of the macros' Liberty, which
sign-off weighs with the probabilities of their enable pins.

Registers by unit
-----------------

=====================  =========  =========
Unit                   Registers  mW
=====================  =========  =========
update lanes (5)       6,485      35.06
state banks (5)        2,045      10.46
likelihood lanes (5)   1,079      6.78
input port             269        1.67
responsibility unit    267        1.57
register ring          2,777      0.14
reset synchronizers    4          0.01
=====================  =========  =========

The ring's registers are on clk_ring and gated, so they cost nearly nothing.
Nearly every core register is clocked in every cycle of the window, because
the workload sends a sample in 99.8% of the cycles, and each costs about
4.3 uW in its clock pin alone. The largest groups, for the five lanes or
banks together:

=====================================  =========  =======
Group                                  Registers  mW
=====================================  =========  =======
update lanes, carry P4 to P8 (each)    655        3.29
update lanes, differences P5 to P8     315        1.85
  (each)
update lanes, record_p9                485        2.31
update lanes, update_record            485        2.49
update lanes, LFSR                     320        2.46
banks, record_p3                       485        2.30
banks, record_p11 copy                 485        2.33
banks, record_p12 copy                 485        2.32
banks, read registers lo and hi        320        1.52
=====================================  =========  =======

What the breakdown points to
----------------------------

- The update lanes' carry and difference registers from P5 to P8 (3,880
  flops, 20.6 mW) are a delay line. They hold values that only P9 reads,
  while every stage loads every cycle.
- The banks' P11 and P12 copies (970 flops, 4.65 mW) are read only by a
  repeat of the same well at a distance of 9 or 10 cycles, which the
  workload has for 275 of its 6,144 results.
- The read registers (320 flops, 1.52 mW) load in every valid cycle, also
  when the forwarding replaces the macro data. The macro read itself is
  already skipped in those cycles.
- The clock tree costs 29.4 mW, 42% of it in the trunk.
- Hold buffers cost 0.35 mW in all, so they are no lever for power.

What was not checked
--------------------

The breakdown was not checked against a second power tool. The clock-pin
share of each register comes from the project's own session, and only its
ratio is applied to sign-off's figure. Glitch power is not in sign-off's
figure (its activity comes from a run without cell delays), so it is not here
either.
