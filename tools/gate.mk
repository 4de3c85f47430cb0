# Gate-level checks in Poppy: scan shift, memory test through the TAP and
# known control outputs after reset (make scan-check, bist-check, xcheck-rtl,
# xcheck-netlist)

NETLIST ?= build/ins/3_place.v
GATE_DIR ?= build/gate
BIST_MACROS := 19
GATE_SEED ?= 1
PYTHON ?= python3

# kit simulation models: SRAM macros and standard cells
GATE_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS := \
  $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

GATE_RTL_DIR ?= rtl
GATE_RTL = $(GATE_RTL_DIR)/ins_pkg.sv $(filter-out %/ins_pkg.sv,$(sort $(wildcard $(GATE_RTL_DIR)/*.sv)))

# The SRAM models set no time unit. Netlists run without the cells' specify
# blocks, whose delays are all zero.
GATE_SIM := poppy sim --seed $(GATE_SEED) --timescale 1ns/10ps +incdir+tests/gate
GATE_NETLIST_SIM := $(GATE_SIM) -nospecify

# A run passes when the simulator exits 0 and the log ends in "<WORD> PASS".
# Arguments: log, word, check name.
define gate_verdict
status=$$?; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1))" = "$(2) PASS" ]; then \
  echo "$(3): pass ($(1))"; \
else \
  tail -n 20 $(1); \
  echo "$(3): FAIL ($(1))"; \
  exit 1; \
fi
endef

.PHONY: gate-checks scan-check bist-check xcheck-rtl xcheck-netlist

gate-checks: scan-check bist-check xcheck-rtl xcheck-netlist

$(GATE_DIR):
	mkdir -p $@

# chain lengths and membership from the netlist, then the shift itself
scan-check: | $(GATE_DIR)
	rm -f $(GATE_DIR)/chains.f
	@$(PYTHON) tests/gate/chains.py $(NETLIST) --plusargs $(GATE_DIR)/chains.f \
	  --report $(GATE_DIR)/chains.rpt > $(GATE_DIR)/chains.log; \
	status=$$?; \
	tail -n 1 $(GATE_DIR)/chains.log; \
	if [ $$status -ne 0 ]; then grep "CHAIN FAULT" $(GATE_DIR)/chains.log | head -n 10; exit 1; fi
	printf '%s\n' +define+FUNCTIONAL $(GATE_MODELS) $(NETLIST) tests/gate/scan_shift_tb.sv > $(GATE_DIR)/scan.f
	@$(GATE_NETLIST_SIM) -f $(GATE_DIR)/scan.f -f $(GATE_DIR)/chains.f --top scan_shift_tb \
	  > $(GATE_DIR)/scan.log 2>&1; \
	$(call gate_verdict,$(GATE_DIR)/scan.log,SCAN,scan-check)

bist-check: | $(GATE_DIR)
	printf '%s\n' +define+FUNCTIONAL $(GATE_MODELS) $(NETLIST) tests/gate/bist_tb.sv > $(GATE_DIR)/bist.f
	@$(GATE_NETLIST_SIM) -f $(GATE_DIR)/bist.f --top bist_tb > $(GATE_DIR)/bist.log 2>&1; \
	grep -m 1 -A $(BIST_MACROS) "^MBIST_STATUS" $(GATE_DIR)/bist.log; \
	$(call gate_verdict,$(GATE_DIR)/bist.log,BIST,bist-check)

xcheck-rtl: | $(GATE_DIR)
	printf '%s\n' +define+FUNCTIONAL $(GATE_MODELS) $(GATE_RTL) tests/gate/xcheck_tb.sv > $(GATE_DIR)/xcheck_rtl.f
	@$(GATE_SIM) -f $(GATE_DIR)/xcheck_rtl.f --top xcheck_tb > $(GATE_DIR)/xcheck_rtl.log 2>&1; \
	$(call gate_verdict,$(GATE_DIR)/xcheck_rtl.log,XCHECK,xcheck-rtl)

xcheck-netlist: | $(GATE_DIR)
	printf '%s\n' +define+FUNCTIONAL $(GATE_MODELS) $(NETLIST) tests/gate/xcheck_tb.sv > $(GATE_DIR)/xcheck_netlist.f
	@$(GATE_NETLIST_SIM) -f $(GATE_DIR)/xcheck_netlist.f --top xcheck_tb > $(GATE_DIR)/xcheck_netlist.log 2>&1; \
	$(call gate_verdict,$(GATE_DIR)/xcheck_netlist.log,XCHECK,xcheck-netlist)
