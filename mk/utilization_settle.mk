# ----------------------------------------------------------------------------
# utilization_settle.mk  Ring reset settled before capture, filled compact macro (2.2)
# ----------------------------------------------------------------------------
# The RTL and testbench of release 2.1 with the patches of eco/settle applied
# to a copy, laid out with the settings and constraints of release 2.1 and
# filled with those of release 1.9, each in a build folder of its own. The
# released levels and their scripts stay as they are.

ECO4            := $(BUILD)/eco4
ECO4_SRC        := $(ECO4)/src
ECO4_FILL       := $(BUILD)/eco4_fill
ECO4_PATCHES    := eco/settle/rtl.patch eco/settle/tb.patch
ECO4_CHECKERS   := tb/alc_tb_sram_checker.sv tb/alc_tb_settings_checker.sv
ECO4_FAILING    := ring_capture
ECO4_ERROR      := ^ERROR ring_settle
ECO4_SETTINGS   := $(ECO3_SETTINGS)
ECO4_SDC        := $(ECO3_SDC)
ECO4_LAYOUT_SDC := $(ECO3_LAYOUT_SDC)
ECO4_CONFIG     := signoff/$(DESIGN)_eco4.toml
ECO4_OUT        := $(BUILD)/signoff/$(DESIGN)_eco4
ECO4_VIEWS      := views/2.2

# The checkers reach inside the design, so they join the project's own runs
# of the testbench and stay out of the design description
ECO4_RTL     = $(addprefix $(ECO4_SRC)/,$(RTL_FILES))
ECO4_BENCH   = $(addprefix $(ECO4_SRC)/,$(BENCH_FILES))
ECO4_CHECKED = $(ECO4_BENCH) $(addprefix $(ECO4_SRC)/,$(ECO4_CHECKERS))

# The routed layout before fill, with the settings and arguments of release 2.1
ECO4_LAYOUT_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO4) RTL_DIR=$(ECO4_SRC)/rtl FLOW_SETTINGS=$(ECO4_SETTINGS) \
                   SDC_FILE=$(ECO4_SDC) LAYOUT_SDC=$(ECO4_LAYOUT_SDC) BENCH_PERIOD=$(FAST_PERIOD) \
                   IMAGE_NAME=$(DESIGN)_eco4_unfilled SRAM_ENERGY_CONFIG=$(ECO4_CONFIG) FILL_AIMS="$(COMPACT_FILL_AIMS)" \
                   MACROS_SCRIPT=macros_compact SELFTEST_STRAP_AT="463920 461920" ARCS_OF=$(ECO3_VIEWS) \
                   POWER_WORKLOAD="$(ECO4_BENCH) tb/alc_power_tb.sv"

# The filled level. The fill stage writes its final database, so the
# sub-make never rebuilds it, and the netlist of synthesis is the layout's.
ECO4_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO4_FILL) RTL_DIR=$(ECO4_SRC)/rtl FLOW_SETTINGS=$(FILLED_SETTINGS) \
            SDC_FILE=$(ECO4_SDC) LAYOUT_SDC=$(ECO4_LAYOUT_SDC) BENCH_PERIOD=$(FAST_PERIOD) \
            IMAGE_NAME=$(DESIGN)_eco4 SRAM_ENERGY_CONFIG=$(ECO4_CONFIG) FILL_AIMS="$(COMPACT_FILL_AIMS)" \
            ARCS_OF=$(ECO3_VIEWS) GDS_FILL=$(ECO4_FILL)/flow/front_fill.gds DENSITY_EDGE=100 \
            VIEW_BLOCKED="Metal1 Metal2 Metal3 Metal4 Metal5" VIEW_COVERED=TopMetal1 VIEW_FREE= SYNTH=$(ECO4)/synth \
            POWER_WORKLOAD="$(ECO4_BENCH) tb/alc_power_tb.sv" \
            -o $(ECO4_FILL)/flow/6_1_final.odb -o $(ECO4_FILL)/flow/3_2_chains.odb -o $(ECO4)/synth/$(DESIGN).v

# ============================================================================
# Patched sources
# ============================================================================
IN_eco4_src    = $(ECO3_SRC)/design.json design.json $(wildcard $(ECO4_PATCHES)) scripts/eco_design.py scripts/speed_design.py
WORDS_eco4_src = $(ECO4_PATCHES) $(ECO4_CHECKERS) $(ECO2_RUNS) $(ECO3_RUNS) $(ECO_BENCH_PLUSARGS) $(FAST_PERIOD)
$(STAMPS)/eco4_src.sha: $(ECO3_SRC)/design.json

$(ECO4_SRC)/design.json: $(STAMPS)/eco4_src.sha
	@rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)
	@cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO4_SRC)/
	@for patch in $(ECO4_PATCHES); do \
	  test -f $$patch || { echo "eco4: no patch $$patch"; exit 1; }; \
	  patch --quiet --forward --batch -p1 -d $(ECO4_SRC) < $$patch || { echo "eco4: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO4_SRC) -name '*.orig' -delete
	@python3 scripts/eco_design.py --design design.json --prefix $(ECO4_SRC) \
	  $(addprefix --plusargs ,$(ECO_BENCH_PLUSARGS)) $(foreach run,$(ECO2_RUNS) $(ECO3_RUNS),--plusargs +test=$(run)) \
	  --out $@.base
	@python3 scripts/speed_design.py --design $@.base --period clk=$(FAST_PERIOD) --out $@.tmp
	@rm $@.base
	@mv $@.tmp $@
	@echo "eco4: sources patched in $(ECO4_SRC)"

.PHONY: eco4-src
eco4-src: eco3-src
	@$(MAKE) --no-print-directory $(ECO4_SRC)/design.json

# ============================================================================
# Testbench on both RTLs
# ============================================================================
# Sign-off takes twelve runs at most, so the new cases join ring_capture.
# Both checkers act in every run, so on the RTL of release 2.1 that run
# must fail, and on the patched RTL every run must pass
ECO4_BENCH_ARGS = BENCH_FILES="$(ECO4_CHECKED)" BENCH_RUNS="$(BENCH_RUNS) $(ECO_BENCH_RUNS) $(ECO2_RUNS) $(ECO3_RUNS)" \
                  BENCH_PERIOD=$(FAST_PERIOD)

.PHONY: eco4-bench eco4-bench-before eco4-bench-after
eco4-bench: eco4-bench-before eco4-bench-after

eco4-bench-before: eco4-src
	@echo "eco4: patched testbench on the RTL of release 2.1"
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO4)/bench_before BENCH_RTL="$(ECO3_RTL)" $(ECO4_BENCH_ARGS) \
	  > $(ECO4)/bench_before.txt 2>&1 || true
	@cat $(ECO4)/bench_before.txt
	@for run in $(ECO4_FAILING); do \
	  if grep -q "^$$run  *pass " $(ECO4)/bench_before.txt; then echo "eco4: run $$run passes on the RTL of release 2.1"; exit 1; fi; \
	  grep -q "^$$run  *FAIL " $(ECO4)/bench_before.txt || { echo "eco4: run $$run did not run"; exit 1; }; \
	  grep -q '$(ECO4_ERROR)' $(ECO4)/bench_before/run.$$run.log || { echo "eco4: run $$run fails on no settle case"; exit 1; }; \
	  echo "eco4: $$run fails on the RTL of release 2.1, as it must; first errors:"; \
	  grep -m1 '^ERROR' $(ECO4)/bench_before/run.$$run.log; \
	  grep -m1 '$(ECO4_ERROR)' $(ECO4)/bench_before/run.$$run.log; \
	done

eco4-bench-after: eco4-src
	@echo "eco4: patched testbench on the patched RTL"
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO4)/bench_after BENCH_RTL="$(ECO4_RTL)" $(ECO4_BENCH_ARGS)

# ============================================================================
# Layout and fill
# ============================================================================
# Any target of the unfilled layout: make eco4-layout-gpl, eco4-layout-final
.PHONY: eco4-layout-%
eco4-layout-%: eco4-src
	@$(ECO4_LAYOUT_MAKE) $*

$(eval $(call fill_stage,$(ECO4_FILL),$(ECO4)))

.PHONY: eco4-stage
eco4-stage: eco4-src
	@$(ECO4_LAYOUT_MAKE) final
	@$(MAKE) --no-print-directory $(ECO4_FILL)/flow/6_1_final.odb

# Any target of the filled level: make eco4-gds, eco4-timing-report and so on
.PHONY: eco4-%
eco4-%: eco4-stage
	@$(ECO4_MAKE) $*

# The routed picture of the filled level
.PHONY: eco4-image
eco4-image: eco4-stage
	@$(ECO4_MAKE) doc/images/$(DESIGN)_eco4_routed.png

# ============================================================================
# Views, own checks and sign-off
# ============================================================================
# The floorplan checks run on the unfilled layout, the others on the filled
# one. The pins and outline are held to release 1.9's by the frozen check,
# and the arcs are compared with release 2.1's.
ECO4_LAYOUT_SCRIPTS := check-floorplan check-selftest check-strap-selftest
ECO4_SCRIPTS        := loop-report timing-report hold-report ir-drop equiv-final fourstate scan-sim check-views \
                       power-estimate power-selftest power-idle sram-energy reset-report clear-paths fill-margin \
                       compare-arcs density clock-spread

.PHONY: eco4-views-update eco4-checks eco4-signoff
eco4-views-update: eco4-stage
	@$(ECO4_MAKE) views-update manifest VIEWS_COMMITTED=$(ECO4_VIEWS) MANIFEST=$(ECO4_VIEWS)/MANIFEST.txt

eco4-checks: eco4-stage
	@$(MAKE) --no-print-directory eco4-bench
	@$(ECO4_LAYOUT_MAKE) $(ECO4_LAYOUT_SCRIPTS)
	@$(ECO4_MAKE) $(ECO4_SCRIPTS)

eco4-signoff: eco4-stage filled-stage
	@$(ECO4_MAKE) gds views
	@status=0; \
	$(SIGNOFF_EXE) run $(ECO4_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(ECO4_OUT) || status=1; \
	$(MAKE) --no-print-directory eco4-checks || status=1; \
	exit $$status

# Early sign-off on the unfilled layout's global placement
$(eval $(call early_level,eco4-early,$(ECO4_CONFIG),$(ECO4)/flow/3_1_gpl.def,eco4-layout-gpl))

# make signoff runs the level after release 2.1
SIGNOFF_LEVELS += eco4-signoff
SIGNOFF_SHARED += filled-stage

.PHONY: eco4-clean
eco4-clean:
	rm -rf $(ECO4) $(ECO4_FILL) $(STAMPS)/eco4_* $(STAMPS)/filled_stage_eco4_fill.sha

clean: eco4-clean
