# Testbench runs in Poppy (make bench, or make bench-RUN for one run)

BENCH_RUNS := workload acquire offcentre floor framing flush reset_traffic bist \
              ring_tap reset_ring reset_min bist_tap
BENCH_DIR ?= build/bench
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 7.692
# extra simulator options for every run, for example a two-state zero start:
# BENCH_OPTIONS="--two-state=0 --two-state-module ins"
BENCH_OPTIONS ?=
# threads of each run, and of its build
BENCH_THREADS ?= 4

# The SRAM macros run on the bench's own models around the kit's
# behavioural cores, and the clock-gate cell on the kit's model.
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  tb/ins_watch.sv \
  tb/ins_sram_models.sv

# another RTL folder (a mutant's copy, say) and files added after the bench's own
BENCH_RTL_DIR ?= rtl
BENCH_EXTRA ?=
BENCH_RTL := $(BENCH_RTL_DIR)/ins_pkg.sv $(filter-out $(BENCH_RTL_DIR)/ins_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))
# the preload and the probes bind into the RTL, so only these runs take them
BENCH_FILES := $(BENCH_RTL) tb/ins_counter_preload.sv tb/ins_rtl_probes.sv tb/ins_tb.sv $(BENCH_EXTRA)

# random start state for the minimum-reset run
BENCH_OPTIONS_reset_min := --two-state=random:$(BENCH_SEED) --two-state-module ins

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))

bench: $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_DIR):
	mkdir -p $@

$(BENCH_DIR)/files.f: $(BENCH_FILES) $(lastword $(MAKEFILE_LIST)) | $(BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) $(BENCH_FILES) > $@

# A run passes when its last line is BENCH PASS. A failing run listed in
# tb/pending is reported and does not stop the target.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/files.f
	@poppy sim -f $< --top ins_tb --seed $(BENCH_SEED) --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	  $(BENCH_OPTIONS) $(BENCH_OPTIONS_$*) \
	  +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/$*.log)" = "BENCH PASS" ] \
	    && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$*.log; then \
	  echo "bench $*: pass"; \
	elif grep -Eq ":bench:run/test=$*([*, ]|$$)" tb/pending 2>/dev/null; then \
	  echo "bench $*: fails, pending in tb/pending ($(BENCH_DIR)/$*.log)"; \
	else \
	  grep "BENCH FAIL" $(BENCH_DIR)/$*.log | head -n 5; \
	  echo "bench $*: FAIL ($(BENCH_DIR)/$*.log)"; \
	  exit 1; \
	fi

# Enable checks of the power recovery clock gates (tests/power/README.rst):
# the bench with the checks bound in, four runs side by side on a thread each,
# then the gates' open and shut counts; and the gates' mutants.
GATE_ENABLE_DIR ?= build/gate-enable
GATE_ENABLE_CHECK := tests/power/ins_gate_enable_check.sv

.PHONY: gate-enable-checks gate-enable-mutants

gate-enable-checks:
	rm -rf $(GATE_ENABLE_DIR)/checks
	@$(MAKE) --no-print-directory -k -j4 bench BENCH_DIR=$(GATE_ENABLE_DIR)/checks BENCH_THREADS=1 \
	  BENCH_EXTRA=$(GATE_ENABLE_CHECK) BENCH_OPTIONS="$(BENCH_OPTIONS) +gate_enable_dir=$(GATE_ENABLE_DIR)/checks"; \
	status=$$?; \
	$(PYTHON) tests/power/gate_counts.py $(GATE_ENABLE_DIR)/checks $(BENCH_RUNS) && exit $$status

gate-enable-mutants:
	$(PYTHON) tests/power/gate_enable_mutants.py --out $(GATE_ENABLE_DIR)/mutants --jobs 4
