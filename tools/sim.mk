# Testbench runs in Poppy (make bench, or make bench-RUN for one run)

BENCH_RUNS := workload acquire offcentre depth floor framing flush reset_traffic bist \
              ring_tap reset_ring reset_min bist_tap reset_read reset_mbist fill_status \
              trim_write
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

# Scan-mode run of the ring node and register file on tck alone
# (tests/scan_ring/README.rst), and mutant 33 of the sign-off mutation draw,
# which ties the ring root mux's tck input low.
SCAN_RING_DIR ?= build/scan-ring
SCAN_RING_RTL_DIR ?= rtl
SCAN_RING_RUN_DIR ?= $(SCAN_RING_DIR)/test
SCAN_RING_SEED ?= 1
SCAN_RING_THREADS ?= 4
SCAN_RING_RTL = $(SCAN_RING_RTL_DIR)/ins_pkg.sv $(filter-out %/ins_pkg.sv,$(sort $(wildcard $(SCAN_RING_RTL_DIR)/*.sv)))
# the folder that the mutant run tests, which an unmutated copy must fail
SCAN_RING_MUTANT_RTL ?= $(SCAN_RING_DIR)/mutant/rtl

.PHONY: scan-ring-test scan-ring-mutant

scan-ring-test:
	mkdir -p $(SCAN_RING_RUN_DIR)
	printf '%s\n' +define+FUNCTIONAL $(BENCH_MODELS) $(SCAN_RING_RTL) tests/scan_ring/scan_ring_tb.sv \
	  > $(SCAN_RING_RUN_DIR)/files.f
	@poppy sim -f $(SCAN_RING_RUN_DIR)/files.f --top scan_ring_tb --seed $(SCAN_RING_SEED) \
	  --threads $(SCAN_RING_THREADS) --build-threads $(SCAN_RING_THREADS) > $(SCAN_RING_RUN_DIR)/sim.log 2>&1; \
	status=$$?; \
	echo $$status > $(SCAN_RING_RUN_DIR)/status; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SCAN_RING_RUN_DIR)/sim.log)" = "SCAN RING PASS" ]; then \
	  echo "scan-ring-test: pass ($(SCAN_RING_RUN_DIR)/sim.log)"; \
	else \
	  grep -v "^ *Time:" $(SCAN_RING_RUN_DIR)/sim.log | tail -n 12; \
	  echo "scan-ring-test: FAIL ($(SCAN_RING_RUN_DIR)/sim.log)"; \
	  exit 1; \
	fi

# The copy must differ from rtl/ins.sv in exactly one line, or the edit missed
# its instance. The mutant is caught only when the simulation ran, exited
# nonzero and ended in SCAN RING FAIL, so a build error never counts.
scan-ring-mutant:
	rm -rf $(SCAN_RING_DIR)/mutant
	mkdir -p $(SCAN_RING_DIR)/mutant
	cp -r $(SCAN_RING_RTL_DIR) $(SCAN_RING_DIR)/mutant/rtl
	sed -i "/ins_clock_mux u_ring_clock_mux (/,/);/ s/\.clk_test *(tck)/.clk_test (1'b0)/" \
	  $(SCAN_RING_DIR)/mutant/rtl/ins.sv
	@changed=$$(diff $(SCAN_RING_RTL_DIR)/ins.sv $(SCAN_RING_DIR)/mutant/rtl/ins.sv | grep -c "^>"); \
	if [ "$$changed" != 1 ] || ! grep -q "clk_test (1'b0)" $(SCAN_RING_DIR)/mutant/rtl/ins.sv; then \
	  echo "scan-ring-mutant: FAIL, $$changed lines changed in $(SCAN_RING_DIR)/mutant/rtl/ins.sv, expected the tck input of u_ring_clock_mux"; \
	  exit 1; \
	fi
	@$(MAKE) --no-print-directory -s scan-ring-test SCAN_RING_RTL_DIR=$(SCAN_RING_MUTANT_RTL) \
	  SCAN_RING_RUN_DIR=$(SCAN_RING_DIR)/mutant/run > $(SCAN_RING_DIR)/mutant/make.log 2>&1; \
	log=$(SCAN_RING_DIR)/mutant/run/sim.log; \
	if [ ! -f $$log ] || [ ! -f $(SCAN_RING_DIR)/mutant/run/status ]; then \
	  tail -n 12 $(SCAN_RING_DIR)/mutant/make.log; \
	  echo "scan-ring-mutant: FAIL, the test did not run on $(SCAN_RING_MUTANT_RTL)"; \
	  exit 1; \
	elif [ "$$(cat $(SCAN_RING_DIR)/mutant/run/status)" != 0 ] && [ "$$(tail -n 1 $$log)" = "SCAN RING FAIL" ]; then \
	  grep -m 3 "^ERROR" $$log; \
	  echo "scan-ring-mutant: caught, the test fails on $(SCAN_RING_MUTANT_RTL) ($$log)"; \
	elif [ "$$(tail -n 1 $$log)" = "SCAN RING PASS" ]; then \
	  echo "scan-ring-mutant: FAIL, the test passes on $(SCAN_RING_MUTANT_RTL) ($$log)"; \
	  exit 1; \
	else \
	  tail -n 12 $$log; \
	  echo "scan-ring-mutant: FAIL, the test did not finish on $(SCAN_RING_MUTANT_RTL) ($$log)"; \
	  exit 1; \
	fi
