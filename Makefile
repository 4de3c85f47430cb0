# Coelacanth-INS: model, bench, synthesis, layout and sign-off
#
#   make vectors      regenerate the bench cases from the reference model
#   make model-test   self-tests of the reference model
#   make bench        bench runs in the project's simulator (tools/sim.mk)
#   make signoff-bench  lock, design and bench checks of the sign-off tool
#   make place        synthesis, floorplan, scan flop swap and placement
#   make early        sign-off's constraint check on the placed design, every mode
#   make equiv        equivalence of the synthesized netlist with the RTL
#   make gate-checks  scan shift, memory test and four-state checks on the netlist
#   make ci           everything that continuous integration runs
#   make gds          clock trees, routing, ECO stage, merged and filled GDS
#   make signoff-layout  the sign-off tool's layout and timing checks, routed
#   make views        hand-off views of the final layout (tools/flow.mk)
#   make views-update copy the LEF and Liberty views into views/
#   make drc-extra    the kit's extra DRC rules on the final GDS, by rule
#   make edge-clearance  distance from the outline to each layer's shapes, GDS
#   make liberty-compare  worst slacks with the kit's and the platform's Liberty
#   make picture      the final layout's cells coloured by unit (RUN names the run)
#   make signoff      the whole sign-off run on the final layout, then on ECO 1's
#   make eco1         ECO 1: patched copy, its synthesis, cones, ECO stage, GDS, views
#   make eco1-checks  the project's own checks on ECO 1's layout
#   make eco1-old-bench  release 1.0's bench on ECO 1's netlist, which must fail
#   make picture-eco1 ECO 1's layout with its changed nets and spares marked
#
# Tool-specific commands live in tools/ (see tools/README.rst).

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ins.toml
BUILD_DIR ?= build/ins
SIGNOFF_JOBS ?= 8
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_ARGS ?=
CI_CHECKS ?= lock,design,bench,mutants,coverage
LAYOUT_CHECKS ?= placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions

include tools/flow.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/gate.mk
-include tools/clock.mk

.PHONY: picture views-update edge-clearance drc-extra help vectors vectors-check model-test signoff-bench signoff-ci signoff-layout gate-checks-final mutants early floorplan-check final-check ci signoff

help:
	@sed -n '3,26p' Makefile

vectors:
	$(PYTHON) model/gen_cases.py

vectors-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	cp -r tests/cases build/cases-check/committed
	$(PYTHON) model/gen_cases.py
	diff -r build/cases-check/committed tests/cases

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

signoff-bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

signoff-ci:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/signoff/ci

signoff-layout: $(BUILD_DIR)/6_final.def
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(LAYOUT_CHECKS) --out build/signoff/layout

gate-checks-final: $(BUILD_DIR)/6_final.def
	$(MAKE) gate-checks NETLIST=$(BUILD_DIR)/6_final.v

ci:
	scripts/ci.sh

early: $(BUILD_DIR)/3_place.def
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/3_place.def --out build/signoff/early

floorplan-check: $(BUILD_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/3_place.def

final-check: $(BUILD_DIR)/6_final.def
	$(PYTHON) scripts/check_final.py $(BUILD_DIR)/6_final.def

# the kit's extra DRC rules on the final GDS, outside CI: about 2.5 hours on
# 3 jobs, up to 9 GB a deck; never beside a whole sign-off run, which needs
# most of the machine's memory. The rule table counts each deck's markers,
# also when the run fails.
DRC_EXTRA_JOBS ?= 3
drc-extra: $(BUILD_DIR)/6_final.gds
	status=0; $(SIGNOFF) run signoff/ins_drc_extra.toml -j $(DRC_EXTRA_JOBS) --only drc -D layout=$(BUILD_DIR)/6_final \
	  -D synth=$(BUILD_DIR)/1_synth.v --out build/signoff/drc_extra || status=$$?; \
	$(PYTHON) scripts/drc_rule_table.py build/signoff/drc_extra/drc --out build/signoff/drc_extra/rules.csv \
	  --run "$(RUN)" && exit $$status

# distance from the outline to the nearest shape of each layer, by edge
edge-clearance: $(BUILD_DIR)/6_final.gds
	$(PYTHON) scripts/edge_clearance.py $(BUILD_DIR)/6_final.gds --top ins

# picture for the README and the run records
RUN ?= final
picture: $(BUILD_DIR)/6_final.def
	$(PYTHON) scripts/unit_picture.py $(BUILD_DIR)/6_final.def doc/img/ins_units_$(RUN).png --run $(RUN)

# the committed LEF and Liberty views, which sign-off compares with new ones
views-update: views
	cp $(VIEW_DIR)/ins.lef $(VIEW_LIBS) views/

# the sign-off tool on the rebuilt layout, then the project's own checks,
# then the same for ECO 1
signoff: $(BUILD_DIR)/6_final.gds views
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) floorplan-check final-check gate-checks-final clock-report
	$(MAKE) signoff-eco1

# ECO 1 on release 1.0 (eco/README.rst). The patch goes onto a copy of the
# frozen RTL, model, cases and bench under build/, which the patched design
# description names.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_FROZEN := rtl model tests tb
ECO1_REGISTERS := u_output.out_erasure*
# metal and via layers that the ECO may change, as in its sign-off configuration
ECO1_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
ECO1_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,2P_512x32 2P_256x32 2P_256x16 1P_512x64 1P_512x32,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: eco1 eco1-src eco1-checks eco1-compare eco1-old-bench signoff-eco1 eco1-views-update picture-eco1 \
  eco1-views-manifest
eco1: eco1-views

eco1-src: $(ECO1_SRC)/.applied

$(ECO1_DIR)/.src.sha: FORCE
	$(call checksums,eco/eco1.patch design.json scripts/eco_design.py $(shell git ls-files $(ECO1_FROZEN) 2>/dev/null || find $(ECO1_FROZEN) -type f))

$(ECO1_SRC)/.applied: $(ECO1_DIR)/.src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_FROZEN) $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < eco/eco1.patch
	$(PYTHON) scripts/eco_design.py design.json $(ECO1_SRC) --plusarg +cases=$(ECO1_SRC)/tests/cases > $(ECO1_SRC)/design.json
	touch $@

# Sub-makes on the ECO's folder use release 1.0's rules for synthesis, GDS
# and views, which these would shadow
ifneq ($(BUILD_DIR),$(ECO1_DIR))
$(ECO1_DIR)/1_synth.v: $(ECO1_SRC)/.applied
	$(MAKE) --no-print-directory eco1-synth

# the changed registers' cones, patched synthesis against the frozen final netlist
$(ECO1_DIR)/cones.rpt: $(ECO1_DIR)/1_synth.v $(BUILD_DIR)/6_final.def scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py $(BUILD_DIR)/6_final.v $(ECO1_DIR)/1_synth.v --register '$(ECO1_REGISTERS)' \
	  $(foreach lib,$(ECO1_LIBS),--lib $(lib)) --out $@.part
	mv $@.part $@

# cells, supply and signal wiring against release 1.0's DEF, and base layers
# against its GDS
eco1-compare: $(ECO1_DIR)/6_final.def eco1-gds
	$(PYTHON) scripts/def_compare.py $(BUILD_DIR)/6_final.def $(ECO1_DIR)/6_final.def --nets $(ECO1_DIR)/eco1_edit.rpt \
	  --out $(ECO1_DIR)/def_compare.rpt
	set -o pipefail; $(PYTHON) scripts/gds_compare.py --changed $(ECO1_LAYERS) $(BUILD_DIR)/6_final.gds $(ECO1_DIR)/6_final.gds \
	  | tee $(ECO1_DIR)/gds_compare.rpt

# the project's own checks on the ECO's layout: spares, decap, the
# extractor's open-net pattern, scan shift, memory test, four-state checks and
# clock trees
eco1-checks: $(ECO1_DIR)/6_final.def eco1-compare
	$(PYTHON) scripts/check_final.py $(ECO1_DIR)/6_final.def
	$(PYTHON) scripts/def_junctions.py $(ECO1_DIR)/6_final.def
	$(MAKE) --no-print-directory gate-checks NETLIST=$(ECO1_DIR)/6_final.v GATE_DIR=build/gate-eco1 GATE_RTL_DIR=$(ECO1_SRC)/rtl
	$(MAKE) --no-print-directory clock-report BUILD_DIR=$(ECO1_DIR) CLOCK_DOC=$(ECO1_DIR)/clock_tree.rst -o $(ECO1_DIR)/6_final.def

# Release 1.0's bench on the ECO's final netlist, run once for the record: it
# must fail where the change shows
eco1-old-bench: $(ECO1_DIR)/6_final.def
	! $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only design,gatesim -D layout=$(ECO1_DIR)/6_final \
	  -D synth=$(BUILD_DIR)/1_synth.v --out build/signoff/eco1_old_bench

# The frozen check keeps both layouts in the sign-off tool's own process
# (about 22 GB), so the ECO's run takes fewer jobs: on 8 it ran out of the
# machine's 47 GB during the DRC and LVS decks.
ECO1_SIGNOFF_JOBS ?= 4
signoff-eco1: eco1-views
	$(SIGNOFF) run signoff/ins_eco1.toml -j $(ECO1_SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) eco1-checks

endif

# size and SHA-256 of every view of the ECO, for the release record
eco1-views-manifest: eco1-views
	$(MAKE) --no-print-directory views-manifest BUILD_DIR=$(ECO1_DIR) -o $(ECO1_DIR)/6_final.def -o $(ECO1_DIR)/6_final.gds

# the ECO's picture, with the changed nets and the used spares marked
picture-eco1: $(ECO1_DIR)/6_final.def
	$(PYTHON) scripts/unit_picture.py $(ECO1_DIR)/6_final.def doc/img/ins_eco1_$(RUN).png --run $(RUN) \
	  --eco $(ECO1_DIR)/eco1_edit.rpt

eco1-views-update: eco1-views
	mkdir -p views/eco1
	cp $(ECO1_DIR)/views/ins.lef $(subst $(BUILD_DIR)/,$(ECO1_DIR)/,$(VIEW_LIBS)) views/eco1/
