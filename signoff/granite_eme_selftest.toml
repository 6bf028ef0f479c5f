# The release during the memory self-test, for power and drop alone (make selftest-power)
include = ["signoff/granite_eme.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/granite_eme.v"
def = "build/layout/final.def"
gds = "build/layout/granite_eme.gds"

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
model = ["tb/eme_sram_model.sv"]

# The layout is made with the kit's own LEFs, whose via rules (viaTop1Array) differ in name
# from those of the flow platform's copy, so sign-off must read the same files.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# clock domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ring_n"]
reason = "each reset input is asynchronous and goes to two-flop eme_reset_sync chains, rst_core_n to one on clk_core and rst_ring_n to one on clk_ring and one on clk_core for the core side of the self-test handshake; rst_ring_n also gates the COMMIT and MBIST requests into their clk_core synchronizers (request & rst_ring_n)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.step_word", "u_ring.g_init*", "u_ring.g_enable*"]
reason = "configuration words stay still while a commit is in progress, and the core copies them only after the synchronized commit request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.u_core.acknowledge", "u_ring.u_core.configured", "u_ring.u_core.illegal_status", "u_ring.u_core.clamp_status"]
gated_by = ["rst_ring_n"]
reason = "commit request and acknowledge, and the configured, illegal and clamp status bits, each through a two-flop eme_sync; the request reaches its synchronizer only while rst_ring_n is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.test_request", "u_mbist.acknowledge"]
gated_by = ["rst_ring_n"]
reason = "self-test request and acknowledge, each through a two-flop eme_sync; the request reaches its synchronizer only while rst_ring_n is high"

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

# The workload run starts with the self-test after power-up, and the window of its
# read-and-write elements (M1 to M4) gives the activity. The feed points are those of the
# release configuration (signoff/power_sources.toml).
[power]
mode = "func"
workload = "test=workload,power_up=core_first_1,power_up_case"
from_ns = "mbist_rw_start_ns"
to_ns = "mbist_rw_end_ns"

# The spare cells (spare_*, flow/spares.tcl) are no finding of any check: their inputs are
# tied and their outputs drive nothing. They are there for a later metal-only change. An
# [[allow]] entry must match a finding, so none is listed for them.

# The self-test stays within the power goal of release 3.0.
[[goal]]
figure = "power_mw"
max = 216

# The extra rules run on one core and took 75 minutes on this die, and a release of over 10,000
# cells leaves them out. The main and back-end rules still run on every sign-off.
[decks]
extra_rules = false
