# ----------------------------------------------------------------------------
# utilization_ring.mk  Two-form ring reset, filled compact macro (2.1)
# ----------------------------------------------------------------------------
# The RTL and testbench of release 2.0 with the patches of eco/ring applied
# to a copy, laid out with the settings of release 1.8 and filled with those
# of release 1.9, each in a build folder of its own. The released levels and
# their scripts stay as they are.

ECO3            := $(BUILD)/eco3
ECO3_SRC        := $(ECO3)/src
ECO3_FILL       := $(BUILD)/eco3_fill
ECO3_PATCHES    := eco/ring/rtl.patch eco/ring/tb.patch
ECO3_CHECKERS   := tb/alc_tb_sram_checker.sv tb/alc_tb_settings_checker.sv
ECO3_RUNS       := ring_capture
ECO3_SETTINGS   := flow/eco3.tcl
ECO3_SDC        := constraints/$(DESIGN)_eco3.sdc
ECO3_LAYOUT_SDC := constraints/$(DESIGN)_eco3_layout.sdc
ECO3_CONFIG     := signoff/$(DESIGN)_eco3.toml
ECO3_OUT        := $(BUILD)/signoff/$(DESIGN)_eco3
ECO3_VIEWS      := views/2.1

# The checkers reach inside the design, so they join the project's own runs
# of the testbench and stay out of the design description
ECO3_RTL     = $(addprefix $(ECO3_SRC)/,$(RTL_FILES))
ECO3_BENCH   = $(addprefix $(ECO3_SRC)/,$(BENCH_FILES))
ECO3_CHECKED = $(ECO3_BENCH) $(addprefix $(ECO3_SRC)/,$(ECO3_CHECKERS))

# The routed layout before fill, with the settings and arguments of release 1.8
ECO3_LAYOUT_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3) RTL_DIR=$(ECO3_SRC)/rtl FLOW_SETTINGS=$(ECO3_SETTINGS) \
                   SDC_FILE=$(ECO3_SDC) LAYOUT_SDC=$(ECO3_LAYOUT_SDC) BENCH_PERIOD=$(FAST_PERIOD) \
                   IMAGE_NAME=$(DESIGN)_eco3_unfilled SRAM_ENERGY_CONFIG=$(ECO3_CONFIG) FILL_AIMS="$(COMPACT_FILL_AIMS)" \
                   MACROS_SCRIPT=macros_compact SELFTEST_STRAP_AT="463920 461920" ARCS_OF=$(ECO2_VIEWS) \
                   POWER_WORKLOAD="$(ECO3_BENCH) tb/alc_power_tb.sv"

# The filled level. The fill stage writes its final database, so the
# sub-make never rebuilds it, and the netlist of synthesis is the layout's.
ECO3_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3_FILL) RTL_DIR=$(ECO3_SRC)/rtl FLOW_SETTINGS=$(FILLED_SETTINGS) \
            SDC_FILE=$(ECO3_SDC) LAYOUT_SDC=$(ECO3_LAYOUT_SDC) BENCH_PERIOD=$(FAST_PERIOD) \
            IMAGE_NAME=$(DESIGN)_eco3 SRAM_ENERGY_CONFIG=$(ECO3_CONFIG) FILL_AIMS="$(COMPACT_FILL_AIMS)" \
            ARCS_OF=$(ECO2_VIEWS) GDS_FILL=$(ECO3_FILL)/flow/front_fill.gds DENSITY_EDGE=100 \
            VIEW_BLOCKED="Metal1 Metal2 Metal3 Metal4 Metal5" VIEW_COVERED=TopMetal1 VIEW_FREE= SYNTH=$(ECO3)/synth \
            POWER_WORKLOAD="$(ECO3_BENCH) tb/alc_power_tb.sv" \
            -o $(ECO3_FILL)/flow/6_1_final.odb -o $(ECO3_FILL)/flow/3_2_chains.odb -o $(ECO3)/synth/$(DESIGN).v

# ============================================================================
# Patched sources
# ============================================================================
IN_eco3_src    = $(ECO2_SRC)/design.json design.json $(wildcard $(ECO3_PATCHES)) scripts/eco_design.py scripts/speed_design.py
WORDS_eco3_src = $(ECO3_PATCHES) $(ECO3_CHECKERS) $(ECO2_RUNS) $(ECO3_RUNS) $(ECO_BENCH_PLUSARGS) $(FAST_PERIOD)
$(STAMPS)/eco3_src.sha: $(ECO2_SRC)/design.json

$(ECO3_SRC)/design.json: $(STAMPS)/eco3_src.sha
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO3_SRC)/
	@for patch in $(ECO3_PATCHES); do \
	  test -f $$patch || { echo "eco3: no patch $$patch"; exit 1; }; \
	  patch --quiet --forward --batch -p1 -d $(ECO3_SRC) < $$patch || { echo "eco3: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO3_SRC) -name '*.orig' -delete
	@python3 scripts/eco_design.py --design design.json --prefix $(ECO3_SRC) \
	  $(addprefix --plusargs ,$(ECO_BENCH_PLUSARGS)) $(foreach run,$(ECO2_RUNS) $(ECO3_RUNS),--plusargs +test=$(run)) \
	  --out $@.base
	@python3 scripts/speed_design.py --design $@.base --period clk=$(FAST_PERIOD) --out $@.tmp
	@rm $@.base
	@mv $@.tmp $@
	@echo "eco3: sources patched in $(ECO3_SRC)"

.PHONY: eco3-src
eco3-src: eco2-src
	@$(MAKE) --no-print-directory $(ECO3_SRC)/design.json

# ============================================================================
# Testbench on both RTLs
# ============================================================================
# Both checkers act in every run, so on the RTL of release 2.0 the new run
# must fail with a settings error, and on the patched RTL every run must pass
ECO3_BENCH_ARGS = BENCH_FILES="$(ECO3_CHECKED)" BENCH_RUNS="$(BENCH_RUNS) $(ECO_BENCH_RUNS) $(ECO2_RUNS) $(ECO3_RUNS)" \
                  BENCH_PERIOD=$(FAST_PERIOD)

.PHONY: eco3-bench eco3-bench-before eco3-bench-after
eco3-bench: eco3-bench-before eco3-bench-after

eco3-bench-before: eco3-src
	@echo "eco3: patched testbench on the RTL of release 2.0"
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO3)/bench_before BENCH_RTL="$(ECO2_RTL)" $(ECO3_BENCH_ARGS) \
	  > $(ECO3)/bench_before.txt 2>&1 || true
	@cat $(ECO3)/bench_before.txt
	@for run in ring_capture; do \
	  if grep -q "^$$run  *pass " $(ECO3)/bench_before.txt; then echo "eco3: run $$run passes on the RTL of release 2.0"; exit 1; fi; \
	  grep -q "^$$run  *FAIL " $(ECO3)/bench_before.txt || { echo "eco3: run $$run did not run"; exit 1; }; \
	  grep -q '^ERROR settings: ' $(ECO3)/bench_before/run.$$run.log || { echo "eco3: run $$run fails on no settings check"; exit 1; }; \
	  echo "eco3: $$run fails on the RTL of release 2.0, as it must; first error:"; \
	  grep -m1 '^ERROR' $(ECO3)/bench_before/run.$$run.log; \
	done

eco3-bench-after: eco3-src
	@echo "eco3: patched testbench on the patched RTL"
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO3)/bench_after BENCH_RTL="$(ECO3_RTL)" $(ECO3_BENCH_ARGS)

# ============================================================================
# Layout and fill
# ============================================================================
# Any target of the unfilled layout: make eco3-layout-gpl, eco3-layout-final
.PHONY: eco3-layout-%
eco3-layout-%: eco3-src
	@$(ECO3_LAYOUT_MAKE) $*

$(eval $(call fill_stage,$(ECO3_FILL),$(ECO3)))

.PHONY: eco3-stage
eco3-stage: eco3-src
	@$(ECO3_LAYOUT_MAKE) final
	@$(MAKE) --no-print-directory $(ECO3_FILL)/flow/6_1_final.odb

# Any target of the filled level: make eco3-gds, eco3-timing-report and so on
.PHONY: eco3-%
eco3-%: eco3-stage
	@$(ECO3_MAKE) $*

# The routed picture of the filled level
.PHONY: eco3-image
eco3-image: eco3-stage
	@$(ECO3_MAKE) doc/images/$(DESIGN)_eco3_routed.png

# ============================================================================
# Views, own checks and sign-off
# ============================================================================
# The floorplan checks run on the unfilled layout, the others on the filled
# one. The pins and outline are held to release 1.9's by the frozen check,
# and the arcs are compared with release 2.0's.
ECO3_LAYOUT_SCRIPTS := check-floorplan check-selftest check-strap-selftest
ECO3_SCRIPTS        := loop-report timing-report hold-report ir-drop equiv-final fourstate scan-sim check-views \
                       power-estimate power-selftest power-idle sram-energy reset-report clear-paths fill-margin \
                       compare-arcs density clock-spread

.PHONY: eco3-views-update eco3-checks eco3-signoff
eco3-views-update: eco3-stage
	@$(ECO3_MAKE) views-update manifest VIEWS_COMMITTED=$(ECO3_VIEWS) MANIFEST=$(ECO3_VIEWS)/MANIFEST.txt

eco3-checks: eco3-stage
	@$(MAKE) --no-print-directory eco3-bench
	@$(ECO3_LAYOUT_MAKE) $(ECO3_LAYOUT_SCRIPTS)
	@$(ECO3_MAKE) $(ECO3_SCRIPTS)

eco3-signoff: eco3-stage filled-stage
	@$(ECO3_MAKE) gds views
	@status=0; \
	$(SIGNOFF_EXE) run $(ECO3_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(ECO3_OUT) || status=1; \
	$(MAKE) --no-print-directory eco3-checks || status=1; \
	exit $$status

# Early sign-off on the unfilled layout's global placement
$(eval $(call early_level,eco3-early,$(ECO3_CONFIG),$(ECO3)/flow/3_1_gpl.def,eco3-layout-gpl))

# make signoff runs the level after release 2.0
SIGNOFF_LEVELS += eco3-signoff
SIGNOFF_SHARED += filled-stage

.PHONY: eco3-clean
eco3-clean:
	rm -rf $(ECO3) $(ECO3_FILL) $(STAMPS)/eco3_* $(STAMPS)/filled_stage_eco3_fill.sha

clean: eco3-clean
