# Equivalence of the synthesized netlist with the RTL (eqcheck); included by the Makefile
.PHONY: equiv
equiv: $(BUILD_DIR)/1_synth.v
	tools/equiv.sh $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/synth/stages build/equiv

# the last netlist of the layout flow, with scan chains stitched
.PHONY: equiv-place
equiv-place: $(BUILD_DIR)/3_place.def
	tools/equiv.sh $(BUILD_DIR)/3_place.v $(BUILD_DIR)/synth/stages build/equiv-place

# the routed netlist after the ECO stage, with spares, decap and fill
.PHONY: equiv-final
equiv-final: $(BUILD_DIR)/6_final.def
	tools/equiv.sh $(BUILD_DIR)/6_final.v $(BUILD_DIR)/synth/stages build/equiv-final

# the ECO's routed netlist against the patched RTL. Hints: the stages of the
# patched synthesis and of release 1.0's, and the register guesses that a
# passing run kept (tools/eco1_hints, made by make eco1-hints). Without the
# guesses the search ended in one to two minutes in some runs and gave no
# verdict in 50 in others (tools/README.rst).
.PHONY: equiv-eco1 eco1-hints
equiv-eco1: $(ECO1_DIR)/6_final.def
	RTL_DIR=$(ECO1_DIR)/src/rtl tools/equiv.sh $(ECO1_DIR)/6_final.v $(ECO1_DIR)/synth/stages build/equiv-eco1 \
	  $(BUILD_DIR)/synth/stages tools/eco1_hints

# the same proof, keeping its certificate, whose register guesses become the
# committed hint
eco1-hints: $(ECO1_DIR)/6_final.def
	EQCHECK_KEEP=build/eco1-cert RTL_DIR=$(ECO1_DIR)/src/rtl tools/equiv.sh $(ECO1_DIR)/6_final.v \
	  $(ECO1_DIR)/synth/stages build/eco1-hints-run $(BUILD_DIR)/synth/stages
	cp build/eco1-cert/guessed tools/eco1_hints/guessed
