# ----------------------------------------------------------------------------
# verify.mk  Four-state reset and scan shift simulations
# ----------------------------------------------------------------------------

include tools/sim.mk

SIGNOFF_SCRIPTS += fourstate scan-sim

VERIFY_DIR    := $(BUILD)/verify
VERIFY_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)

# A run passes on exit code 0 with its pass line last and no error line:
# $(call sim_verdict,name,log,pass line)
define sim_verdict
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "$(3)" ] && ! grep -q $(SIM_ERRORS) $(2); then \
  echo "$(1): pass"; \
else \
  echo "$(1): FAIL, exit code $$status ($(2))"; grep $(SIM_ERRORS) $(2) | head -n 10; exit 1; \
fi
endef

# Every file of a run must exist: $(call sim_inputs,name,files)
define sim_inputs
for file in $(2); do test -f $$file || { echo "$(1): FAIL, no file $$file"; exit 1; }; done
endef

# ============================================================================
# Four-state reset check
# ============================================================================
FOURSTATE_DIR     := $(VERIFY_DIR)/fourstate
FOURSTATE_TB      ?= tb/alc_fourstate_tb.sv
FOURSTATE_RTL     ?= $(RTL_FILES)
FOURSTATE_NETLIST ?= $(SYNTH_NETLIST)

# run name, design files
define fourstate_run
	@mkdir -p $(FOURSTATE_DIR)
	@$(call sim_inputs,fourstate $(1),$(VERIFY_MODELS) $(2) $(FOURSTATE_TB))
	@printf '%s\n' $(VERIFY_MODELS) $(2) $(FOURSTATE_TB) > $(FOURSTATE_DIR)/$(1).f
	@status=0; $(call SIM_RUN,$(FOURSTATE_DIR)/$(1).f,alc_fourstate_tb,$(FOURSTATE_DIR)/$(1).log) \
	  || status=$$?; \
	grep -e '^traffic' -e 'edges checked' $(FOURSTATE_DIR)/$(1).log | sed 's/^/  /' || true; \
	$(call sim_verdict,fourstate $(1),$(FOURSTATE_DIR)/$(1).log,FOURSTATE PASS)
endef

.PHONY: fourstate fourstate-rtl fourstate-netlist

fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl: $(FOURSTATE_RTL)
	$(call fourstate_run,rtl,$(FOURSTATE_RTL))

fourstate-netlist: $(FOURSTATE_NETLIST)
	$(call fourstate_run,netlist,$(FOURSTATE_NETLIST))

# ============================================================================
# Scan shift through every chain
# ============================================================================
SCAN_DIR     := $(VERIFY_DIR)/scan
SCAN_TB      := tb/alc_scan_tb.sv
SCAN_NETLIST ?= $(FINAL).v
SCAN_CHAINS  ?= $(FLOW)/scan_chains.txt

.PHONY: scan-sim

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	@$(call sim_inputs,scan-sim,$(VERIFY_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_TB))
	@python3 scripts/scan_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(SCAN_DIR)/chains.hex
	@printf '%s\n' $(VERIFY_MODELS) $(SCAN_NETLIST) $(SCAN_TB) > $(SCAN_DIR)/scan.f
	@status=0; $(call SIM_RUN,$(SCAN_DIR)/scan.f,alc_scan_tb,$(SCAN_DIR)/scan.log,+chains=$(SCAN_DIR)/chains.hex) \
	  || status=$$?; \
	$(call sim_verdict,scan-sim,$(SCAN_DIR)/scan.log,SCAN PASS)
