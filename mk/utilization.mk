# ----------------------------------------------------------------------------
# utilization.mk  Compact revision of the 160 MHz macro (release 1.8)
# ----------------------------------------------------------------------------
# The RTL, clocks and budgets of release 1.6 at 70% starting utilization, in
# a build folder of its own with the settings of flow/compact.tcl.

COMPACT          := $(BUILD)/compact
COMPACT_SRC      := $(COMPACT)/src
COMPACT_SETTINGS ?= flow/compact.tcl
COMPACT_CONFIG   := signoff/$(DESIGN)_compact.toml
COMPACT_OUT      := $(BUILD)/signoff/$(DESIGN)_compact
COMPACT_VIEWS    := views/1.8

# Least setup slack at each capacitance scale, the aims of release 1.6
COMPACT_FILL_AIMS := 1.1:0.0 1.2:-0.192

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT) RTL_DIR=$(LP_SRC)/rtl FLOW_SETTINGS=$(COMPACT_SETTINGS) \
               SDC_FILE=$(FAST_SDC) LAYOUT_SDC=$(FAST_LAYOUT_SDC) BENCH_PERIOD=$(FAST_PERIOD) \
               IMAGE_NAME=$(DESIGN)_compact SRAM_ENERGY_CONFIG=$(COMPACT_CONFIG) FILL_AIMS="$(COMPACT_FILL_AIMS)" \
               MACROS_SCRIPT=macros_compact SELFTEST_STRAP_AT="463920 461920" ARCS_OF=$(FASTB_VIEWS)

# ============================================================================
# Design description at the new clock
# ============================================================================
IN_compact_src    = $(LP_SRC)/design.json scripts/speed_design.py
WORDS_compact_src = $(FAST_PERIOD)
$(STAMPS)/compact_src.sha: $(LP_SRC)/design.json

$(COMPACT_SRC)/design.json: $(STAMPS)/compact_src.sha
	@mkdir -p $(COMPACT_SRC)
	@python3 scripts/speed_design.py --design $(LP_SRC)/design.json --period clk=$(FAST_PERIOD) --out $@.tmp
	@mv $@.tmp $@
	@echo "compact: design description at $(FAST_PERIOD) ns in $(COMPACT_SRC)"

.PHONY: compact-src
compact-src: $(COMPACT_SRC)/design.json

# Any target of the revision's build: make compact-synth, compact-gpl, compact-gds and so on
.PHONY: compact-%
compact-%: compact-src
	@$(COMPACT_MAKE) $*

# ============================================================================
# Views, own checks and sign-off
# ============================================================================
# The RTL is that of release 1.6, whose lockstep runs with the checks of
# release 1.4; the final netlist is proved equal to it here. The floorplan
# self-tests move sin_valid to the west edge and the strap east of the
# inbound pair 2 um closer to it.
COMPACT_SCRIPTS := check-floorplan check-selftest check-strap-selftest loop-report timing-report hold-report ir-drop equiv-final \
                   fourstate scan-sim check-views power-estimate power-selftest power-idle sram-energy reset-report \
                   fill-margin compare-arcs

.PHONY: compact-views compact-views-update compact-checks compact-signoff
compact-views: compact-src
	@$(COMPACT_MAKE) views check-views

compact-views-update: compact-src
	@$(COMPACT_MAKE) views-update manifest VIEWS_COMMITTED=$(COMPACT_VIEWS) MANIFEST=$(COMPACT_VIEWS)/MANIFEST.txt

compact-checks: compact-src
	@$(COMPACT_MAKE) $(COMPACT_SCRIPTS)

compact-signoff: compact-src
	@$(COMPACT_MAKE) gds views
	@status=0; \
	$(SIGNOFF_EXE) run $(COMPACT_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(COMPACT_OUT) || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	exit $$status

# make signoff runs the revision after releases 1.0 to 1.7 (the includes
# are read in the order of their names)
SIGNOFF_LEVELS += compact-signoff

# Early sign-off on the global placement
$(eval $(call early_level,compact-early,$(COMPACT_CONFIG),$(COMPACT)/flow/3_1_gpl.def,compact-gpl))

.PHONY: compact-clean
compact-clean:
	rm -rf $(COMPACT)

clean: compact-clean
