# ----------------------------------------------------------------------------
# tall.mk  Tall-outline derivative of the 160 MHz macro (release 1.7)
# ----------------------------------------------------------------------------
# The RTL, clocks and budgets of release 1.6 in an outline 1.3 times taller
# than wide, streams on the east edge, in a build folder of its own with the
# settings of flow/tall.tcl.

TALL          := $(BUILD)/tall
TALL_SRC      := $(TALL)/src
TALL_SETTINGS := flow/tall.tcl
TALL_CONFIG   := signoff/$(DESIGN)_tall.toml
TALL_OUT      := $(BUILD)/signoff/$(DESIGN)_tall
TALL_VIEWS    := views/1.7

# Least setup slack at each capacitance scale, the aims of release 1.6
TALL_FILL_AIMS := 1.1:0.0 1.2:-0.192

# The floorplan self-tests move sin_valid to the south edge, sin_data[0]
# beside the inbound pair and one strap by a site
TALL_MAKE = $(MAKE) --no-print-directory BUILD=$(TALL) RTL_DIR=$(LP_SRC)/rtl FLOW_SETTINGS=$(TALL_SETTINGS) \
            SDC_FILE=$(FAST_SDC) LAYOUT_SDC=$(FAST_LAYOUT_SDC) BENCH_PERIOD=$(FAST_PERIOD) \
            IMAGE_NAME=$(DESIGN)_tall SRAM_ENERGY_CONFIG=$(TALL_CONFIG) FILL_AIMS="$(TALL_FILL_AIMS)" \
            MACROS_SCRIPT=macros_tall PINS_SCRIPT=pins_tall SELFTEST_PIN_AT="400000 500" \
            SELFTEST_BESIDE_AT="928780 701400" \
            VIEW_SYMMETRY=Y ARCS_OF=$(FASTB_VIEWS)

# ============================================================================
# Design description at the new clock
# ============================================================================
IN_tall_src    = $(LP_SRC)/design.json scripts/speed_design.py
WORDS_tall_src = $(FAST_PERIOD)
$(STAMPS)/tall_src.sha: $(LP_SRC)/design.json

$(TALL_SRC)/design.json: $(STAMPS)/tall_src.sha
	@mkdir -p $(TALL_SRC)
	@python3 scripts/speed_design.py --design $(LP_SRC)/design.json --period clk=$(FAST_PERIOD) --out $@.tmp
	@mv $@.tmp $@
	@echo "tall: design description at $(FAST_PERIOD) ns in $(TALL_SRC)"

.PHONY: tall-src
tall-src: $(TALL_SRC)/design.json

# Any target of the derivative's build: make tall-synth, tall-gpl, tall-gds and so on
.PHONY: tall-%
tall-%: tall-src
	@$(TALL_MAKE) $*

# ============================================================================
# Views, own checks and sign-off
# ============================================================================
# The RTL is that of release 1.6, whose lockstep runs with the checks of
# release 1.4; the final netlist is proved equal to it here.
TALL_SCRIPTS := check-floorplan check-selftest check-mirror-selftest loop-report timing-report hold-report ir-drop equiv-final \
                fourstate scan-sim check-views power-estimate power-selftest power-idle sram-energy reset-report \
                fill-margin compare-arcs

.PHONY: tall-views tall-views-update tall-checks tall-signoff
tall-views: tall-src
	@$(TALL_MAKE) views check-views

tall-views-update: tall-src
	@$(TALL_MAKE) views-update manifest VIEWS_COMMITTED=$(TALL_VIEWS) MANIFEST=$(TALL_VIEWS)/MANIFEST.txt

tall-checks: tall-src
	@$(TALL_MAKE) $(TALL_SCRIPTS)

tall-signoff: tall-src
	@$(TALL_MAKE) gds views
	@status=0; \
	$(SIGNOFF_EXE) run $(TALL_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(TALL_OUT) || status=1; \
	$(MAKE) --no-print-directory tall-checks || status=1; \
	exit $$status

# make signoff runs the derivative after releases 1.0 to 1.6 (the includes
# are read in the order of their names)
SIGNOFF_LEVELS += tall-signoff

# Early sign-off on the global placement
$(eval $(call early_level,tall-early,$(TALL_CONFIG),$(TALL)/flow/3_1_gpl.def,tall-gpl))

.PHONY: tall-clean
tall-clean:
	rm -rf $(TALL)

clean: tall-clean
