# Coelacanth-INS: model, bench, synthesis, layout and sign-off
#
#   make vectors      regenerate the bench cases from the reference model
#   make model-test   self-tests of the reference model
#   make depth-sets   the depth case over 400 data sets in the reference model
#   make depth-study  the depth case under other frequency rules over 2,200 data sets (model/depth_study.py)
#   make bench        bench runs in the project's simulator (tools/sim.mk)
#   make signoff-bench  lock, design and bench checks of the sign-off tool
#   make place        synthesis, floorplan, scan flop swap and placement
#   make early        sign-off's constraint check on the placed design, every mode
#   make equiv        equivalence of the synthesized netlist with the RTL
#   make equiv-final  the routed netlist proved equal to the synthesized one, after make equiv
#   make equiv-final-mutant  that proof on a routed netlist with two outputs crossed, which must not pass
#   make gate-checks  scan shift, memory test and four-state checks on the netlist
#   make ci           everything that continuous integration runs
#   make gds          clock trees, routing, ECO stage, merged and filled GDS
#   make signoff-layout  the sign-off tool's layout and timing checks, routed
#   make power-typical  the sign-off tool's power check at the typical workload
#   make views        hand-off views of the final layout (tools/flow.mk)
#   make views-update copy the LEF and Liberty views into views/
#   make lef-compare  the final LEF's size, pins and obstructions against release 1.1's
#   make drc-extra    the kit's extra DRC rules on the final GDS, by rule
#   make edge-clearance  distance from the outline to each layer's shapes, GDS
#   make liberty-compare  worst slacks with the kit's and the platform's Liberty
#   make picture      the final layout's cells coloured by unit (RUN names the run)
#   make signoff      the whole sign-off run on the final layout and the project's own checks
#   make eco-compare  a metal-only ECO's DEF and GDS against the final layout (eco/README.rst)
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
# CI leaves out the sign-off tool's router check, which takes most of its time:
# the router's own violation count and the routed check stand in there, and
# the whole sign-off run makes it
CI_LAYOUT_CHECKS ?= placement,macros,grid,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions

include tools/flow.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/gate.mk
-include tools/clock.mk

.PHONY: picture views-update edge-clearance drc-extra help vectors vectors-check model-test signoff-bench signoff-ci signoff-layout signoff-layout-ci routed-check gate-checks-final mutants early floorplan-check final-check ci signoff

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

# the specification's depth case over 200 data sets with each of two prefixes
.PHONY: depth-sets
depth-sets:
	$(PYTHON) model/depth_sets.py --sets 200 --prefixes 0,192

# the depth case under the specification's frequency estimate, release
# 2.2's trim and other rules, over two groups of 1,100 data sets (about 18
# minutes on 7 processes); a study, not a check, and outside CI
DEPTH_STUDY_PROCESSES ?= 8
.PHONY: depth-study
depth-study:
	$(PYTHON) model/depth_study.py all --processes $(DEPTH_STUDY_PROCESSES)

signoff-bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

signoff-ci:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/signoff/ci

signoff-layout: $(BUILD_DIR)/6_final.def
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(LAYOUT_CHECKS) --out build/signoff/layout

signoff-layout-ci: $(BUILD_DIR)/6_final.def
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_LAYOUT_CHECKS) --out build/signoff/layout-ci

# every signal net routed, and the router's last reports of the routing and
# ECO stages empty
routed-check: $(BUILD_DIR)/6_final.def
	$(PYTHON) scripts/check_routed.py $(BUILD_DIR)/6_final.def --router-report $(BUILD_DIR)/5_route_drc.rpt \
	  --router-report $(BUILD_DIR)/6_eco_drc.rpt

# Power at the typical workload (the bench's typical case: trackers locked, no
# impulses), where the macros count by their simulated accesses. Another
# release is named by TYPICAL_LAYOUT (the final layout without its suffix),
# TYPICAL_SYNTH and TYPICAL_RTL, with TYPICAL_DIR and TYPICAL_OUT apart from
# the build's. The target names no layout file as a prerequisite, so that it
# never starts the layout flow.
TYPICAL_DIR ?= build/typical
TYPICAL_OUT ?= build/signoff/typical
TYPICAL_RTL ?=
TYPICAL_LAYOUT ?=
TYPICAL_SYNTH ?=
.PHONY: power-typical-config power-typical

power-typical-config:
	$(PYTHON) scripts/typical_config.py --out $(TYPICAL_DIR) $(if $(TYPICAL_RTL),--rtl $(TYPICAL_RTL)) \
	  $(if $(TYPICAL_LAYOUT),--layout $(TYPICAL_LAYOUT)) $(if $(TYPICAL_SYNTH),--synth $(TYPICAL_SYNTH))
	$(SIGNOFF) validate $(TYPICAL_DIR)/ins_typical.toml

power-typical: power-typical-config
	$(SIGNOFF) run $(TYPICAL_DIR)/ins_typical.toml -j 4 --only power --out $(TYPICAL_OUT)

gate-checks-final: $(BUILD_DIR)/6_final.def
	$(MAKE) gate-checks NETLIST=$(BUILD_DIR)/6_final.v

ci:
	scripts/ci.sh

early: $(BUILD_DIR)/3_place.def
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/3_place.def --out build/signoff/early

floorplan-check: $(BUILD_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/3_place.def

final-check: $(BUILD_DIR)/6_final.def
	$(PYTHON) scripts/check_final.py $(BUILD_DIR)/6_final.def --pending signoff/pending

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

# The whole sign-off run on the final layout, then the project's own checks.
# Five jobs keep a run within about 36 GB: on 8, release run r20 took 41.9 GB.
SIGNOFF_RUN_JOBS ?= 5
signoff: $(BUILD_DIR)/6_final.gds views
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) floorplan-check final-check routed-check gate-checks-final clock-report exceptions-report

# The outside of the final layout against release 1.1's LEF (a copy of the
# view handed off at fc069ce), which the pin table came from: size, pins and
# obstructions shape for shape, with the pins' antenna figures counted apart
LEF_REFERENCE ?= views/release_1.1/ins.lef
.PHONY: lef-compare
lef-compare: $(BUILD_DIR)/views/ins.lef
	$(PYTHON) scripts/lef_compare.py $(LEF_REFERENCE) $(BUILD_DIR)/views/ins.lef

# A metal-only ECO on the final layout (eco/README.rst): its cells, supply and
# signal wiring against the final DEF, and its GDS layer by layer, with the
# nets that the ECO's stage names (ECO_NETS) and the layers it may change
ECO_DIR ?= build/eco
ECO_NETS ?= $(ECO_DIR)/eco_edit.rpt
ECO_LAYERS ?= Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
.PHONY: eco-compare
eco-compare: $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.gds
	$(PYTHON) scripts/def_compare.py $(BUILD_DIR)/6_final.def $(ECO_DIR)/6_final.def --nets $(ECO_NETS) \
	  --out $(ECO_DIR)/def_compare.rpt
	set -o pipefail; $(PYTHON) scripts/gds_compare.py --changed $(ECO_LAYERS) $(BUILD_DIR)/6_final.gds $(ECO_DIR)/6_final.gds \
	  | tee $(ECO_DIR)/gds_compare.rpt
