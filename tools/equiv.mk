# Equivalence of the synthesized netlist with the RTL (eqcheck); included by the Makefile
.PHONY: equiv
equiv: $(BUILD_DIR)/1_synth.v
	tools/equiv.sh $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/synth/stages build/equiv
