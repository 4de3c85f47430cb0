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

# the ECO's routed netlist against the patched RTL, with the patched
# synthesis stages as hints (release 1.0's gave no verdict in 38 minutes)
.PHONY: equiv-eco1
equiv-eco1: $(ECO1_DIR)/6_final.def
	RTL_DIR=$(ECO1_DIR)/src/rtl tools/equiv.sh $(ECO1_DIR)/6_final.v $(ECO1_DIR)/synth/stages build/equiv-eco1
