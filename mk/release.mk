# ----------------------------------------------------------------------------
# release.mk  Metal density, fill margin and view manifest
# ----------------------------------------------------------------------------

# ============================================================================
# Metal density
# ============================================================================
KIT_KLAYOUT   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_MAP   := $(KIT_KLAYOUT)/tech/sg13g2.map
DENSITY_LYP   := $(KIT_KLAYOUT)/tech/sg13g2.lyp
DENSITY_RULES := $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json \
                 $(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
# Width of the band along the die edge that the report measures, none where 0
DENSITY_EDGE  ?= 0
DENSITY_CMD    = $(PYTHON) scripts/density.py --top $(DESIGN) --map $(DENSITY_MAP) --properties $(DENSITY_LYP) \
                 --rules $(DENSITY_RULES)

IN_density    = scripts/density.py $(FINAL).gds $(DENSITY_MAP) $(DENSITY_LYP) $(DENSITY_RULES)
WORDS_density = $(DESIGN) $(DENSITY_EDGE)
$(STAMPS)/density.sha: $(FINAL).gds
$(REPORTS)/density.txt: $(STAMPS)/density.sha
	@mkdir -p $(REPORTS)
	@$(DENSITY_CMD) --gds $(FINAL).gds --edge $(DENSITY_EDGE) --out $@.tmp > $(REPORTS)/density.log 2>&1 \
	  || { tail -5 $(REPORTS)/density.log; exit 1; }
	@mv $@.tmp $@

.PHONY: density density-selftest
density: $(REPORTS)/density.txt
	@sed -n '/^layer/,$$p' $<

# The report must fail on a layout that lacks one of its layers
DENSITY_SELFTEST := $(FLOW)/selftest/density

density-selftest: $(FINAL).gds
	@mkdir -p $(DENSITY_SELFTEST)
	@layer=$$(awk '$$1 == "Metal3" && $$2 ~ /NET/ {print $$3 "," $$4}' $(DENSITY_MAP)); \
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.delete_layer(layout.find_layer(*map(int, sys.argv[3].split(",")))); layout.write(sys.argv[2])' \
	  $(FINAL).gds $(DENSITY_SELFTEST)/no_metal3.gds $$layer
	@if $(DENSITY_CMD) --gds $(DENSITY_SELFTEST)/no_metal3.gds --out $(DENSITY_SELFTEST)/density.txt \
	  > $(DENSITY_SELFTEST)/density.log 2>&1; then \
	  echo "density passed a layout without Metal3"; exit 1; fi
	@grep "no shapes on Metal3" $(DENSITY_SELFTEST)/density.log
	@echo "density-selftest: the report fails on a layout without Metal3"

# ============================================================================
# Fill margin
# ============================================================================
# The chip's metal fill adds capacitance that the extraction of the block
# does not hold. Each scale multiplies the slow and the fast parasitics again
# and times the final layout with them.
FILL_SCALES ?= 1.1 1.2
FILL_WORK   := $(FLOW)/fill

define fill_scale
IN_fill_$(1)    = scripts/timing_report.tcl scripts/scale_spef.py $(TIMING_TCL) $(FINAL).def $(SPEF_SLOW) $(SPEF_FAST)
WORDS_fill_$(1) = $(TOOL_VERSIONS) $(1)
$(STAMPS)/fill_$(1).sha: $(FINAL).def $(SPEF_SLOW) $(SPEF_FAST)
$(REPORTS)/fill_$(1).txt: $(STAMPS)/fill_$(1).sha
	@mkdir -p $(REPORTS) $(FILL_WORK)
	@python3 scripts/scale_spef.py $(SPEF_SLOW) $(FILL_WORK)/slow_$(1).spef $(1)
	@python3 scripts/scale_spef.py $(SPEF_FAST) $(FILL_WORK)/fast_$(1).spef $(1)
	@TIMING_DEF=$(FINAL).def SPEF_SLOW=$(FILL_WORK)/slow_$(1).spef SPEF_FAST=$(FILL_WORK)/fast_$(1).spef \
	  REPORT_FILE=$$@.tmp CLOCKS_PROPAGATED=1 $(call PNR_CMD,$(REPORTS)/fill_$(1).log,scripts/timing_report.tcl) \
	  > /dev/null 2>&1 || { grep -v "^read " $(REPORTS)/fill_$(1).log | tail -20; exit 1; }
	@rm $(FILL_WORK)/slow_$(1).spef $(FILL_WORK)/fast_$(1).spef
	@mv $$@.tmp $$@
endef
$(foreach scale,$(FILL_SCALES),$(eval $(call fill_scale,$(scale))))

# A level with an aim on the fill margin names it in FILL_AIMS, as scale:least
# setup slack at the slow corner in ns; the target then fails on a miss or on
# a report without that row.
FILL_AIMS ?=

.PHONY: fill-margin
fill-margin: $(REPORTS)/routed_timing.txt $(foreach scale,$(FILL_SCALES),$(REPORTS)/fill_$(scale).txt)
	@printf "%-10s %-6s %-6s %9s %11s %9s\n" capacitance corner check wns tns failing
	@for report in $^; do \
	  scale=$$(basename $$report .txt | sed -n 's/^fill_//p'); \
	  awk -v scale="x $${scale:-1.0}" '$$1 ~ /^(slow|fast)$$/ && $$2 ~ /^(setup|hold)$$/ && NF == 5 \
	    {printf "%-10s %-6s %-6s %9s %11s %9s\n", scale, $$1, $$2, $$3, $$4, $$5}' $$report; \
	done
	@status=0; for aim in $(FILL_AIMS); do \
	  scale=$${aim%%:*}; least=$${aim#*:}; report=$(REPORTS)/fill_$$scale.txt; \
	  wns=$$(awk '$$1 == "slow" && $$2 == "setup" && NF == 5 {print $$3}' $$report 2>/dev/null); \
	  if [ -z "$$wns" ]; then echo "fill-margin: no slow setup row in $$report"; status=1; \
	  elif awk -v wns=$$wns -v least=$$least 'BEGIN {exit !(wns + 0 < least + 0)}'; then \
	    echo "fill-margin: MISS at $$scale times the capacitance, $$wns ns against at least $$least ns"; status=1; \
	  else echo "fill-margin: met at $$scale times the capacitance, $$wns ns against at least $$least ns"; fi; \
	done; exit $$status

# ============================================================================
# Pins of a replacement
# ============================================================================
# A level that replaces a released macro pin for pin names that macro's
# abstract in PINS_OF. The cell name, size and every pin's direction, use,
# layers and rectangles must equal it.
PINS_OF ?=
PINS_SELFTEST := $(BUILD)/pins_selftest

.PHONY: check-pins check-pins-selftest
check-pins: $(VIEWS)/$(DESIGN).lef
	@test -n "$(PINS_OF)" || { echo "check-pins: PINS_OF names no released abstract"; exit 1; }
	@python3 scripts/compare_pins.py $< $(PINS_OF)

# The comparison must fail on a pin moved by one track
check-pins-selftest: $(VIEWS)/$(DESIGN).lef
	@test -n "$(PINS_OF)" || { echo "check-pins-selftest: PINS_OF names no released abstract"; exit 1; }
	@mkdir -p $(PINS_SELFTEST)
	@awk '/^ *PIN sin_valid$$/ {pin = 1} pin && /^ *RECT / {$$3 += 0.42; $$5 += 0.42; pin = 0} {print}' $< \
	  > $(PINS_SELFTEST)/pin_moved.lef
	@if python3 scripts/compare_pins.py $(PINS_SELFTEST)/pin_moved.lef $(PINS_OF) > $(PINS_SELFTEST)/pin_moved.txt 2>&1; then \
	  echo "check-pins-selftest: the comparison passed a moved pin"; exit 1; fi
	@grep "pin sin_valid: shapes differ" $(PINS_SELFTEST)/pin_moved.txt
	@echo "check-pins-selftest: the comparison fails on a moved pin"

# ============================================================================
# Manifest of the views
# ============================================================================
MANIFEST ?= views/1.0/MANIFEST.txt

.PHONY: manifest
manifest: $(VIEW_FILES) scripts/manifest.py
	@python3 scripts/manifest.py --design $(DESIGN) --out $(MANIFEST) $(VIEW_FILES)

# ============================================================================
# Timing-model arcs against a released macro
# ============================================================================
# Every arc of the level's models against those of the macro in PINS_OF (or
# the release folder in ARCS_OF, for a level in another outline), in the
# same port environment: the changes for the worse that a chip closed with
# the released models would see. A report; it fails only on a missing model
# or arc.
ARCS_OF ?= $(patsubst %/,%,$(dir $(PINS_OF)))

define arcs_released
$(VIEWS_WORK)/arcs_released_$(1).txt: $(VIEWS)/$(DESIGN).lef scripts/liberty_arcs.tcl
	@test -n "$(ARCS_OF)" || { echo "compare-arcs: neither PINS_OF nor ARCS_OF names a released macro"; exit 1; }
	@test -f $(ARCS_OF)/$(DESIGN)_$(1).lib || { echo "compare-arcs: no $(ARCS_OF)/$(DESIGN)_$(1).lib"; exit 1; }
	@mkdir -p $(VIEWS_WORK)
	@$$(call VIEW_MODEL_ARCS,$(1),$(ARCS_OF)/$(DESIGN)_$(1).lib,$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call arcs_released,$(corner))))

.PHONY: compare-arcs
compare-arcs: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/arcs_model_$(corner).txt $(VIEWS_WORK)/arcs_released_$(corner).txt)
	@for corner in $(VIEW_CORNERS); do \
	  echo "compare-arcs: $$corner against $(ARCS_OF)"; \
	  python3 scripts/compare_arcs.py $(VIEWS_WORK)/arcs_model_$$corner.txt $(VIEWS_WORK)/arcs_released_$$corner.txt --top 12 \
	    || exit 1; \
	done

