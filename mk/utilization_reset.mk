# ----------------------------------------------------------------------------
# utilization_reset.mk  Clocked compute reset, filled compact macro (2.0)
# ----------------------------------------------------------------------------
# The RTL and testbench of release 1.9 with the patches of eco/reset applied
# to a copy, laid out with the settings of release 1.8 and filled with those
# of release 1.9, each in a build folder of its own. The released levels and
# their scripts stay as they are.

ECO2          := $(BUILD)/eco2
ECO2_SRC      := $(ECO2)/src
ECO2_FILL     := $(BUILD)/eco2_fill
ECO2_PATCHES  := eco/reset/rtl.patch eco/reset/tb.patch
ECO2_CHECKER  := tb/alc_tb_sram_checker.sv
ECO2_RUNS     := spad_reset
ECO2_SETTINGS := flow/eco2.tcl
ECO2_CONFIG   := signoff/$(DESIGN)_eco2.toml
ECO2_OUT      := $(BUILD)/signoff/$(DESIGN)_eco2
ECO2_VIEWS    := views/2.0

# The SRAM input checker reaches inside the design, so it joins the
# project's own runs of the testbench and stays out of the design description
ECO2_RTL     = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_BENCH   = $(addprefix $(ECO2_SRC)/,$(BENCH_FILES))
ECO2_CHECKED = $(ECO2_BENCH) $(ECO2_SRC)/$(ECO2_CHECKER)

# The routed layout before fill, with the settings and arguments of release 1.8
ECO2_LAYOUT_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2) RTL_DIR=$(ECO2_SRC)/rtl FLOW_SETTINGS=$(ECO2_SETTINGS) \
                   SDC_FILE=$(FAST_SDC) LAYOUT_SDC=$(FAST_LAYOUT_SDC) BENCH_PERIOD=$(FAST_PERIOD) \
                   IMAGE_NAME=$(DESIGN)_eco2_unfilled SRAM_ENERGY_CONFIG=$(ECO2_CONFIG) FILL_AIMS="$(COMPACT_FILL_AIMS)" \
                   MACROS_SCRIPT=macros_compact SELFTEST_STRAP_AT="463920 461920" ARCS_OF=$(FILLED_VIEWS) \
                   POWER_WORKLOAD="$(ECO2_BENCH) tb/alc_power_tb.sv"

# The filled level. The fill stage writes its final database, so the
# sub-make never rebuilds it, and the netlist of synthesis is the layout's.
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_FILL) RTL_DIR=$(ECO2_SRC)/rtl FLOW_SETTINGS=$(FILLED_SETTINGS) \
            SDC_FILE=$(FAST_SDC) LAYOUT_SDC=$(FAST_LAYOUT_SDC) BENCH_PERIOD=$(FAST_PERIOD) \
            IMAGE_NAME=$(DESIGN)_eco2 SRAM_ENERGY_CONFIG=$(ECO2_CONFIG) FILL_AIMS="$(COMPACT_FILL_AIMS)" \
            ARCS_OF=$(FILLED_VIEWS) GDS_FILL=$(ECO2_FILL)/flow/front_fill.gds DENSITY_EDGE=100 \
            VIEW_BLOCKED="Metal1 Metal2 Metal3 Metal4 Metal5" VIEW_COVERED=TopMetal1 VIEW_FREE= SYNTH=$(ECO2)/synth \
            POWER_WORKLOAD="$(ECO2_BENCH) tb/alc_power_tb.sv" \
            -o $(ECO2_FILL)/flow/6_1_final.odb -o $(ECO2_FILL)/flow/3_2_chains.odb -o $(ECO2)/synth/$(DESIGN).v

# ============================================================================
# Patched sources
# ============================================================================
IN_eco2_src    = $(LP_SRC)/design.json design.json $(wildcard $(ECO2_PATCHES)) scripts/eco_design.py scripts/speed_design.py
WORDS_eco2_src = $(ECO2_PATCHES) $(ECO2_CHECKER) $(ECO2_RUNS) $(ECO_BENCH_PLUSARGS) $(FAST_PERIOD)
$(STAMPS)/eco2_src.sha: $(LP_SRC)/design.json

$(ECO2_SRC)/design.json: $(STAMPS)/eco2_src.sha
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  test -f $$patch || { echo "eco2: no patch $$patch"; exit 1; }; \
	  patch --quiet --forward --batch -p1 -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO2_SRC) -name '*.orig' -delete
	@python3 scripts/eco_design.py --design design.json --prefix $(ECO2_SRC) \
	  $(addprefix --plusargs ,$(ECO_BENCH_PLUSARGS)) $(foreach run,$(ECO2_RUNS),--plusargs +test=$(run)) --out $@.base
	@python3 scripts/speed_design.py --design $@.base --period clk=$(FAST_PERIOD) --out $@.tmp
	@rm $@.base
	@mv $@.tmp $@
	@echo "eco2: sources patched in $(ECO2_SRC)"

.PHONY: eco2-src
eco2-src: lp-src
	@$(MAKE) --no-print-directory $(ECO2_SRC)/design.json

# ============================================================================
# Testbench on both RTLs
# ============================================================================
# The SRAM input check of the patched testbench acts in every run, so on the
# RTL of release 1.9 the new run must fail with a pin error, and on the
# patched RTL every run must pass
ECO2_BENCH_ARGS = BENCH_FILES="$(ECO2_CHECKED)" BENCH_RUNS="$(BENCH_RUNS) $(ECO_BENCH_RUNS) $(ECO2_RUNS)" \
                  BENCH_PERIOD=$(FAST_PERIOD)

.PHONY: eco2-bench eco2-bench-before eco2-bench-after
eco2-bench: eco2-bench-before eco2-bench-after

eco2-bench-before: eco2-src
	@echo "eco2: patched testbench on the RTL of release 1.9"
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO2)/bench_before BENCH_RTL="$(LP_RTL)" $(ECO2_BENCH_ARGS) \
	  > $(ECO2)/bench_before.txt 2>&1 || true
	@cat $(ECO2)/bench_before.txt
	@for run in $(ECO2_RUNS); do \
	  if grep -q "^$$run  *pass " $(ECO2)/bench_before.txt; then echo "eco2: run $$run passes on the RTL of release 1.9"; exit 1; fi; \
	  grep -q "^$$run  *FAIL " $(ECO2)/bench_before.txt || { echo "eco2: run $$run did not run"; exit 1; }; \
	  grep -q '^ERROR sram pins: ' $(ECO2)/bench_before/run.$$run.log || { echo "eco2: run $$run fails on no SRAM pin"; exit 1; }; \
	  echo "eco2: $$run fails on the RTL of release 1.9, as it must; first error:"; \
	  grep -m1 '^ERROR' $(ECO2)/bench_before/run.$$run.log; \
	done

eco2-bench-after: eco2-src
	@echo "eco2: patched testbench on the patched RTL"
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO2)/bench_after BENCH_RTL="$(ECO2_RTL)" $(ECO2_BENCH_ARGS)

# ============================================================================
# Layout and fill
# ============================================================================
# Any target of the unfilled layout: make eco2-layout-gpl, eco2-layout-final
.PHONY: eco2-layout-%
eco2-layout-%: eco2-src
	@$(ECO2_LAYOUT_MAKE) $*

$(eval $(call fill_stage,$(ECO2_FILL),$(ECO2)))

.PHONY: eco2-stage
eco2-stage: eco2-src
	@$(ECO2_LAYOUT_MAKE) final
	@$(MAKE) --no-print-directory $(ECO2_FILL)/flow/6_1_final.odb

# Any target of the filled level: make eco2-gds, eco2-timing-report and so on
.PHONY: eco2-%
eco2-%: eco2-stage
	@$(ECO2_MAKE) $*

# The routed picture of the filled level
.PHONY: eco2-image
eco2-image: eco2-stage
	@$(ECO2_MAKE) doc/images/$(DESIGN)_eco2_routed.png

# ============================================================================
# Views, own checks and sign-off
# ============================================================================
# The floorplan checks run on the unfilled layout, the others on the filled
# one. The pins and outline are held to release 1.9's by the frozen check.
ECO2_LAYOUT_SCRIPTS := check-floorplan check-selftest check-strap-selftest
ECO2_SCRIPTS        := loop-report timing-report hold-report ir-drop equiv-final fourstate scan-sim check-views \
                       power-estimate power-selftest power-idle sram-energy reset-report fill-margin compare-arcs \
                       density clock-spread

.PHONY: eco2-views-update eco2-checks eco2-signoff
eco2-views-update: eco2-stage
	@$(ECO2_MAKE) views-update manifest VIEWS_COMMITTED=$(ECO2_VIEWS) MANIFEST=$(ECO2_VIEWS)/MANIFEST.txt

eco2-checks: eco2-stage
	@$(MAKE) --no-print-directory eco2-bench
	@$(ECO2_LAYOUT_MAKE) $(ECO2_LAYOUT_SCRIPTS)
	@$(ECO2_MAKE) $(ECO2_SCRIPTS)

eco2-signoff: eco2-stage filled-stage
	@$(ECO2_MAKE) gds views
	@status=0; \
	$(SIGNOFF_EXE) run $(ECO2_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(ECO2_OUT) || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

# Early sign-off on the unfilled layout's global placement
$(eval $(call early_level,eco2-early,$(ECO2_CONFIG),$(ECO2)/flow/3_1_gpl.def,eco2-layout-gpl))

# make signoff runs the level after release 1.9, whose filled database the
# frozen check compares it with
SIGNOFF_LEVELS += eco2-signoff
SIGNOFF_SHARED += filled-stage

.PHONY: eco2-clean
eco2-clean:
	rm -rf $(ECO2) $(ECO2_FILL) $(STAMPS)/eco2_* $(STAMPS)/filled_stage_eco2_fill.sha

clean: eco2-clean
