# ----------------------------------------------------------------------------
# utilization_fill.mk  Filled compact macro (release 1.9)
# ----------------------------------------------------------------------------
# Release 1.8's routed database with fill on Activ, GatPoly, Metal1 to Metal5
# and TopMetal1, in a build folder of its own. Every later step runs the
# released scripts on the filled database.

FILLED          := $(BUILD)/compact_fill
FILLED_FLOW     := $(FILLED)/flow
FILLED_SETTINGS := flow/compact_fill.tcl
FILLED_CONFIG   := signoff/$(DESIGN)_compact_fill.toml
FILLED_OUT      := $(BUILD)/signoff/$(DESIGN)_compact_fill
FILLED_VIEWS    := views/1.9
FILLED_FRONT    := $(FILLED_FLOW)/front_fill.gds

# The stage writes the final database, so the sub-make never rebuilds it,
# and the netlist of synthesis is release 1.8's
FILLED_MAKE = $(MAKE) --no-print-directory BUILD=$(FILLED) RTL_DIR=$(LP_SRC)/rtl FLOW_SETTINGS=$(FILLED_SETTINGS) \
              SDC_FILE=$(FAST_SDC) LAYOUT_SDC=$(FAST_LAYOUT_SDC) BENCH_PERIOD=$(FAST_PERIOD) \
              IMAGE_NAME=$(DESIGN)_compact_fill SRAM_ENERGY_CONFIG=$(FILLED_CONFIG) FILL_AIMS="$(COMPACT_FILL_AIMS)" \
              ARCS_OF=$(COMPACT_VIEWS) GDS_FILL=$(FILLED_FRONT) DENSITY_EDGE=100 VIEW_BLOCKED="Metal1 Metal2 Metal3 Metal4 Metal5" \
              VIEW_COVERED=TopMetal1 VIEW_FREE= SYNTH=$(COMPACT)/synth \
              -o $(FILLED_FLOW)/6_1_final.odb -o $(FILLED_FLOW)/3_2_chains.odb -o $(COMPACT)/synth/$(DESIGN).v

# ============================================================================
# Fill stage
# ============================================================================
FILLED_TCL := flow/fill.tcl flow/fill_import.tcl flow/load.tcl flow/checks.tcl $(call settings_sources,$(FILLED_SETTINGS)) \
              $(PNR_HOOK) tools/tools.mk tools/log_errors.txt

# The stage of one filled folder from the final database of a routed one:
# $(call fill_stage,filled folder,routed folder). Each build folder keeps a
# stamp of its own, so that trials beside the level keep theirs.
define fill_stage
IN_filled_stage_$(notdir $(1))    = $$(FILLED_TCL) scripts/fill_topup.py scripts/merge_gds.py scripts/density.py \
    $$(call sdc_sources,$$(FAST_LAYOUT_SDC)) $$(SDC_HELPER) $$(KIT_FILES) $$(GDS_MAP) $$(CELL_GDS) \
    $$(DENSITY_MAP) $$(DENSITY_LYP) $$(DENSITY_RULES) $(2)/flow/6_1_final.odb $(2)/flow/scan_chains.txt
WORDS_filled_stage_$(notdir $(1)) = $$(TOOL_VERSIONS)

$$(STAMPS)/filled_stage_$(notdir $(1)).sha: $(2)/flow/6_1_final.odb
$(1)/flow/6_1_final.odb: $$(STAMPS)/filled_stage_$(notdir $(1)).sha
	@mkdir -p $(1)/flow/reports
	@cp $(2)/flow/6_1_final.odb $(1)/flow/6_0_routed.odb
	@cp $(2)/flow/scan_chains.txt $(1)/flow/scan_chains.txt
	@echo "flow: fill"
	@$$(call FILLED_ENV,$(1)/flow) FLOW_FROM=6_0_routed $$(call PNR_CMD,$(1)/flow/fill.log,flow/fill.tcl) > /dev/null 2>&1 \
	  || { grep -v "^read " $(1)/flow/fill.log | tail -20; exit 1; }
	@python3 scripts/check_log.py $(1)/flow/fill.log tools/log_errors.txt
	@grep "^fill: " $(1)/flow/fill.log
	@$$(PYTHON) scripts/merge_gds.py --def $(1)/flow/6_2_fill.def --map $$(GDS_MAP) \
	  --lef $$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS) --gds $$(CELL_GDS) --top $$(DESIGN) --out $(1)/flow/6_2_fill.gds \
	  > $(1)/flow/fill_gds.log 2>&1 || { tail -20 $(1)/flow/fill_gds.log; exit 1; }
	@$$(PYTHON) scripts/fill_topup.py --gds $(1)/flow/6_2_fill.gds --top $$(DESIGN) --settings $$(FILLED_SETTINGS) \
	  --map $$(DENSITY_MAP) --properties $$(DENSITY_LYP) --rules $$(DENSITY_RULES) --srams $$(SRAMS) \
	  --keepouts $(1)/flow/fill_keepouts.txt \
	  --metal $(1)/flow/topup.txt --front $(1)/flow/front_fill.gds > $(1)/flow/topup.log 2>&1 \
	  || { tail -20 $(1)/flow/topup.log; exit 1; }
	@grep "^topup: " $(1)/flow/topup.log
	@$$(call FILLED_ENV,$(1)/flow) FLOW_FROM=6_2_fill FILL_TOPUP=$(1)/flow/topup.txt \
	  $$(call PNR_CMD,$(1)/flow/fill_import.log,flow/fill_import.tcl) > /dev/null 2>&1 \
	  || { grep -v "^read " $(1)/flow/fill_import.log | tail -20; rm -f $$@; exit 1; }
	@python3 scripts/check_log.py $(1)/flow/fill_import.log tools/log_errors.txt || { rm -f $$@; exit 1; }
	@grep "^fill_import: " $(1)/flow/fill_import.log
endef

FILLED_ENV = RESULTS_DIR=$(1) FLOW_SETTINGS=$(FILLED_SETTINGS) SDC_FILE=$(FAST_LAYOUT_SDC)

$(eval $(call fill_stage,$(FILLED),$(COMPACT)))

.PHONY: filled-stage
filled-stage: compact-src
	@$(COMPACT_MAKE) final
	@$(MAKE) --no-print-directory $(FILLED_FLOW)/6_1_final.odb

# Any target of the filled level's build: make filled-gds, filled-timing-report and so on
.PHONY: filled-%
filled-%: filled-stage
	@$(FILLED_MAKE) $*

# ============================================================================
# Frozen database
# ============================================================================
# Every line of the final DEF outside its fill equals release 1.8's, and the
# comparison must fail on one routed wire moved by one track
FILLED_SELFTEST := $(FILLED)/selftest

.PHONY: filled-check-frozen filled-frozen-selftest
filled-check-frozen: filled-stage
	@python3 scripts/compare_def.py --start $(COMPACT)/flow/final.def --final $(FILLED_FLOW)/final.def

filled-frozen-selftest: filled-stage
	@mkdir -p $(FILLED_SELFTEST)
	@perl -pe 'if (!$$moved && s/(\+ ROUTED Metal2 \( )(\d+)/$$1 . ($$2 + 480)/e) { $$moved = 1 }' \
	  $(FILLED_FLOW)/final.def > $(FILLED_SELFTEST)/moved.def
	@if python3 scripts/compare_def.py --start $(COMPACT)/flow/final.def --final $(FILLED_SELFTEST)/moved.def \
	  > $(FILLED_SELFTEST)/moved.txt 2>&1; then echo "filled-frozen-selftest: a moved wire passed"; exit 1; fi
	@head -1 $(FILLED_SELFTEST)/moved.txt
	@echo "filled-frozen-selftest: the comparison fails on a wire moved by one track"

# The routed picture alone, since the placement is release 1.8's, and Metal3
# with its fill beside the west pins
FILLED_DETAIL := 0 330 100 390

.PHONY: filled-image
filled-image: filled-stage
	@$(FILLED_MAKE) doc/images/$(DESIGN)_compact_fill_routed.png $(FILLED_FLOW)/final.gds
	@$(PYTHON) scripts/fill_image.py --gds $(FILLED_FLOW)/final.gds --top $(DESIGN) --window $(FILLED_DETAIL) \
	  --width 900 --out doc/images/$(DESIGN)_compact_fill_detail.png
	@if command -v convert > /dev/null; then \
	  convert doc/images/$(DESIGN)_compact_fill_detail.png -colors 32 PNG8:doc/images/$(DESIGN)_compact_fill_detail.png; fi

# ============================================================================
# Bounds of the fill's capacitance
# ============================================================================
# The extraction takes floating fill as capacitance to ground, an upper
# bound on each net. Hold is worst with the clock nets filled and the data
# nets bare, setup the other way round: each bound times the layout with
# such a mix of the extractions with and without fill.
FILLED_BOUND := $(FILLED_FLOW)/bound

# bound, SPEF of the clock nets, SPEF of the other nets, reports
define filled_bound
.PHONY: filled-$(1)-bound
filled-$(1)-bound: filled-stage
	@$$(COMPACT_MAKE) $(COMPACT)/flow/final.spef
	@$$(FILLED_MAKE) $(FILLED_FLOW)/final.spef
	@mkdir -p $(FILLED_BOUND)/$(1)
	@python3 scripts/mix_spef.py --def $(FILLED_FLOW)/final.def --clock-from $(2) --data-from $(3) \
	  --out $(FILLED_BOUND)/$(1)/final.spef
	@$$(FILLED_MAKE) -o $(FILLED_BOUND)/$(1)/final.spef SPEF=$(FILLED_BOUND)/$(1)/final.spef \
	  SPEF_SLOW=$(FILLED_BOUND)/$(1)/final.slow.spef SPEF_FAST=$(FILLED_BOUND)/$(1)/final.fast.spef \
	  REPORTS=$(FILLED_BOUND)/$(1) STAMPS=$(FILLED_BOUND)/$(1)/stamps $(4)
endef
$(eval $(call filled_bound,hold,$(FILLED_FLOW)/final.spef,$(COMPACT)/flow/final.spef,timing-report hold-report))
$(eval $(call filled_bound,setup,$(COMPACT)/flow/final.spef,$(FILLED_FLOW)/final.spef,timing-report loop-report))

# ============================================================================
# Capacitance added by class of net
# ============================================================================
.PHONY: filled-capacitance
filled-capacitance: filled-stage
	@$(COMPACT_MAKE) $(COMPACT)/flow/final.spef
	@$(FILLED_MAKE) $(FILLED_FLOW)/final.spef
	@python3 scripts/fill_capacitance.py --def $(FILLED_FLOW)/final.def --before $(COMPACT)/flow/final.spef \
	  --after $(FILLED_FLOW)/final.spef --out $(FILLED_FLOW)/reports/capacitance.txt

# ============================================================================
# Views, own checks and sign-off
# ============================================================================
# The floorplan and its self-tests are release 1.8's, which the frozen checks
# hold unchanged, and run with that level. The fill margin scales the
# parasitics with the fill in them.
FILLED_SCRIPTS := loop-report timing-report hold-report ir-drop equiv-final fourstate scan-sim check-views \
                  power-estimate power-selftest power-idle sram-energy reset-report fill-margin compare-arcs density \
                  clock-spread

.PHONY: filled-views-update filled-checks filled-signoff
filled-views-update: filled-stage
	@$(FILLED_MAKE) views-update manifest VIEWS_COMMITTED=$(FILLED_VIEWS) MANIFEST=$(FILLED_VIEWS)/MANIFEST.txt

filled-checks: filled-stage
	@$(MAKE) --no-print-directory filled-check-frozen filled-frozen-selftest filled-capacitance \
	  filled-hold-bound filled-setup-bound
	@$(FILLED_MAKE) $(FILLED_SCRIPTS)
	@echo "clock-spread: release 1.8 with its own parasitics"
	@$(COMPACT_MAKE) clock-spread

filled-signoff: filled-stage
	@$(FILLED_MAKE) gds views
	@status=0; \
	$(SIGNOFF_EXE) run $(FILLED_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(FILLED_OUT) || status=1; \
	$(MAKE) --no-print-directory filled-checks || status=1; \
	exit $$status

# make signoff runs the filled level after release 1.8, whose routed
# database is built first, before the levels run side by side
SIGNOFF_LEVELS += filled-signoff
SIGNOFF_SHARED += compact-final

# Fill leaves the netlist and placement of release 1.8 as they are, so the
# constraints are judged on its placement
$(eval $(call early_level,filled-early,$(FILLED_CONFIG),$(COMPACT)/flow/3_1_gpl.def,compact-gpl))

.PHONY: filled-clean
filled-clean:
	rm -rf $(FILLED) $(STAMPS)/filled_*

clean: filled-clean
