Run 29: sign-off record of release 3.0 after the port buffer repair
===================================================================

``make record`` in main's checkout at commit 11e3a6d, in the build folder of
run 27, 8 threads, the locked limits beside the checkout. Only the routed
repair stage ran again. It sized the eleven input port buffers of run 28 to
sg13g2_buf_4 and rerouted 628 nets, and the final DEF (sha256 2e98f755...)
is the one on which run 28's fix was tried. Sign-off with ``--record``
passed every check and rewrote runs/signoff.csv.

::

   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed, 1052 s
   PASS  ir           2 of 2 items passed, 1276 s
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS granite_eme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ===========  ===========
Figure                          Run 27       Run 29
==============================  ===========  ===========
setup_slack_ns                  +0.1027      +0.1119
hold_slack_ns                   +0.1184      +0.1180
power_mw                        199.988      199.990
cell_area_um2                   1,885,250    1,885,390
wire_length_um                  6,204,110    6,204,210
==============================  ===========  ===========

Every other figure is run 27's. The layout's own figures of the repair
stage (kit library): setup +0.089 ns at slow, hold +0.106 ns at fast and
+0.227 ns at slow.
