# ----------------------------------------------------------------------------
# sp512.mk  Scratchpad derivative on 512 x 32 SRAMs (release 1.5)
# ----------------------------------------------------------------------------
# The derivative is the RTL and testbench of release 1.3 with sp512/rtl.patch
# and sp512/tb.patch applied, laid out in an outline of its own with the
# settings of flow/sp512.tcl.

SP512          := $(BUILD)/sp512
SP512_SRC      := $(SP512)/src
SP512_PATCHES  := sp512/rtl.patch sp512/tb.patch
SP512_SRAMS    := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SP512_NEW_RTL  := rtl/alc_sram_512x32.sv
SP512_TESTS    := $(sort $(wildcard sp512/*.sv))
SP512_CASES    := sp512/cases
SP512_RUNS     := sp_access sp_control
SP512_SETTINGS := flow/sp512.tcl
SP512_CONFIG   := signoff/$(DESIGN)_sp512.toml
SP512_OUT      := $(BUILD)/signoff/$(DESIGN)_sp512
SP512_VIEWS    := views/1.5

SP512_RTL   = $(addprefix $(SP512_SRC)/,$(RTL_FILES) $(SP512_NEW_RTL))
SP512_BENCH = $(addprefix $(SP512_SRC)/,$(filter-out %/alc_cluster_tb.sv,$(BENCH_FILES))) \
              $(addprefix $(SP512_SRC)/tb/,$(notdir $(SP512_TESTS))) $(SP512_SRC)/tb/alc_cluster_tb.sv

SP512_MAKE = $(MAKE) --no-print-directory BUILD=$(SP512) RTL_DIR=$(SP512_SRC)/rtl SRAMS="$(SP512_SRAMS)" \
             FLOW_SETTINGS=$(SP512_SETTINGS) LAYOUT_SDC=$(ECO_SDC) IMAGE_NAME=$(DESIGN)_sp512 \
             FOURSTATE_TB=$(SP512_SRC)/tb/alc_fourstate_tb.sv POWER_WORKLOAD="$(SP512_BENCH) tb/alc_power_tb.sv" \
             SRAM_ENERGY_CONFIG=$(SP512_CONFIG)

# ============================================================================
# Patched sources
# ============================================================================
IN_sp512_src    = $(LP_SRC)/design.json $(wildcard $(SP512_PATCHES)) $(SP512_TESTS) scripts/memory_design.py
WORDS_sp512_src = $(SP512_PATCHES) $(SP512_SRAMS) $(SP512_CASES) $(SP512_RUNS)
$(STAMPS)/sp512_src.sha: $(LP_SRC)/design.json

$(SP512_SRC)/design.json: $(STAMPS)/sp512_src.sha
	@rm -rf $(SP512_SRC) && mkdir -p $(SP512_SRC)
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(SP512_SRC)/
	@for patch in $(SP512_PATCHES); do \
	  test -f $$patch || { echo "sp512: no patch $$patch"; exit 1; }; \
	  patch --quiet --forward --batch -p1 -d $(SP512_SRC) < $$patch || { echo "sp512: $$patch does not apply"; exit 1; }; \
	done
	@find $(SP512_SRC) -name '*.orig' -delete
	@$(if $(SP512_TESTS),cp $(SP512_TESTS) $(SP512_SRC)/tb/,true)
	@python3 scripts/memory_design.py --design $(LP_SRC)/design.json --source $(LP_SRC) --target $(SP512_SRC) \
	  $(addprefix --rtl $(SP512_SRC)/,$(SP512_NEW_RTL)) $(addprefix --bench $(SP512_SRC)/tb/,$(notdir $(SP512_TESTS))) \
	  $(addprefix --macro ,$(SP512_SRAMS)) --data $(SP512_CASES) \
	  $(foreach run,$(SP512_RUNS),--plusargs +test=$(run)) --out $@.tmp
	@mv $@.tmp $@
	@echo "sp512: sources patched in $(SP512_SRC)"

.PHONY: sp512-src
sp512-src: lp-src
	@$(MAKE) --no-print-directory $(SP512_SRC)/design.json

# Any target of the derivative's build: make sp512-synth, sp512-gpl, sp512-gds and so on
.PHONY: sp512-%
sp512-%: sp512-src
	@$(SP512_MAKE) $*

# ============================================================================
# Testbench on the new RTL
# ============================================================================
.PHONY: sp512-bench
sp512-bench: sp512-src
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(SP512)/bench BENCH_RTL="$(SP512_RTL)" \
	  BENCH_FILES="$(SP512_BENCH)" BENCH_RUNS="$(BENCH_RUNS) $(ECO_BENCH_RUNS) $(SP512_RUNS)" SRAMS="$(SP512_SRAMS)"

# ============================================================================
# Views, own checks and sign-off
# ============================================================================
SP512_SCRIPTS := check-floorplan check-selftest loop-report timing-report hold-report ir-drop equiv-final \
                 fourstate scan-sim check-views power-estimate power-selftest power-idle sram-energy reset-report \
                 fill-margin

# Least setup slack with every capacitance 20% higher (plan 17.10)
SP512_FILL_AIMS := 1.2:0.0

.PHONY: sp512-views sp512-views-update sp512-checks sp512-signoff
sp512-views: sp512-src
	@$(SP512_MAKE) views check-views

sp512-views-update: sp512-src
	@$(SP512_MAKE) views-update manifest VIEWS_COMMITTED=$(SP512_VIEWS) MANIFEST=$(SP512_VIEWS)/MANIFEST.txt

sp512-checks: sp512-src
	@$(SP512_MAKE) $(SP512_SCRIPTS) FILL_AIMS="$(SP512_FILL_AIMS)"

sp512-signoff: sp512-src
	@$(SP512_MAKE) gds views
	@status=0; \
	$(SIGNOFF_EXE) run $(SP512_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SP512_OUT) || status=1; \
	$(MAKE) --no-print-directory sp512-checks || status=1; \
	exit $$status

# make signoff runs the derivative after releases 1.0 to 1.4
SIGNOFF_LEVELS += sp512-signoff

# Early sign-off on the global placement
$(eval $(call early_level,sp512-early,$(SP512_CONFIG),$(SP512)/flow/3_1_gpl.def,sp512-gpl))

.PHONY: sp512-clean
sp512-clean:
	rm -rf $(SP512)

clean: sp512-clean
