# ----------------------------------------------------------------------------
# layout_speed.mk  160 MHz level of the low-power macro (release 1.4)
# ----------------------------------------------------------------------------
# The level is the RTL of release 1.3, read from the patched copy of that
# level, synthesized and laid out at 6.25 ns in a build folder of its own
# with the settings of flow/fast.tcl.

FAST            := $(BUILD)/fast
FAST_SRC        := $(FAST)/src
FAST_PERIOD     := 6.25
FAST_SETTINGS   := flow/fast.tcl
FAST_SDC        := constraints/$(DESIGN)_fast.sdc
FAST_LAYOUT_SDC := constraints/$(DESIGN)_fast_layout.sdc
FAST_CONFIG     := signoff/$(DESIGN)_fast.toml
FAST_OUT        := $(BUILD)/signoff/$(DESIGN)_fast
FAST_VIEWS      := views/1.4

FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) RTL_DIR=$(LP_SRC)/rtl FLOW_SETTINGS=$(FAST_SETTINGS) \
            SDC_FILE=$(FAST_SDC) LAYOUT_SDC=$(FAST_LAYOUT_SDC) BENCH_PERIOD=$(FAST_PERIOD) \
            IMAGE_NAME=$(DESIGN)_fast

# ============================================================================
# Design description at the new clock
# ============================================================================
IN_fast_src    = $(LP_SRC)/design.json scripts/speed_design.py
WORDS_fast_src = $(FAST_PERIOD)
$(STAMPS)/fast_src.sha: $(LP_SRC)/design.json

$(FAST_SRC)/design.json: $(STAMPS)/fast_src.sha
	@mkdir -p $(FAST_SRC)
	@python3 scripts/speed_design.py --design $(LP_SRC)/design.json --period clk=$(FAST_PERIOD) --out $@.tmp
	@mv $@.tmp $@
	@echo "fast: design description at $(FAST_PERIOD) ns in $(FAST_SRC)"

.PHONY: fast-src
fast-src: $(FAST_SRC)/design.json

# Any target of the level's build: make fast-synth, fast-gpl, fast-gds and so on
.PHONY: fast-%
fast-%: fast-src
	@$(FAST_MAKE) $*

# ============================================================================
# Testbench and lockstep at the new clock
# ============================================================================
.PHONY: fast-bench fast-lockstep
fast-bench: fast-src
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(FAST)/bench BENCH_RTL="$(LP_RTL)" \
	  BENCH_FILES="$(LP_TB)" BENCH_RUNS="$(BENCH_RUNS) $(ECO_BENCH_RUNS)" BENCH_PERIOD=$(FAST_PERIOD)

fast-lockstep: fast-src
	@$(MAKE) --no-print-directory lp-lockstep LOCKSTEP_PERIOD=$(FAST_PERIOD)

# ============================================================================
# Views, own checks and sign-off
# ============================================================================
FAST_SCRIPTS := check-floorplan check-selftest loop-report timing-report hold-report ir-drop equiv-final \
                fourstate scan-sim check-views power-estimate power-selftest power-idle sram-energy reset-report \
                fill-margin

# Least setup slack with every capacitance 10% higher (plan 16.6)
FAST_FILL_AIMS := 1.1:0.0

.PHONY: fast-views fast-views-update fast-checks fast-signoff
fast-views: fast-src
	@$(FAST_MAKE) views check-views

fast-views-update: fast-src
	@$(FAST_MAKE) views-update manifest VIEWS_COMMITTED=$(FAST_VIEWS) MANIFEST=$(FAST_VIEWS)/MANIFEST.txt

fast-checks: fast-src
	@$(FAST_MAKE) $(FAST_SCRIPTS) FILL_AIMS="$(FAST_FILL_AIMS)"
	@$(MAKE) --no-print-directory fast-lockstep

fast-signoff: fast-src
	@$(FAST_MAKE) gds views
	@status=0; \
	$(SIGNOFF_EXE) run $(FAST_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(FAST_OUT) || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	exit $$status

# make signoff runs the 160 MHz level after releases 1.0 to 1.3
SIGNOFF_LEVELS += fast-signoff

# Early sign-off on the global placement
$(eval $(call early_level,fast-early,$(FAST_CONFIG),$(FAST)/flow/3_1_gpl.def,fast-gpl))

.PHONY: fast-clean
fast-clean:
	rm -rf $(FAST)

clean: fast-clean
