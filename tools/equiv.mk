# Equivalence of one gate netlist with another, included by the top-level Makefile after
# tools.mk, whose equivalence variables it uses. It stands apart so that the layout stages,
# whose inputs name tools.mk, are not redone for it.

# equivalence check of EQUIV_CANDIDATE against the gate netlist EQUIV_GOLDEN, in EQUIV_GATES_DIR
EQUIV_GATES = python3 $(EQUIV_SCRIPT) --gatesyn $(GATESYN) --eqcheck $(EQCHECK) \
	--threads $(THREADS) --wall 1200 --job $(EQUIV_GATES_DIR)/job --top $(TOP) \
	--netlist $(EQUIV_CANDIDATE) --golden $(EQUIV_GOLDEN) \
	$(addprefix --lib ,$(LIBS_SLOW)) $(addprefix --clock ,$(CLOCKS)) $(addprefix --const ,$(HELD_INPUTS))

# the checker's verdict in its log that is a proof, and its line that names a cell as a suspect
EQUIV_PROVED := ^equiv: eqcheck exited 0$$
equiv_suspect = suspect: $(1) ($(2))
