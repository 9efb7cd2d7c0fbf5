# ----------------------------------------------------------------------------
# layout_dense.mk  Dense derivative of release 1.1 (release 1.2)
# ----------------------------------------------------------------------------
# The derivative is the patched RTL of release 1.1 laid out again in a smaller
# outline. Every stage runs the scripts of release 1.0 in a build folder of
# its own, with the settings of flow/dense.tcl and the layout constraints of
# the patched level.

DENSE          := $(BUILD)/dense
DENSE_SETTINGS := flow/dense.tcl
DENSE_CONFIG   := signoff/$(DESIGN)_dense.toml
DENSE_OUT      := $(BUILD)/signoff/$(DESIGN)_dense
DENSE_VIEWS    := views/1.2

DENSE_MAKE = $(MAKE) --no-print-directory BUILD=$(DENSE) RTL_DIR=$(ECO_SRC)/rtl \
             FLOW_SETTINGS=$(DENSE_SETTINGS) LAYOUT_SDC=$(ECO_SDC) IMAGE_NAME=$(DESIGN)_dense

# Any target of the derivative's build: make dense-gpl, dense-check-gpl,
# dense-gds, dense-loop-report and so on
.PHONY: dense-%
dense-%: eco-src
	@$(DENSE_MAKE) $*

# ============================================================================
# Floorplan figures
# ============================================================================
REGION_LEFS = $(SC_LEF) $(MACRO_LEFS)

.PHONY: regions
regions: $(FINAL).def
	@python3 scripts/region_use.py --def $(FINAL).def --settings $(FLOW_SETTINGS) --lef $(REGION_LEFS)
	@python3 scripts/cut_demand.py --def $(FINAL).def --settings $(FLOW_SETTINGS) --lef $(REGION_LEFS)

# ============================================================================
# Views, own checks and sign-off
# ============================================================================
DENSE_SCRIPTS := check-floorplan check-selftest loop-report timing-report hold-report ir-drop equiv-final \
                 fourstate scan-sim check-views

.PHONY: dense-views dense-views-update dense-checks dense-signoff
dense-views: eco-src
	@$(DENSE_MAKE) views check-views

dense-views-update: eco-src
	@$(DENSE_MAKE) views-update manifest VIEWS_COMMITTED=$(DENSE_VIEWS) MANIFEST=$(DENSE_VIEWS)/MANIFEST.txt

dense-checks: eco-src
	@$(DENSE_MAKE) $(DENSE_SCRIPTS)

dense-signoff: eco-src
	@$(DENSE_MAKE) gds views
	@status=0; \
	$(SIGNOFF_EXE) run $(DENSE_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(DENSE_OUT) || status=1; \
	$(MAKE) --no-print-directory dense-checks || status=1; \
	exit $$status

# make signoff runs the derivative after releases 1.0 and 1.1
SIGNOFF_LEVELS += dense-signoff

# Early sign-off on the global placement
$(eval $(call early_level,dense-early,$(DENSE_CONFIG),$(DENSE)/flow/3_1_gpl.def,dense-gpl))

.PHONY: dense-clean
dense-clean:
	rm -rf $(DENSE)

clean: dense-clean
