# ----------------------------------------------------------------------------
# speed_b.mk  Power revision of the 160 MHz macro (release 1.6)
# ----------------------------------------------------------------------------
# The revision is the RTL of release 1.4 (that of release 1.3), laid out at
# 6.25 ns in the dense outline with the pins, grid and floorplan of release
# 1.4, in a build folder of its own with the settings of flow/fast_b.tcl.
# It replaces release 1.4 pin for pin.

FASTB          := $(BUILD)/fastb
FASTB_SRC      := $(FASTB)/src
FASTB_SETTINGS := flow/fast_b.tcl
FASTB_CONFIG   := signoff/$(DESIGN)_fast_b.toml
FASTB_OUT      := $(BUILD)/signoff/$(DESIGN)_fast_b
FASTB_VIEWS    := views/1.6

# The abstract that the revision replaces, pin for pin
FASTB_PINS_OF  := $(FAST_VIEWS)/$(DESIGN).lef

FASTB_MAKE = $(MAKE) --no-print-directory BUILD=$(FASTB) RTL_DIR=$(LP_SRC)/rtl FLOW_SETTINGS=$(FASTB_SETTINGS) \
             SDC_FILE=$(FAST_SDC) LAYOUT_SDC=$(FAST_LAYOUT_SDC) BENCH_PERIOD=$(FAST_PERIOD) \
             IMAGE_NAME=$(DESIGN)_fast_b SRAM_ENERGY_CONFIG=$(FASTB_CONFIG) \
             FILL_AIMS="$(FASTB_FILL_AIMS)" PINS_OF=$(FASTB_PINS_OF)

# Least setup slack at each capacitance scale: zero at 1.1 times, and no
# worse than release 1.4 at 1.2 times
FASTB_FILL_AIMS := 1.1:0.0 1.2:-0.192

# ============================================================================
# Design description at the new clock
# ============================================================================
IN_fastb_src    = $(LP_SRC)/design.json scripts/speed_design.py
WORDS_fastb_src = $(FAST_PERIOD)
$(STAMPS)/fastb_src.sha: $(LP_SRC)/design.json

$(FASTB_SRC)/design.json: $(STAMPS)/fastb_src.sha
	@mkdir -p $(FASTB_SRC)
	@python3 scripts/speed_design.py --design $(LP_SRC)/design.json --period clk=$(FAST_PERIOD) --out $@.tmp
	@mv $@.tmp $@
	@echo "fastb: design description at $(FAST_PERIOD) ns in $(FASTB_SRC)"

.PHONY: fastb-src
fastb-src: $(FASTB_SRC)/design.json

# Any target of the revision's build: make fastb-synth, fastb-gpl, fastb-gds and so on
.PHONY: fastb-%
fastb-%: fastb-src
	@$(FASTB_MAKE) $*

# ============================================================================
# Views, own checks and sign-off
# ============================================================================
# The RTL is that of release 1.4, whose lockstep runs with its checks; the
# final netlist is proved equal to it here.
FASTB_SCRIPTS := check-floorplan check-selftest loop-report timing-report hold-report ir-drop equiv-final \
                 fourstate scan-sim check-views power-estimate power-selftest power-idle sram-energy reset-report \
                 fill-margin check-pins check-pins-selftest compare-arcs

.PHONY: fastb-views fastb-views-update fastb-checks fastb-signoff
fastb-views: fastb-src
	@$(FASTB_MAKE) views check-views

fastb-views-update: fastb-src
	@$(FASTB_MAKE) views-update manifest VIEWS_COMMITTED=$(FASTB_VIEWS) MANIFEST=$(FASTB_VIEWS)/MANIFEST.txt

fastb-checks: fastb-src
	@$(FASTB_MAKE) $(FASTB_SCRIPTS)

fastb-signoff: fastb-src
	@$(FASTB_MAKE) gds views
	@status=0; \
	$(SIGNOFF_EXE) run $(FASTB_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(FASTB_OUT) || status=1; \
	$(MAKE) --no-print-directory fastb-checks || status=1; \
	exit $$status

# make signoff runs the revision after releases 1.0 to 1.5 (the includes are
# read in the order of their names)
SIGNOFF_LEVELS += fastb-signoff

# Early sign-off on the global placement
$(eval $(call early_level,fastb-early,$(FASTB_CONFIG),$(FASTB)/flow/3_1_gpl.def,fastb-gpl))

.PHONY: fastb-clean
fastb-clean:
	rm -rf $(FASTB)

clean: fastb-clean
