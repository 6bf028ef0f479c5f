# Testbench run from a random two-state start of the design's state elements (start number
# START), with the RTL's assertions kept, included by the top-level Makefile after tools.mk. It
# stands apart so that the layout stages, whose inputs name tools.mk, are not redone for it.
# The design's files and the plusargs follow on the command line.
START := 1
RANDOM_SIM = $(POPPY) sim --threads 4 --seed $(SEED) -DFUNCTIONAL --two-state=random:$(START) \
	--two-state-module $(TOP) --top $(BENCH_TOP) $(addprefix -v ,$(SIM_MODELS)) $(SRAM_MODEL)

# what the simulator prints for a failed immediate assertion of the RTL
SIM_ASSERTION_LINE := ProcAssertFail
