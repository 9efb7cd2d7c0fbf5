# ----------------------------------------------------------------------------
# eco.mk  Functional ECO 1 on the routed 1.0 database (release 1.1)
# ----------------------------------------------------------------------------
# The RTL and testbench of release 1.0 stay as they are. The patches in eco/
# are applied to a copy, the copy is synthesized, and the change is made in
# the routed 1.0 database by a scripted stage.

ECO         := $(BUILD)/eco1
ECO_SRC     := $(ECO)/src
ECO_FLOW    := $(ECO)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_TB      := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST := $(ECO)/synth/$(DESIGN).v
ECO_CONFIG  := signoff/$(DESIGN)_eco1.toml
ECO_SDC     := constraints/$(DESIGN)_eco1.sdc
ECO_OUT     := $(BUILD)/signoff/$(DESIGN)_eco1

ECO_BENCH_RUNS     := testmode
ECO_BENCH_PLUSARGS := $(addprefix +test=,$(ECO_BENCH_RUNS))

# The patched level is built by this makefile with its own build folder and
# RTL, from the patched routed database on, so every later stage runs the
# scripts of release 1.0. Its timing repair reads the layout constraints of
# the patched level.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) RTL_DIR=$(ECO_SRC)/rtl \
           -o $(ECO_FLOW)/5_2_route.odb -o $(ECO_FLOW)/3_2_chains.odb

# ============================================================================
# Patched sources
# ============================================================================
IN_eco_src    = $(RTL_FILES) $(BENCH_FILES) design.json $(wildcard $(ECO_PATCHES)) scripts/eco_design.py
WORDS_eco_src = $(ECO_PATCHES) $(ECO_BENCH_PLUSARGS)

$(ECO_SRC)/design.json: $(STAMPS)/eco_src.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(RTL_FILES) $(BENCH_FILES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "eco: no patch $$patch"; exit 1; }; \
	  patch --quiet --forward --batch -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SRC) -name '*.orig' -delete
	@python3 scripts/eco_design.py --design design.json --prefix $(ECO_SRC) \
	  $(addprefix --plusargs ,$(ECO_BENCH_PLUSARGS)) --out $@.tmp
	@mv $@.tmp $@
	@echo "eco: sources patched in $(ECO_SRC)"


.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# ============================================================================
# Testbench on both RTLs
# ============================================================================
# The patched testbench must fail its new runs on the 1.0 RTL, and pass every
# run on the patched RTL
ECO_BENCH_ARGS = BENCH_FILES="$(ECO_TB)" BENCH_RUNS="$(BENCH_RUNS) $(ECO_BENCH_RUNS)"

.PHONY: eco-bench eco-bench-before eco-bench-after
eco-bench: eco-bench-before eco-bench-after

eco-bench-before: $(ECO_SRC)/design.json
	@echo "eco: patched testbench on the 1.0 RTL"
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO)/bench_before $(ECO_BENCH_ARGS) \
	  > $(ECO)/bench_before.txt 2>&1 || true
	@cat $(ECO)/bench_before.txt
	@for run in $(BENCH_RUNS); do \
	  grep -q "^$$run  *pass " $(ECO)/bench_before.txt || { echo "eco: run $$run fails on the 1.0 RTL"; exit 1; }; \
	done
	@for run in $(ECO_BENCH_RUNS); do \
	  if grep -q "^$$run  *pass " $(ECO)/bench_before.txt; then echo "eco: run $$run passes on the 1.0 RTL"; exit 1; fi; \
	  grep -q "^$$run  *FAIL " $(ECO)/bench_before.txt || { echo "eco: run $$run did not run"; exit 1; }; \
	  echo "eco: $$run fails on the 1.0 RTL, as it must; first error:"; \
	  grep -m1 '^ERROR' $(ECO)/bench_before/run.$$run.log; \
	done

eco-bench-after: $(ECO_SRC)/design.json
	@echo "eco: patched testbench on the patched RTL"
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO)/bench_after BENCH_RTL="$(ECO_RTL)" $(ECO_BENCH_ARGS)

# ============================================================================
# Synthesis and the change in the routed database
# ============================================================================
.PHONY: eco-synth eco-patch
$(ECO_NETLIST): $(ECO_SRC)/design.json FORCE
	@$(ECO_MAKE) synth

eco-synth: $(ECO_NETLIST)

IN_eco_patch    = flow/eco_patch.tcl $(FLOW_TCL) $(SDC_FILE) $(ECO_SDC) $(SDC_HELPER) tools/tools.mk tools/log_errors.txt \
                  $(KIT_FILES) $(RCX_RULES) scripts/eco_cone.py scripts/scale_spef.py $(FLOW)/5_3_eco.odb $(FLOW)/scan_chains.txt $(ECO_NETLIST)
WORDS_eco_patch = $(TOOL_VERSIONS)
$(STAMPS)/eco_patch.sha: $(FLOW)/5_3_eco.odb $(FLOW)/scan_chains.txt $(ECO_NETLIST)
$(ECO_FLOW)/5_2_route.odb: $(STAMPS)/eco_patch.sha
	@mkdir -p $(ECO_FLOW)/reports
	@cp $(FLOW)/5_3_eco.odb $(ECO_FLOW)/1_0_route.odb
	@cp $(FLOW)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt
	@echo "flow: eco_patch"
	@RESULTS_DIR=$(ECO_FLOW) FLOW_FROM=1_0_route ECO_NETLIST=$(ECO_NETLIST) SDC_FILE=$(ECO_SDC) \
	  $(call PNR_CMD,$(ECO_FLOW)/eco_patch.log,flow/eco_patch.tcl) > /dev/null 2>&1 \
	  || { grep -v "^read " $(ECO_FLOW)/eco_patch.log | tail -20; rm -f $@; exit 1; }
	@python3 scripts/check_log.py $(ECO_FLOW)/eco_patch.log tools/log_errors.txt || { rm -f $@; exit 1; }
	@sed -n '1,/^nets rerouted/p' $(ECO_FLOW)/reports/eco_patch.txt

eco-patch: $(ECO_FLOW)/5_2_route.odb

# The register check of the stage must fail on the database before the
# change, and on a database with one register renamed
ECO_CONE_CHECK = python3 scripts/eco_cone.py check --patched $(ECO_NETLIST) --ignore 'port:scan_out.*' --lib $(LIBS_SLOW)
ECO_SELFTEST   := $(ECO)/selftest

.PHONY: eco-selftest
eco-selftest: $(ECO_FLOW)/5_2_route.odb
	@mkdir -p $(ECO_SELFTEST)
	@if $(ECO_CONE_CHECK) --database $(ECO_FLOW)/eco_patch/start.v > $(ECO_SELFTEST)/unpatched.txt 2>&1; then \
	  echo "eco-selftest: the check passed the database before the change"; exit 1; fi
	@grep -c "FAIL the logic in front of" $(ECO_SELFTEST)/unpatched.txt | sed 's/^/eco-selftest: endpoints that differ before the change: /'
	@sed 's/u_reset\.ring_started_q\$$/u_reset.ring_started_x$$/' $(ECO_FLOW)/eco_patch/patched.v > $(ECO_SELFTEST)/renamed.v
	@if $(ECO_CONE_CHECK) --database $(ECO_SELFTEST)/renamed.v > $(ECO_SELFTEST)/renamed.txt 2>&1; then \
	  echo "eco-selftest: the check passed a renamed register"; exit 1; fi
	@grep -m1 "register u_reset.ring_started_q is only in the patched netlist" $(ECO_SELFTEST)/renamed.txt
	@$(ECO_CONE_CHECK) --database $(ECO_FLOW)/eco_patch/patched.v | tail -n 1
	@echo "eco-selftest: the register check fails on both broken databases"

# ============================================================================
# Patched level: layout, views, own checks and sign-off
# ============================================================================
.PHONY: eco eco-views eco-views-update eco-manifest eco-checks eco-signoff
eco: $(ECO_FLOW)/5_2_route.odb
	@$(ECO_MAKE) SDC_FILE=$(ECO_SDC) $(ECO_FLOW)/5_3_eco.odb
	@$(ECO_MAKE) -o $(ECO_FLOW)/5_3_eco.odb gds

eco-views: eco
	@$(ECO_MAKE) -o $(ECO_FLOW)/5_3_eco.odb views check-views

# Views of the current release, committed in views
eco-views-update: eco-views
	@$(ECO_MAKE) -o $(ECO_FLOW)/5_3_eco.odb views-update manifest VIEWS_COMMITTED=views MANIFEST=views/MANIFEST.txt

ECO_SCRIPTS := loop-report timing-report hold-report ir-drop equiv-final fourstate scan-sim

eco-checks: eco
	@$(ECO_MAKE) -o $(ECO_FLOW)/5_3_eco.odb $(ECO_SCRIPTS)

eco-signoff: eco-views
	@status=0; \
	$(SIGNOFF_EXE) run $(ECO_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(ECO_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-bench eco-checks eco-selftest || status=1; \
	exit $$status

# make signoff runs the patched level after release 1.0
SIGNOFF_LEVELS += eco-signoff
SIGNOFF_SHARED += eco-src

# The patched level changes the routed 1.0 database, so its constraints are
# judged on the 1.0 placement
$(eval $(call early_level,eco-early,$(ECO_CONFIG),$(FLOW)/3_1_gpl.def,$(FLOW)/3_1_gpl.odb eco-src))

.PHONY: eco-clean
eco-clean:
	rm -rf $(ECO) $(STAMPS)/eco_*

clean: eco-clean
