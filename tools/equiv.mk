# Equivalence proofs (eqcheck); included by the Makefile.
# The synthesized netlist is proved equal to the RTL, with the synthesis
# stages as hints. Each later netlist of the layout flow is proved equal to
# the synthesized one, gate netlist against gate netlist; both proofs claim
# that each power-up of the candidate acts as one of the golden, so the chain
# proves the later netlist against the RTL.
.PHONY: equiv
equiv: $(BUILD_DIR)/1_synth.v
	tools/equiv.sh $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/synth/stages build/equiv

# the last netlist of the layout flow, with scan chains stitched
.PHONY: equiv-place
equiv-place: equiv $(BUILD_DIR)/3_place.def
	tools/equiv.sh --gates $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/3_place.v build/equiv-place

# the routed netlist after the ECO stage, with spares, decap and fill
.PHONY: equiv-final
equiv-final: equiv $(BUILD_DIR)/6_final.def
	tools/equiv.sh --gates $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/6_final.v build/equiv-final

# A bad input: the routed netlist with out_i[0]'s output buffer fed from
# the net that feeds out_i[1]'s. The proof must not pass on it (exit 1, not equivalent, or
# 2, no answer); a pass, or a refused job, fails this target.
MUTANT_NETLIST := build/equiv-final-mutant.v
.PHONY: equiv-final-mutant
equiv-final-mutant: $(BUILD_DIR)/6_final.def
	python3 scripts/netlist_mutant.py $(BUILD_DIR)/6_final.v $(MUTANT_NETLIST) 'out_i[0]' 'out_i[1]'
	status=0; tools/equiv.sh --gates $(BUILD_DIR)/1_synth.v $(MUTANT_NETLIST) build/equiv-final-mutant || status=$$?; \
	  case $$status in \
	    1|2) echo "equiv-final-mutant: the proof does not pass on the bad input (exit $$status)" ;; \
	    *) echo "equiv-final-mutant: FAIL, exit $$status on the bad input"; exit 1 ;; \
	  esac
