# ----------------------------------------------------------------------------
# power.mk  Power estimate from a gate-level simulation
# ----------------------------------------------------------------------------

POWER_STAGE  ?= final
POWER_DIR    ?= $(BUILD)/power
POWER_STAGES := final cts place

# Port environment of sign-off and the least share of annotated pins
POWER_DRIVER        := sg13g2_buf_4
POWER_LOAD          := 0.020
POWER_MIN_ANNOTATED := 0.95

# The bench lies beside the RTL: tb for the release RTL, and the patched
# copy's own for a patched level
POWER_TB_DIR   ?= $(patsubst %rtl,%tb,$(RTL_DIR))
POWER_WORKLOAD ?= $(addprefix $(POWER_TB_DIR)/,$(notdir $(BENCH_FILES))) tb/alc_power_tb.sv
POWER_IDLE     := tb/alc_idle_tb.sv

# ============================================================================
# Stages
# ============================================================================
# Netlist, layout and parasitics of each stage. A stage given by its
# database has the netlist written from it, and a stage without extraction
# takes its parasitics from the placement.
POWER_NETLIST_final := $(FINAL).v
POWER_DEF_final     := $(FINAL).def
POWER_SPEF_final    := $(SPEF)

POWER_ODB_cts       := $(FLOW)/4_1_cts.odb
POWER_DEF_cts       := $(FLOW)/4_1_cts.def

# Before the trees: the clock nets are ideal, so the clock tree's buffers
# and wire are missing from this estimate
POWER_ODB_place     := $(PLACED).odb
POWER_DEF_place     := $(PLACED).def

POWER_ODB    = $(POWER_ODB_$(POWER_STAGE))
POWER_DEF    = $(POWER_DEF_$(POWER_STAGE))
POWER_SPEF   = $(POWER_SPEF_$(POWER_STAGE))
POWER_INPUTS = $(or $(POWER_ODB),$(POWER_NETLIST_$(POWER_STAGE))) $(POWER_DEF) $(POWER_SPEF)

# Netlist of a run in an output folder: $(call POWER_NETLIST,folder)
POWER_NETLIST = $(if $(POWER_ODB),$(1)/netlist.v,$(POWER_NETLIST_$(POWER_STAGE)))

# Power analysis at the typical corner:
# $(call POWER_ANALYSIS,output folder,activity table,bench name,netlist)
POWER_ANALYSIS = LIBS_TYP="$(LIBS_TYP)" POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SIGNALS=$(2) \
                 POWER_OUT=$(1) POWER_STAGE=$(POWER_STAGE) POWER_BENCH=$(3) POWER_NETLIST=$(4) \
                 POWER_DRIVER=$(POWER_DRIVER) POWER_LOAD=$(POWER_LOAD) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
                 $(OPENROAD_EXE) -no_init -no_splash -threads $(THREADS) -exit scripts/power_estimate.tcl \
                 > $(1)/power.log 2>&1

# ============================================================================
# Runs
# ============================================================================
# The layout is never rebuilt from here. A missing input fails the run, so
# that an estimate cannot start a layout stage or rewrite its stamps.

# output folder, bench name, top, scope of the design, bench files, plusargs
define power_run
	@test -n "$(filter $(POWER_STAGE),$(POWER_STAGES))" \
	  || { echo "power: POWER_STAGE $(POWER_STAGE) is none of $(POWER_STAGES)"; exit 1; }
	@for file in $(POWER_INPUTS) $(VERIFY_MODELS) $(RTL_PACKAGE) $(5); do \
	  test -f $$file || { echo "power: $(2) $(POWER_STAGE): no file $$file"; exit 1; }; \
	done
	@mkdir -p $(1)
	@rm -f $(1)/bench.log $(1)/bench.vcd $(1)/signals.tsv $(1)/activity.tsv $(1)/instances.tsv $(1)/summary.txt
	@$(if $(POWER_ODB),STAGE_ODB=$(POWER_ODB) STAGE_NETLIST=$(1)/netlist.v \
	  $(call PNR_CMD,$(1)/netlist.log,scripts/stage_netlist.tcl) > /dev/null 2>&1 \
	  || { tail -20 $(1)/netlist.log; echo "power: $(2) $(POWER_STAGE): no netlist from $(POWER_ODB)"; exit 1; },true)
	@printf '%s\n' $(VERIFY_MODELS) $(RTL_PACKAGE) $(call POWER_NETLIST,$(1)) $(5) > $(1)/bench.f
	@echo "power: $(2) on the $(POWER_STAGE) netlist"
	@$(call POWER_SIM_BUILD,$(3),$(1)/obj,$(1)/bench.f) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "power: $(2) $(POWER_STAGE): the bench does not build"; exit 1; }
	@status=0; $(call POWER_SIM_RUN,$(1)/obj/$(3),+dump=$(1)/bench.vcd +period_ns=$(BENCH_PERIOD) $(6)) \
	  > $(1)/bench.log 2>&1 || status=$$?; \
	last=$$(grep -v $(SIM_NOTES) -e '^FIGURE ' -e '^[[:space:]]*$$' $(1)/bench.log | tail -n 1 || true); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] \
	  || grep -q -e 'BENCH FAIL' $(SIM_ERRORS) $(SIM_RUN_ERRORS) $(1)/bench.log; then \
	  grep -m 10 $(SIM_ERRORS) $(SIM_RUN_ERRORS) $(1)/bench.log || true; \
	  echo "power: $(2) $(POWER_STAGE): the bench failed, exit code $$status ($(1)/bench.log)"; exit 1; \
	fi
	@rm -rf $(1)/obj
	@python3 scripts/vcd_activity.py --vcd $(1)/bench.vcd --log $(1)/bench.log --scope $(4) --out $(1)/signals.tsv \
	  || { echo "power: $(2) $(POWER_STAGE): no activity from $(1)/bench.log and bench.vcd"; exit 1; }
	@rm $(1)/bench.vcd
	@$(call POWER_ANALYSIS,$(1),$(1)/signals.tsv,$(2),$(call POWER_NETLIST,$(1))) \
	  || { grep -v '^\[INFO' $(1)/power.log | tail -n 10; echo "power: $(2) $(POWER_STAGE): no power figures"; exit 1; }
	@sed -n -e '/^window/p' -e '/^annotated_pins/p' -e '/^total_mw/p' -e '/^group/,$$p' $(1)/summary.txt
endef

.PHONY: power-estimate power-idle
power-estimate:
	$(call power_run,$(POWER_DIR)/$(POWER_STAGE),workload,alc_power_tb,alc_power_tb.bench.dut,$(POWER_WORKLOAD),+test=workload)

power-idle:
	$(call power_run,$(POWER_DIR)/idle_$(POWER_STAGE),idle,alc_idle_tb,alc_idle_tb.dut,$(POWER_IDLE))

# ============================================================================
# Self-test
# ============================================================================
# The estimate must fail on a bench log without its window, and on an
# activity table that leaves half of the pins without a value
POWER_SELFTEST := $(POWER_DIR)/selftest
POWER_LAST     := $(POWER_DIR)/$(POWER_STAGE)

.PHONY: power-selftest
power-selftest:
	@test -f $(POWER_LAST)/signals.tsv || { echo "power-selftest: no $(POWER_LAST)/signals.tsv, run power-estimate first"; exit 1; }
	@mkdir -p $(POWER_SELFTEST)
	@grep -v '^FIGURE power_' $(POWER_LAST)/bench.log > $(POWER_SELFTEST)/no_window.log
	@if python3 scripts/vcd_activity.py --vcd /dev/null --log $(POWER_SELFTEST)/no_window.log \
	  --scope alc_power_tb.bench.dut --out $(POWER_SELFTEST)/no_window.tsv > $(POWER_SELFTEST)/no_window.txt 2>&1; then \
	  echo "power-selftest: a bench log without its window passed"; exit 1; fi
	@grep "no FIGURE power_from_ns" $(POWER_SELFTEST)/no_window.txt
	@awk 'NR <= 2 || NR % 2' $(POWER_LAST)/signals.tsv > $(POWER_SELFTEST)/half.tsv
	@if $(call POWER_ANALYSIS,$(POWER_SELFTEST),$(POWER_SELFTEST)/half.tsv,selftest,none); then \
	  echo "power-selftest: half of the pins without activity passed"; exit 1; fi
	@grep -m 1 -o "power_estimate: .* of the pins annotated, below .*" $(POWER_SELFTEST)/power.log
	@echo "power-selftest: the estimate fails on both broken inputs"

# ============================================================================
# SRAM access energy
# ============================================================================
# The estimate weighs the clock energy of each SRAM state by the static
# probability of each enable, as if the enables were independent, while a
# write or read enable is asserted only together with the macro enable.
# Here every clock edge is counted by the state of the enables instead. The
# power run deletes its dump, so the workload runs again from that run's
# file list, and the dump is kept while it is newer than the run's bench log
# and netlist.
SRAM_ENERGY_DIR     := $(POWER_LAST)/sram_energy
SRAM_ENERGY_NETLIST := $(call POWER_NETLIST,$(POWER_LAST))
SRAM_ENERGY_LIBS    := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

.PHONY: sram-energy
sram-energy:
	@for file in $(POWER_LAST)/bench.log $(POWER_LAST)/bench.f $(SRAM_ENERGY_NETLIST) $(SRAM_ENERGY_LIBS); do \
	  test -f $$file || { echo "sram-energy: no file $$file, run power-estimate first"; exit 1; }; \
	done
	@mkdir -p $(SRAM_ENERGY_DIR)
	@if [ $(SRAM_ENERGY_DIR)/bench.vcd -nt $(POWER_LAST)/bench.log ] \
	  && [ $(SRAM_ENERGY_DIR)/bench.vcd -nt $(SRAM_ENERGY_NETLIST) ]; then \
	  echo "sram-energy: dump of the workload reused from $(SRAM_ENERGY_DIR)"; \
	else \
	  rm -rf $(SRAM_ENERGY_DIR)/obj $(SRAM_ENERGY_DIR)/bench.vcd $(SRAM_ENERGY_DIR)/bench.log; \
	  echo "sram-energy: workload on the $(POWER_STAGE) netlist"; \
	  $(call POWER_SIM_BUILD,alc_power_tb,$(SRAM_ENERGY_DIR)/obj,$(POWER_LAST)/bench.f) > $(SRAM_ENERGY_DIR)/build.log 2>&1 \
	    || { tail -20 $(SRAM_ENERGY_DIR)/build.log; echo "sram-energy: the bench does not build"; exit 1; }; \
	  status=0; $(call POWER_SIM_RUN,$(SRAM_ENERGY_DIR)/obj/alc_power_tb,+dump=$(SRAM_ENERGY_DIR)/bench.vcd.tmp \
	    +period_ns=$(BENCH_PERIOD) +test=workload) > $(SRAM_ENERGY_DIR)/bench.log 2>&1 || status=$$?; \
	  rm -rf $(SRAM_ENERGY_DIR)/obj; \
	  last=$$(grep -v $(SIM_NOTES) -e '^FIGURE ' -e '^[[:space:]]*$$' $(SRAM_ENERGY_DIR)/bench.log | tail -n 1 || true); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] \
	    || grep -q -e 'BENCH FAIL' $(SIM_ERRORS) $(SIM_RUN_ERRORS) $(SRAM_ENERGY_DIR)/bench.log; then \
	    echo "sram-energy: the bench failed, exit code $$status ($(SRAM_ENERGY_DIR)/bench.log)"; exit 1; \
	  fi; \
	  mv $(SRAM_ENERGY_DIR)/bench.vcd.tmp $(SRAM_ENERGY_DIR)/bench.vcd; \
	fi
	@cmp -s <(grep '^FIGURE power_' $(POWER_LAST)/bench.log) <(grep '^FIGURE power_' $(SRAM_ENERGY_DIR)/bench.log) \
	  || { echo "sram-energy: the window differs from that of $(POWER_LAST)/bench.log"; exit 1; }
	@python3 scripts/sram_energy.py --vcd $(SRAM_ENERGY_DIR)/bench.vcd --log $(SRAM_ENERGY_DIR)/bench.log \
	  --scope alc_power_tb.bench.dut --netlist $(SRAM_ENERGY_NETLIST) $(addprefix --cell ,$(SRAMS)) \
	  $(addprefix --liberty ,$(SRAM_ENERGY_LIBS)) $(addprefix --configured ,$(SRAM_ENERGY_CONFIG)) \
	  --out $(POWER_LAST)/sram_energy.txt
