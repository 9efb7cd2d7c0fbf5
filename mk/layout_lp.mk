# ----------------------------------------------------------------------------
# layout_lp.mk  Low-power derivative of release 1.2 (release 1.3)
# ----------------------------------------------------------------------------
# The derivative is the patched RTL of release 1.1 with lp/rtl.patch applied
# on top, laid out in the outline of release 1.2. Every stage runs the same
# scripts in a build folder of its own, with the settings of flow/lp.tcl.

LP          := $(BUILD)/lp
LP_SRC      := $(LP)/src
LP_PATCHES  := $(ECO_PATCHES) lp/rtl.patch
LP_RTL      := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_TB       := $(addprefix $(LP_SRC)/,$(BENCH_FILES))
LP_SETTINGS := flow/lp.tcl
LP_CONFIG   := signoff/$(DESIGN)_lp.toml
LP_OUT      := $(BUILD)/signoff/$(DESIGN)_lp
LP_VIEWS    := views/1.3

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) RTL_DIR=$(LP_SRC)/rtl \
          FLOW_SETTINGS=$(LP_SETTINGS) LAYOUT_SDC=$(ECO_SDC) IMAGE_NAME=$(DESIGN)_lp

# ============================================================================
# Patched sources
# ============================================================================
IN_lp_src    = $(RTL_FILES) $(BENCH_FILES) design.json $(wildcard $(LP_PATCHES)) scripts/eco_design.py
WORDS_lp_src = $(LP_PATCHES) $(ECO_BENCH_PLUSARGS)

$(LP_SRC)/design.json: $(STAMPS)/lp_src.sha
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cp --parents $(RTL_FILES) $(BENCH_FILES) $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	  test -f $$patch || { echo "lp: no patch $$patch"; exit 1; }; \
	  patch --quiet --forward --batch -p1 -d $(LP_SRC) < $$patch || { echo "lp: $$patch does not apply"; exit 1; }; \
	done
	@find $(LP_SRC) -name '*.orig' -delete
	@python3 scripts/eco_design.py --design design.json --prefix $(LP_SRC) \
	  $(addprefix --plusargs ,$(ECO_BENCH_PLUSARGS)) --out $@.tmp
	@mv $@.tmp $@
	@echo "lp: sources patched in $(LP_SRC)"

.PHONY: lp-src
lp-src: $(LP_SRC)/design.json

# Any target of the derivative's build: make lp-synth, lp-gpl, lp-gds and so on
.PHONY: lp-%
lp-%: lp-src
	@$(LP_MAKE) $*

# ============================================================================
# Testbench on the new RTL
# ============================================================================
.PHONY: lp-bench
lp-bench: lp-src
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(LP)/bench BENCH_RTL="$(LP_RTL)" \
	  BENCH_FILES="$(LP_TB)" BENCH_RUNS="$(BENCH_RUNS) $(ECO_BENCH_RUNS)"

# ============================================================================
# Views, own checks and sign-off
# ============================================================================
LP_SCRIPTS := check-floorplan check-selftest loop-report timing-report hold-report ir-drop equiv-final \
              fourstate scan-sim check-views power-estimate power-selftest power-idle sram-energy

.PHONY: lp-views lp-views-update lp-checks lp-signoff
lp-views: lp-src
	@$(LP_MAKE) views check-views

lp-views-update: lp-src
	@$(LP_MAKE) views-update manifest VIEWS_COMMITTED=$(LP_VIEWS) MANIFEST=$(LP_VIEWS)/MANIFEST.txt

# The idle power of release 1.2 is measured beside that of the new level
lp-checks: lp-src
	@$(LP_MAKE) $(LP_SCRIPTS)
	@$(MAKE) --no-print-directory lp-lockstep lp-lockstep-selftest
	@$(DENSE_MAKE) power-idle

lp-signoff: lp-src
	@$(LP_MAKE) gds views
	@status=0; \
	$(SIGNOFF_EXE) run $(LP_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(LP_OUT) || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	exit $$status

# make signoff runs the low-power level after releases 1.0 to 1.2
SIGNOFF_LEVELS += lp-signoff
SIGNOFF_SHARED += lp-src

# Early sign-off on the global placement
$(eval $(call early_level,lp-early,$(LP_CONFIG),$(LP)/flow/3_1_gpl.def,lp-gpl))

.PHONY: lp-clean
lp-clean:
	rm -rf $(LP)

clean: lp-clean
