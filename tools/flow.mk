# Synthesis and layout of ins with gatesyn and laypnr, included by the Makefile

BUILD_DIR ?= build/ins
THREADS := 8
RTL_FILES ?= rtl/ins_pkg.sv $(filter-out rtl/ins_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYN_SDC ?= constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

GATESYN := gatesyn
LAYPNR := laypnr -threads $(THREADS) -no_splash -exit
OPENROAD := openroad -threads 4 -no_splash -exit

SYN_INPUTS := tools/syn.tcl $(RTL_FILES) $(SDC_FILES)
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(SDC_FILES) flow/settings.tcl flow/load.tcl flow/rc.tcl \
  flow/tracks.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_table.tcl flow/pdn.tcl flow/scan.tcl flow/run.sh
PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.def $(SDC_FILES) flow/settings.tcl flow/rc.tcl flow/place.tcl flow/scan_stitch.tcl \
  scripts/check_floorplan.py
IR_INPUTS := $(BUILD_DIR)/3_place.def flow/settings.tcl flow/ir.tcl flow/ir_summary.py
CTS_INPUTS := $(BUILD_DIR)/3_place.def $(SDC_FILES) flow/settings.tcl flow/rc.tcl flow/cts.tcl
ROUTE_INPUTS := $(BUILD_DIR)/4_cts.def $(SDC_FILES) flow/settings.tcl flow/rc.tcl flow/route.tcl flow/finish.tcl \
  flow/via_rc.tcl flow/eco_upsize.tcl
ECO_INPUTS := $(BUILD_DIR)/5_route.def $(SDC_FILES) flow/settings.tcl flow/rc.tcl flow/via_rc.tcl flow/eco_extract.tcl flow/eco.tcl \
  flow/finish.tcl
GDS_INPUTS := $(BUILD_DIR)/6_final.def flow/gds.py

# A stage runs again only when the content of one of its inputs changes. Its
# .sha file holds their checksums and is rewritten only when they differ.
# The temporary file is named by process, so that make calls running side by
# side can check one stage at once.
define checksums
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(1) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: synth floorplan place ir cts route eco gds synth-units FORCE
FORCE:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.def
place: $(BUILD_DIR)/3_place.def
ir: $(BUILD_DIR)/ir_VDD.voltage.csv
cts: $(BUILD_DIR)/4_cts.def
route: $(BUILD_DIR)/5_route.def
eco: $(BUILD_DIR)/6_final.def
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/.synth.sha: FORCE
	$(call checksums,$(SYN_INPUTS))
$(BUILD_DIR)/.floorplan.sha: $(BUILD_DIR)/1_synth.v FORCE
	$(call checksums,$(FLOORPLAN_INPUTS))
$(BUILD_DIR)/.place.sha: $(BUILD_DIR)/2_floorplan.def FORCE
	$(call checksums,$(PLACE_INPUTS))
$(BUILD_DIR)/.ir.sha: $(BUILD_DIR)/3_place.def FORCE
	$(call checksums,$(IR_INPUTS))
$(BUILD_DIR)/.cts.sha: $(BUILD_DIR)/3_place.def FORCE
	$(call checksums,$(CTS_INPUTS))
$(BUILD_DIR)/.route.sha: $(BUILD_DIR)/4_cts.def FORCE
	$(call checksums,$(ROUTE_INPUTS))
$(BUILD_DIR)/.eco.sha: $(BUILD_DIR)/5_route.def FORCE
	$(call checksums,$(ECO_INPUTS))
$(BUILD_DIR)/.gds.sha: $(BUILD_DIR)/6_final.def FORCE
	$(call checksums,$(GDS_INPUTS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/.synth.sha
	@mkdir -p $(BUILD_DIR)/synth $(BUILD_DIR)/logs
	$(GATESYN) tools/syn.tcl $(BUILD_DIR)/synth $(SYN_SDC) $(RTL_FILES) > $(BUILD_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(BUILD_DIR)/logs/synth.log || true
	cp $(BUILD_DIR)/synth/ins.v $@

$(BUILD_DIR)/2_floorplan.def: $(BUILD_DIR)/.floorplan.sha
	BUILD_DIR=$(BUILD_DIR) NETLIST=$(BUILD_DIR)/1_synth.v PNR="$(LAYPNR)" flow/run.sh floorplan

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/.place.sha
	BUILD_DIR=$(BUILD_DIR) PNR="$(LAYPNR)" flow/run.sh place
	python3 scripts/check_floorplan.py $@ | tee $(BUILD_DIR)/logs/check_floorplan.log

$(BUILD_DIR)/ir_VDD.voltage.csv: $(BUILD_DIR)/.ir.sha
	BUILD_DIR=$(BUILD_DIR) PNR="$(LAYPNR)" flow/run.sh ir
	python3 flow/ir_summary.py $(BUILD_DIR) --radius 100 | tee $(BUILD_DIR)/ir_summary.txt

$(BUILD_DIR)/4_cts.def: $(BUILD_DIR)/.cts.sha
	BUILD_DIR=$(BUILD_DIR) PNR="$(LAYPNR)" flow/run.sh cts

$(BUILD_DIR)/5_route.def: $(BUILD_DIR)/.route.sha
	BUILD_DIR=$(BUILD_DIR) PNR="$(LAYPNR)" flow/run.sh route

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/.eco.sha
	BUILD_DIR=$(BUILD_DIR) PNR="$(LAYPNR)" flow/run.sh eco_extract
	BUILD_DIR=$(BUILD_DIR) PNR="$(LAYPNR)" flow/run.sh eco

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/.gds.sha
	BUILD_DIR=$(BUILD_DIR) flow/run.sh gds

synth-units:
	@mkdir -p $(BUILD_DIR)/synth_units $(BUILD_DIR)/logs
	SYN_UNITS="$$(grep -o '^  ins_[a-z_]* u_' rtl/ins.sv | awk '{print $$1}' | sort -u | tr '\n' ' ')" \
	  $(GATESYN) tools/syn.tcl $(BUILD_DIR)/synth_units $(SYN_SDC) $(RTL_FILES) > $(BUILD_DIR)/logs/synth_units.log 2>&1
	@grep "^=== \|cells$$" $(BUILD_DIR)/synth_units/unit_cells.txt | paste - - \
	  | awk '$$2 == "design" {print "total", $$5, $$6; next} {print $$2, $$4, $$5}'

# Hand-off views: LEF, netlists and the SPEF of each corner in one session,
# then the Liberty model of each mode and corner and the SDC of each mode in
# sessions of their own
VIEW_DIR := $(BUILD_DIR)/views
# the mode files, which a metal-only ECO may take from a patched copy
VIEW_SDC_DIR ?= constraints
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift bist
VIEWS_INPUTS := $(BUILD_DIR)/6_final.def $(wildcard $(VIEW_SDC_DIR)/*.sdc) flow/settings.tcl flow/via_rc.tcl flow/spef_corners.tcl flow/abstract.tcl \
  flow/timing_model.tcl flow/export_sdc.tcl
VIEW_SESSION_FILES := $(VIEW_DIR)/ins.lef $(VIEW_DIR)/ins.v $(VIEW_DIR)/ins_pg.v \
  $(foreach c,$(VIEW_CORNERS),$(VIEW_DIR)/ins_$(c).spef)
VIEW_LIBS := $(foreach c,$(VIEW_CORNERS),$(VIEW_DIR)/ins_$(c).lib $(VIEW_DIR)/ins_shift_$(c).lib)
VIEW_FILES := $(VIEW_DIR)/ins.gds $(VIEW_SESSION_FILES) $(VIEW_LIBS) \
  $(foreach m,$(VIEW_MODES),$(VIEW_DIR)/ins_$(m).sdc)

.PHONY: views views-manifest leakage
views: $(VIEW_FILES)

$(BUILD_DIR)/.views.sha: $(BUILD_DIR)/6_final.def FORCE
	$(call checksums,$(VIEWS_INPUTS))

$(VIEW_SESSION_FILES) &: $(BUILD_DIR)/.views.sha
	BUILD_DIR=$(BUILD_DIR) PNR="$(LAYPNR)" flow/run.sh abstract
	sed -i -e '1i # Generated by make views (flow/abstract.tcl) from the final layout' -e '/generated-by:/d' \
	  $(VIEW_DIR)/ins.lef
	sed -i '1i // Generated by make views (flow/abstract.tcl) from the final layout' $(VIEW_DIR)/ins.v $(VIEW_DIR)/ins_pg.v

$(VIEW_DIR)/ins_shift_%.lib: $(VIEW_DIR)/ins_%.spef
	VIEW_MODE=shift VIEW_CORNER=$* STAGE_LOG=timing_model_shift_$* VIEW_SDC_DIR=$(VIEW_SDC_DIR) BUILD_DIR=$(BUILD_DIR) PNR="$(LAYPNR)" \
	  flow/run.sh timing_model
	sed -i -e '1i /* Generated by make views (flow/timing_model.tcl) from the final layout, mode shift, corner $* */' \
	  -e '/generated-by:/d' $@

$(VIEW_DIR)/ins_%.lib: $(VIEW_DIR)/ins_%.spef
	VIEW_MODE=func VIEW_CORNER=$* STAGE_LOG=timing_model_$* VIEW_SDC_DIR=$(VIEW_SDC_DIR) BUILD_DIR=$(BUILD_DIR) PNR="$(LAYPNR)" \
	  flow/run.sh timing_model
	sed -i -e '1i /* Generated by make views (flow/timing_model.tcl) from the final layout, corner $* */' \
	  -e '/generated-by:/d' $@

$(VIEW_DIR)/ins_%.sdc: $(VIEW_DIR)/ins_slow.spef
	VIEW_MODE=$* STAGE_LOG=export_sdc_$* VIEW_SDC_DIR=$(VIEW_SDC_DIR) BUILD_DIR=$(BUILD_DIR) PNR="$(LAYPNR)" flow/run.sh export_sdc
	sed -i -e '1i # Generated by make views (flow/export_sdc.tcl) from the final layout, mode $*' -e '/generated-by:/d' $@

$(VIEW_DIR)/ins.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Size and SHA-256 of every view, for the release record
views-manifest: $(VIEW_DIR)/MANIFEST.rst

$(VIEW_DIR)/MANIFEST.rst: $(VIEW_FILES) scripts/view_manifest.py
	$(PYTHON) scripts/view_manifest.py --out $@ $(VIEW_FILES)

# Leakage of the final layout at each corner, one session a corner. The
# report's Clock row holds the decap cells, which have no clock pin.
LEAKAGE_REPORTS := $(foreach c,$(VIEW_CORNERS),$(BUILD_DIR)/leakage_$(c).rpt)

leakage: $(LEAKAGE_REPORTS)
	@for report in $(LEAKAGE_REPORTS); do \
	  grep -q "^Total " $$report || { echo "no Total row in $$report"; exit 1; }; \
	  awk -v report=$$report '/^(Clock|Macro|Total) / {printf "%s %s leakage %.1f uW\n", report, $$1, $$4 * 1e6}' $$report; \
	done

$(BUILD_DIR)/.leakage.sha: $(BUILD_DIR)/6_final.def FORCE
	$(call checksums,$(BUILD_DIR)/6_final.def flow/settings.tcl flow/leakage.tcl)

$(BUILD_DIR)/leakage_%.rpt: $(BUILD_DIR)/.leakage.sha
	VIEW_CORNER=$* STAGE_LOG=leakage_$* BUILD_DIR=$(BUILD_DIR) PNR="$(LAYPNR)" flow/run.sh leakage

# Power of a final layout (POWER_LAYOUT) at the typical corner with the
# activity, port constraints and macro views of a sign-off run on it
# (POWER_SIGNOFF), by group, unit and register, into build/power/POWER_NAME.
# The session's log goes there too, so that a finished release's folders are
# only read. This step runs in OpenROAD, not the layout tool: the layout
# tool gives each flip-flop's clock pin half the internal power that
# sign-off's power check gives it (r17), so its breakdown does not add up to
# the signed-off figure, and OpenROAD's equals sign-off's cell by cell.
POWER_LAYOUT ?= $(BUILD_DIR)
POWER_SIGNOFF ?= build/signoff/ins
POWER_NAME ?= ins
POWER_DIR := build/power/$(POWER_NAME)
POWER_DOC ?= $(POWER_DIR)/power_breakdown.rst

.PHONY: power-breakdown
power-breakdown: $(POWER_DOC)

$(POWER_DIR)/instances.tsv: $(POWER_LAYOUT)/6_final.def $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
  $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_SIGNOFF)/power/ports.sdc $(SDC_FILES) flow/settings.tcl flow/power_breakdown.tcl
	POWER_DEF=$(POWER_LAYOUT)/6_final.def POWER_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl POWER_PORTS=$(POWER_SIGNOFF)/power/ports.sdc \
	  POWER_MACRO_LIBS="$(wildcard $(POWER_SIGNOFF)/power/macro*.lib)" POWER_DIR=$(POWER_DIR) \
	  BUILD_DIR=$(POWER_DIR) PNR="$(OPENROAD)" flow/run.sh power_breakdown

$(POWER_DOC): $(POWER_DIR)/instances.tsv scripts/power_breakdown.py signoff/ins.toml
	set -o pipefail; $(PYTHON) scripts/power_breakdown.py --dir $(POWER_DIR) --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	  --signoff $(POWER_SIGNOFF) --config signoff/ins.toml --rst $@.part | tee $(POWER_DIR)/summary.txt
	mv $@.part $@

# Worst setup and hold slack of the final layout in each mode at the slow and
# fast corners, once with the kit's standard cell Liberty and once with the
# flow platform's copy that sign-off reads, both on the same parasitics: by
# default sign-off's, from a whole sign-off run (SIGNOFF_PARASITICS)
COMPARE_DIR ?= $(BUILD_DIR)/liberty_compare
SIGNOFF_PARASITICS ?= build/signoff/ins/parasitics
COMPARE_SPEF_slow ?= $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
COMPARE_SPEF_fast ?= $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
COMPARE_SDC_DIR ?= constraints
COMPARE_SESSIONS := $(foreach m,func shift bist,$(foreach c,slow fast,$(foreach l,kit platform,$(m)_$(c)_$(l))))

.PHONY: liberty-compare
liberty-compare: $(foreach s,$(COMPARE_SESSIONS),$(COMPARE_DIR)/$(s).txt)
	@cat $^

$(COMPARE_DIR)/%.txt: $(BUILD_DIR)/6_final.odb flow/liberty_compare.tcl
	COMPARE_MODE=$(word 1,$(subst _, ,$*)) COMPARE_CORNER=$(word 2,$(subst _, ,$*)) \
	  COMPARE_LIBERTY=$(word 3,$(subst _, ,$*)) COMPARE_DIR=$(COMPARE_DIR) STAGE_LOG=liberty_compare_$* \
	  COMPARE_SPEF=$(COMPARE_SPEF_$(word 2,$(subst _, ,$*))) COMPARE_SDC_DIR=$(COMPARE_SDC_DIR) \
	  BUILD_DIR=$(BUILD_DIR) PNR="$(LAYPNR)" flow/run.sh liberty_compare
