# Tool executables and command lines, included by the top-level Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: the script takes its inputs from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(GATESYN) $(SYNTH_SCRIPT)

# layout: one OpenROAD Tcl script a stage
LAYOUT = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# equivalence check of EQUIV_NETLIST against the RTL, in a job folder of its own
EQUIV_SCRIPT := tools/equiv.py
EQUIV = python3 $(EQUIV_SCRIPT) --gatesyn $(GATESYN) --eqcheck $(EQCHECK) \
	--threads $(THREADS) --wall 1200 --job $(EQUIV_DIR)/job --top $(TOP) \
	--netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages \
	$(addprefix --lib ,$(LIBS_SLOW)) $(addprefix --clock ,$(CLOCKS)) \
	$(addprefix --const ,$(HELD_INPUTS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) $(RTL)

# testbench run in four states, with the kit's cell models and our SRAM model
SIM = $(POPPY) sim --threads 4 --seed $(SEED) -DFUNCTIONAL --top $(BENCH_TOP) \
	$(addprefix -v ,$(SIM_MODELS)) $(SRAM_MODEL) $(RTL) $(BENCH) +test=$(TEST) +period_ns=$(firstword $(PERIODS))

# the equivalence target under the tool's own name
.PHONY: eqcheck
eqcheck: equiv

# Scan shift and reset X benches in the simulator, four states, from X, with the kit's functional
# models and our SRAM model. The design's files and any plusargs follow on the command line.
GATE_SIM = $(POPPY) sim --threads 4 --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
	$(addprefix -v ,$(SIM_MODELS)) $(SRAM_MODEL)
SCAN_SIM = $(GATE_SIM) --top scan_shift_tb tests/scan/scan_shift_tb.sv
XPROP_SIM = $(GATE_SIM) --top reset_x_tb tests/xprop/reset_x_tb.sv

# Testbench run with every state element of the design starting at 1, in two states and with
# the RTL's assertions kept. The design's files and the plusargs follow on the command line.
ONES_SIM = $(POPPY) sim --threads 4 --seed $(SEED) -DFUNCTIONAL --two-state=1 --two-state-module $(TOP) \
	--top $(BENCH_TOP) $(addprefix -v ,$(SIM_MODELS)) $(SRAM_MODEL)
# what the simulator prints for a failed assertion
SIM_ASSERTION_FAILED := assertion failed

# The testbench on a gate netlist, four states from X, with the kit's functional models. The
# netlist, the design's packages, the bench files and the plusargs follow on the command line.
BENCH_GATE_SIM = $(GATE_SIM) --top $(BENCH_TOP)

# Busy window of COMMIT over a sweep of clk_core phases (tests/commit): the ring unit alone,
# four states, with the kit's functional models. The design's files and the plusargs
# (+period_ns, +min, +max) follow on the command line.
COMMIT_SIM = $(POPPY) sim --threads 4 --timescale 1ns/1ps -DFUNCTIONAL --top commit_window_tb \
	$(addprefix -v ,$(SIM_MODELS)) $(SRAM_MODEL) tests/commit/commit_window_tb.sv

# COMMIT against an overlapping core reset (tests/commit): the ring unit and the reset
# synchronizers, four states. The design's files and +period_ns follow on the command line.
COMMIT_RESET_SIM = $(POPPY) sim --threads 4 --timescale 1ns/1ps -DFUNCTIONAL --top commit_reset_tb \
	$(addprefix -v ,$(SIM_MODELS)) $(SRAM_MODEL) tests/commit/commit_reset_tb.sv

# Testbench built once by the simulator's Verilator front end into BENCH_PERIODS_DIR, with the
# options of the sign-off's build (two states, timing, X starts drawn from the seed) and the kit's
# functional models. The design's files and the bench follow on the command line. The binary
# takes BENCH_BINARY_ARGS and the plusargs, prints %Error for $error and a failed assertion, and
# adds report lines starting with "- " after the bench's last line.
BENCH_VERILATE = $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(THREADS) --top-module $(BENCH_TOP) \
	--Mdir $(BENCH_PERIODS_DIR)/obj -o bench $(addprefix -v ,$(SIM_MODELS)) $(SRAM_MODEL)
BENCH_BINARY = $(BENCH_PERIODS_DIR)/obj/bench
BENCH_BINARY_ARGS := +verilator+seed+1
BENCH_BINARY_ERROR := %Error
BENCH_BINARY_REPORT := ^-[ ]
