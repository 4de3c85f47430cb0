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
