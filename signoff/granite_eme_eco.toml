# Release 3.2: a metal-only ECO on the final database of release 3.1
include = ["signoff/granite_eme.limits.toml", "signoff/power_sources.toml"]
design = "build/eco/design.json"

# The synthesized netlist is 3.1's with the ECO's change (doc/spec.rst, Release 3.2 ECO).
[files]
synth = "build/eco/synth/granite_eme.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/granite_eme.gds"

# modes, each chosen in the SDC by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/granite_eme.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/granite_eme.sdc"]

# Our own model of the macro, from its datasheet, which takes the bench's injected faults for
# the self-test's fault runs.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["build/eco/src/tb/eme_sram_model.sv"]

# The layout is made with the kit's own LEFs, whose via rules (viaTop1Array) differ in name
# from those of the flow platform's copy, so sign-off must read the same files.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# clock domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ring_n"]
reason = "each reset input is asynchronous and goes only to its two-flop eme_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.step_word", "u_ring.g_init*", "u_ring.g_enable*"]
reason = "configuration words stay still while a commit is in progress, and the core copies them only after the synchronized commit request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.u_core.acknowledge", "u_ring.u_core.configured", "u_ring.u_core.illegal_status", "u_ring.u_core.clamp_status"]
gated_by = ["rst_ring_n"]
reason = "commit request and acknowledge, and the configured, illegal and clamp status bits, each through a two-flop eme_sync; from 3.2 the request reaches its synchronizer only while rst_ring_n is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.test_request", "u_mbist.acknowledge"]
gated_by = ["rst_ring_n"]
reason = "self-test request and acknowledge, each through a two-flop eme_sync; from 3.2 the request reaches its synchronizer only while rst_ring_n is high"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.completed", "u_mbist.fail_bits", "u_mbist.first_*"]
reason = "the self-test's results change only at a start; the ring copies them at the edge that first sees the synchronized acknowledge, and a copy that found the completed bit clear shows no result"

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched into the placed netlist, and the RTL ties scan_out low"

# The workload's streaming window gives the activity for power and drop. The ECO keeps 3.1's
# grid, so it is fed at 3.1's points (signoff/power_sources.toml).
[power]
mode = "func"
workload = "test=workload,power_up=core_first_1,power_up_case"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# The spare cells that the ECO leaves unused are no finding of any check, as in 3.1, and the
# one that it uses is wired like any other cell, so no [[allow]] entry is needed.

# power of release 3.0, the 120 MHz speed grade: 1.80 nJ a sample, release 1.2's 180 mW goal
# at 100 M samples/s taken to 120 M samples/s
[[goal]]
figure = "power_mw"
max = 216

# release 3.0: clk_core at 8.333 ns and 120 M samples/s on the workload
[[goal]]
figure = "period_ns"
max = 8.333

[[goal]]
figure = "bench_throughput_msps"
min = 120

# release 2.0, the compact derivative: a 3:2 outline in at most 6.4 mm2
[[goal]]
figure = "die_area_um2"
max = 6400000

# The extra rules run on one core and took 75 minutes on this die, and a release of over 10,000
# cells leaves them out. The main and back-end rules still run on every sign-off.
[decks]
extra_rules = false

# The ECO keeps 3.1's ports, pins, outline, clock tree, placement and every mask below Metal1
# (base_layers). Only the signal layers Metal1 to Metal5 and their vias may change, so the
# layers key, which names the layers that must stay as they were, lists those above Metal5.
# The clock tree has no except entry. The change and the nets that it routes again are derived
# in doc/spec.rst, section Release 3.2 ECO.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the pin's net that both spares' selects join, the two request nets, the two spares' tie nets
# and the two new nets into the synchronizers
[[goal]]
figure = "nets_rerouted"
max = 7
