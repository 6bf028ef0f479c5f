# Release 1.3: a metal-only ECO on the final database of release 1.2
include = ["signoff/granite_eme.limits.toml", "signoff/power_sources.toml"]
name = "granite_eme_eco"
design = "build/eco/design.json"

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

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The layout is made with the kit's own LEFs, whose via rules (viaTop1Array) differ in name
# from those of the flow platform's copy, so sign-off must read the same files.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# clock domain crossings, unchanged from 1.2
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
reason = "commit request and acknowledge, and the configured, illegal and clamp status bits, each through a two-flop eme_sync"

# scan chains are 1.2's, stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched into the placed netlist, and the RTL ties scan_out low"

# The workload's streaming window gives the activity for power and drop. The ECO keeps 1.2's
# grid, so it is fed at 1.2's points (signoff/power_sources.toml).
[power]
mode = "func"
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# The spare cells that the ECO leaves unused are no finding of any check, as in 1.2, and the
# one that it uses is wired like any other cell, so no [[allow]] entry is needed.

# Release 1.3 keeps 1.2's power goal.
[[goal]]
figure = "power_mw"
max = 180

# The extra rules run on one core for over an hour. They run once on the ECO's GDS in a run
# folder of their own (make eco-drc-extra).
[decks]
extra_rules = false

# The ECO keeps 1.2's ports, pins, outline, clock tree, placement and every mask below Metal1
# (base_layers). Only the signal layers Metal1 to Metal5 and their vias Via1 to Via4 may change.
# The layers key names the layers that must stay as they were, so it lists those above Metal5.
# The change and the nets that it routes again are derived in doc/spec.rst, section Release 1.3
# ECO.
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

# the illegal-repeat register's old D net, the restart net that the spare's select joins, the
# spare's tie net and the new D net
[[goal]]
figure = "nets_rerouted"
max = 4
