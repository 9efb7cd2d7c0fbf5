# ----------------------------------------------------------------------------
# Makefile  Build of the alc_cluster macro
# ----------------------------------------------------------------------------

DESIGN  := alc_cluster
BUILD   := build
RTL_DIR ?= rtl

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

.PHONY: all
all: gds loop-report timing-report hold-report ir-drop

# ============================================================================
# Process kit
# ============================================================================
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM         := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAMS        ?= $(SRAM)

# Cell views from the flow's platform, as sign-off reads them; the SRAM's
# views from the kit
TECH_LEF   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
LIBS_SLOW  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
LIBS_FAST  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
RC_FILE    := $(PLATFORM_DIR)/setRC.tcl
KIT_FILES  := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(LIBS_SLOW) $(LIBS_FAST) $(RC_FILE)

SRAM_CELL  := $(SRAMS)

export DESIGN TECH_LEF SC_LEF MACRO_LEFS LIBS_SLOW LIBS_FAST RC_FILE THREADS SRAM_CELL

# ============================================================================
# Sources
# ============================================================================
RTL_PACKAGE := $(RTL_DIR)/alc_pkg.sv
RTL_FILES   := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FILE    := constraints/alc_cluster.sdc
SDC_HELPER  := /opt/signoff/sdc.tcl

# A constraints file with those that it sources from constraints/
sdc_sources = $(1) $(foreach file,$(shell sed -n 's|^source \(constraints/[^ ]*\)$$|\1|p' $(1)),$(call sdc_sources,$(file)))

export SDC_FILE

# ============================================================================
# Content stamps
# ============================================================================
# A step reruns when the content of its inputs changes, not their dates. Each
# stamp holds the sha256 of the inputs of its step and the words that set it
# up, and is rewritten only when these change. Each make writes its own
# temporary copy, so that two makes side by side can test the same stamp.
STAMPS := $(BUILD)/stamps

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(IN_$*) > $$new; echo '$(WORDS_$*)' >> $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================
SYNTH         := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH)/$(DESIGN).v

IN_synth    = $(RTL_FILES) $(call sdc_sources,$(SDC_FILE)) $(SDC_HELPER) $(SYNTH_SCRIPT) tools/tools.mk tools/log_errors.txt \
              scripts/check_log.py $(KIT_FILES)
WORDS_synth = $(TOOL_VERSIONS) $(RTL_FILES)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH)/reports && rm -rf $(SYNTH)/stages
	@echo "synthesis: $(words $(RTL_FILES)) files from $(RTL_DIR)"
	@RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(LIBS_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  SDC_HELPER_DIR=$(dir $(SDC_HELPER)) SIGNOFF_MODE=func SYNTH_NETLIST=$@.tmp \
	  SYNTH_STAGES=$(SYNTH)/stages SYNTH_REPORTS=$(SYNTH)/reports \
	  $(SYNTH_CMD) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@python3 scripts/check_log.py $(SYNTH)/synth.log tools/log_errors.txt
	@mv $@.tmp $@
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH)/reports/results.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)
	@python3 scripts/cell_count.py $(SYNTH_NETLIST) $(LIBS_SLOW)

# Trial synthesis at other register-file depths, on a copy of the RTL
TRIAL_DEPTHS ?= 12 16 20
TRIAL        := $(BUILD)/trial

IN_trial    = $(IN_synth)
WORDS_trial = $(TOOL_VERSIONS) $(RTL_FILES)

$(TRIAL)/depth%/results.txt: $(STAMPS)/trial.sha
	@rm -rf $(TRIAL)/depth$* && mkdir -p $(TRIAL)/depth$*/rtl $(TRIAL)/depth$*/reports
	@cp $(RTL_FILES) $(TRIAL)/depth$*/rtl/
	@sed -i -E 's/(localparam int RF_DEPTH *= *)[0-9]+;/\1$*;/' $(TRIAL)/depth$*/rtl/$(notdir $(RTL_PACKAGE))
	@grep -q "RF_DEPTH *= *$*;" $(TRIAL)/depth$*/rtl/$(notdir $(RTL_PACKAGE))
	@echo "synthesis: trial at RF_DEPTH = $*"
	@RTL_FILES="$(addprefix $(TRIAL)/depth$*/rtl/,$(notdir $(RTL_FILES)))" SYNTH_LIBS="$(LIBS_SLOW)" \
	  SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" SDC_HELPER_DIR=$(dir $(SDC_HELPER)) SIGNOFF_MODE=func \
	  SYNTH_NETLIST=$(TRIAL)/depth$*/$(DESIGN).v SYNTH_STAGES=$(TRIAL)/depth$*/stages \
	  SYNTH_REPORTS=$(TRIAL)/depth$*/reports $(SYNTH_CMD) > $(TRIAL)/depth$*/synth.log 2>&1 \
	  || { tail -20 $(TRIAL)/depth$*/synth.log; exit 1; }
	@python3 scripts/cell_count.py $(TRIAL)/depth$*/$(DESIGN).v $(LIBS_SLOW) > $@

.PHONY: trial
trial: $(foreach depth,$(TRIAL_DEPTHS),$(TRIAL)/depth$(depth)/results.txt)
	@for depth in $(TRIAL_DEPTHS); do echo "RF_DEPTH $$depth: $$(cat $(TRIAL)/depth$$depth/results.txt)"; done

# ============================================================================
# Floorplan and placement
# ============================================================================
FLOW := $(BUILD)/flow
# A derivative names its own settings file, which sources flow/settings.tcl
FLOW_SETTINGS ?= flow/settings.tcl
# Settings files that a level's settings source, followed down the chain
settings_sources = $(1) $(foreach file,$(shell sed -n 's|^source \(flow/[^ ]*\)$$|\1|p' $(1)),$(call settings_sources,$(file)))

FLOW_TCL := flow/load.tcl flow/settings.tcl $(FLOW_SETTINGS) flow/checks.tcl flow/reset_tree.tcl $(PNR_HOOK) \
            $(filter-out flow/settings.tcl $(FLOW_SETTINGS),$(call settings_sources,$(FLOW_SETTINGS)))

export FLOW_SETTINGS

# Constraints of the layout stages, which a later level may take from a file
# of its own while sign-off, reports and views keep SDC_FILE
LAYOUT_SDC ?= $(SDC_FILE)

export RESULTS_DIR := $(FLOW)
export NETLIST     := $(SYNTH_NETLIST)
export PNR_HOOK

# A derivative in another outline places its SRAMs and pins by scripts of its own
MACROS_SCRIPT ?= macros
PINS_SCRIPT   ?= pins

# stage, script, stage that it reads (- for the netlist)
define flow_stage
IN_$(1)    = flow/$(2).tcl $(FLOW_TCL) $(call sdc_sources,$(LAYOUT_SDC)) $(SDC_HELPER) tools/tools.mk tools/log_errors.txt \
             $(KIT_FILES) $(if $(filter -,$(3)),$(SYNTH_NETLIST),$(FLOW)/$(3).odb)
WORDS_$(1) = $(TOOL_VERSIONS) $(FLOW_HOLD_MARGIN) $(FLOW_HOLD_MARGIN_SRAM)
$(STAMPS)/$(1).sha: $(if $(filter -,$(3)),$(SYNTH_NETLIST),$(FLOW)/$(3).odb)
$(FLOW)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(FLOW)/reports
	@echo "flow: $(1)"
	@FLOW_FROM=$(filter-out -,$(3)) SDC_FILE=$(LAYOUT_SDC) $(call PNR_CMD,$(FLOW)/$(1).log,flow/$(2).tcl) > /dev/null 2>&1 \
	  || { grep -v "^read " $(FLOW)/$(1).log | tail -20; rm -f $$@; exit 1; }
	@python3 scripts/check_log.py $(FLOW)/$(1).log tools/log_errors.txt || { rm -f $$@; exit 1; }
endef

$(eval $(call flow_stage,2_1_floorplan,floorplan,-))
$(eval $(call flow_stage,2_2_macros,$(MACROS_SCRIPT),2_1_floorplan))
$(eval $(call flow_stage,2_3_pins,$(PINS_SCRIPT),2_2_macros))
$(eval $(call flow_stage,2_4_scan,scan,2_3_pins))
$(eval $(call flow_stage,2_5_pdn,pdn,2_4_scan))
$(eval $(call flow_stage,3_1_gpl,global_place,2_5_pdn))
$(eval $(call flow_stage,3_2_chains,scan_chains,3_1_gpl))
$(eval $(call flow_stage,3_3_repair,repair,3_2_chains))
$(eval $(call flow_stage,3_4_place,detail_place,3_3_repair))
$(eval $(call flow_stage,4_1_cts,clock_tree,3_4_place))
$(eval $(call flow_stage,5_1_grt,global_route,4_1_cts))
$(eval $(call flow_stage,5_2_route,detail_route,5_1_grt))
$(eval $(call flow_stage,5_3_eco,eco,5_2_route))
IN_5_3_eco    += scripts/scale_spef.py $(PLATFORM_DIR)/rcx_patterns.rules
$(eval $(call flow_stage,6_1_final,final,5_3_eco))

PLACED := $(FLOW)/3_4_place
FINAL  := $(FLOW)/final

$(FLOW)/3_1_gpl.v: $(FLOW)/3_1_gpl.odb
$(PLACED).v: $(PLACED).odb
$(FLOW)/scan_chains.txt: $(FLOW)/3_2_chains.odb
$(FINAL).def $(FINAL).v: $(FLOW)/6_1_final.odb

# Layout of the cells and SRAMs from the kit, merged over the final DEF
GDS_MAP   := $(PLATFORM_DIR)/sg13g2.map
CELL_GDS  := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
PYTHON    ?= $(or $(PYTHON_EXE),python3)

# A filled level adds its front-end fill, which no DEF holds
GDS_FILL ?=

IN_gds    = scripts/merge_gds.py $(FINAL).def $(GDS_MAP) $(CELL_GDS) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(GDS_FILL)
WORDS_gds = $(TOOL_VERSIONS)
$(STAMPS)/gds.sha: $(FINAL).def $(GDS_FILL)
$(FINAL).gds: $(STAMPS)/gds.sha
	@echo "gds: $@"
	@$(PYTHON) scripts/merge_gds.py --def $(FINAL).def --map $(GDS_MAP) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --top $(DESIGN) $(if $(GDS_FILL),--fill-gds $(GDS_FILL)) --out $@.tmp > $(FLOW)/gds.log 2>&1 \
	  || { tail -20 $(FLOW)/gds.log; exit 1; }
	@mv $@.tmp $@
	@tail -3 $(FLOW)/gds.log

.PHONY: floorplan gpl place cts grt route eco final gds
floorplan: $(FLOW)/2_5_pdn.odb
gpl: $(FLOW)/3_1_gpl.odb
place: $(PLACED).odb
cts: $(FLOW)/4_1_cts.odb
grt: $(FLOW)/5_1_grt.odb
route: $(FLOW)/5_2_route.odb
eco: $(FLOW)/5_3_eco.odb
final: $(FLOW)/6_1_final.odb
gds: $(FINAL).gds

# ============================================================================
# Checks and reports of the layout
# ============================================================================
REPORTS  := $(FLOW)/reports
CHECK_FP := python3 scripts/check_floorplan.py --floorplan $(FLOW)/2_1_floorplan.def \
            --settings $(FLOW_SETTINGS) --lef $(SC_LEF) $(MACRO_LEFS)
TIMING_TCL := scripts/timing_session.tcl $(call sdc_sources,$(SDC_FILE)) $(SDC_HELPER) $(KIT_FILES) tools/tools.mk

# Floorplan and scan targets of the placed design, or of the global placement
.PHONY: check-floorplan check-gpl
check-floorplan: $(PLACED).odb
	@$(CHECK_FP) --def $(PLACED).def
check-gpl: $(FLOW)/3_1_gpl.odb
	@$(CHECK_FP) --def $(FLOW)/3_1_gpl.def --global

# report name, script, stage
define report_rule
IN_$(1)    = scripts/$(2).tcl $(TIMING_TCL) $(FLOW)/$(3).odb
WORDS_$(1) = $(TOOL_VERSIONS)
$(STAMPS)/$(1).sha: $(FLOW)/$(3).odb
$(REPORTS)/$(1).txt: $(STAMPS)/$(1).sha
	@mkdir -p $(REPORTS)
	@TIMING_DEF=$(FLOW)/$(3).def REPORT_FILE=$$@.tmp $(call PNR_CMD,$(REPORTS)/$(1).log,scripts/$(2).tcl) \
	  > /dev/null 2>&1 || { grep -v "^read " $(REPORTS)/$(1).log | tail -20; exit 1; }
	@mv $$@.tmp $$@
	@sed -n '1,/^$$$$/p' $$@ | head -20
endef
$(eval $(call report_rule,place_loop,loop_report,3_4_place))
$(eval $(call report_rule,place_timing,timing_report,3_4_place))
$(eval $(call report_rule,gpl_loop,loop_report,3_1_gpl))
$(eval $(call report_rule,cts_trace,clock_trace,4_1_cts))

# Setup endpoints within 1.0 ns at the slow corner, at placement and after the trees
define classes_rule
IN_$(1)_classes    = scripts/path_classes.tcl $(TIMING_TCL) $(FLOW)/$(2).odb
WORDS_$(1)_classes = $(TOOL_VERSIONS) 1.0
$(STAMPS)/$(1)_classes.sha: $(FLOW)/$(2).odb
$(REPORTS)/$(1)_classes.txt: $(STAMPS)/$(1)_classes.sha
	@mkdir -p $(REPORTS)
	@CLASS_SLACK_MAX=1.0 TIMING_DEF=$(FLOW)/$(2).def REPORT_FILE=$$@.tmp \
	  $(call PNR_CMD,$(REPORTS)/$(1)_classes.log,scripts/path_classes.tcl) > /dev/null 2>&1 \
	  || { grep -v "^read " $(REPORTS)/$(1)_classes.log | tail -20; exit 1; }
	@mv $$@.tmp $$@
endef
$(eval $(call classes_rule,place,3_4_place))
$(eval $(call classes_rule,cts,4_1_cts))

# Worst setup path of each class at the slow corner, at placement and after
# the trees, to judge a floorplan or lever before routing
.PHONY: path-classes
path-classes: $(REPORTS)/place_classes.txt $(REPORTS)/cts_classes.txt
	@for stage in place cts; do echo "path-classes: $$stage"; \
	  python3 scripts/path_classes.py $(REPORTS)/$${stage}_classes.txt --limit 1.0 || exit 1; done

# Parasitics of the final layout. The kit's rules are nominal, so the slow
# and fast corners take their capacitance 12% higher and lower.
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
SPEF      := $(FINAL).spef
SPEF_SLOW := $(FINAL).slow.spef
SPEF_FAST := $(FINAL).fast.spef

IN_spef    = scripts/extract.tcl $(RCX_RULES) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) tools/tools.mk $(FINAL).def
WORDS_spef = $(TOOL_VERSIONS)
$(STAMPS)/spef.sha: $(FINAL).def
$(SPEF): $(STAMPS)/spef.sha
	@EXTRACT_DEF=$(FINAL).def RCX_RULES=$(RCX_RULES) SPEF_FILE=$@.tmp \
	  $(call PNR_CMD,$(FLOW)/extract.log,scripts/extract.tcl) > /dev/null 2>&1 \
	  || { grep -v "^read " $(FLOW)/extract.log | tail -20; exit 1; }
	@mv $@.tmp $@

$(SPEF_SLOW): $(SPEF) scripts/scale_spef.py
	@python3 scripts/scale_spef.py $< $@.tmp 1.12 && mv $@.tmp $@
$(SPEF_FAST): $(SPEF) scripts/scale_spef.py
	@python3 scripts/scale_spef.py $< $@.tmp 0.88 && mv $@.tmp $@

# report name, script, mode (all on the final layout with its parasitics)
define routed_report_rule
IN_$(1)    = scripts/$(2).tcl $(TIMING_TCL) $(FINAL).def $(SPEF_SLOW) $(SPEF_FAST)
WORDS_$(1) = $(TOOL_VERSIONS) $(3)
$(STAMPS)/$(1).sha: $(FINAL).def $(SPEF_SLOW) $(SPEF_FAST)
$(REPORTS)/$(1).txt: $(STAMPS)/$(1).sha
	@mkdir -p $(REPORTS)
	@TIMING_DEF=$(FINAL).def SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) REPORT_FILE=$$@.tmp CLOCKS_PROPAGATED=1 \
	  SIGNOFF_MODE=$(3) $(call PNR_CMD,$(REPORTS)/$(1).log,scripts/$(2).tcl) > /dev/null 2>&1 \
	  || { grep -v "^read " $(REPORTS)/$(1).log | tail -20; exit 1; }
	@mv $$@.tmp $$@
	@sed -e '/^max slew/,$$$$d' -e '/^Startpoint/,$$$$d' $$@ | head -24
endef
$(eval $(call routed_report_rule,routed_loop,loop_report))
$(eval $(call routed_report_rule,routed_timing,timing_report))
$(eval $(call routed_report_rule,hold_func,hold_report,func))
$(eval $(call routed_report_rule,hold_shift,hold_report,shift))
$(eval $(call routed_report_rule,routed_trace,clock_trace))
$(eval $(call routed_report_rule,routed_clocks,clock_spread))
$(eval $(call routed_report_rule,routed_reset,reset_report))
$(eval $(call routed_report_rule,routed_clear,clear_paths))

.PHONY: loop-report timing-report hold-report place-loop-report place-timing-report clock-trace reset-report clear-paths
hold-report: $(REPORTS)/hold_func.txt $(REPORTS)/hold_shift.txt
loop-report: $(REPORTS)/routed_loop.txt
	@tail -n +4 $< | sed -n '1,/^worst/p'
timing-report: $(REPORTS)/routed_timing.txt
reset-report: $(REPORTS)/routed_reset.txt
clear-paths: $(REPORTS)/routed_clear.txt
place-loop-report: $(REPORTS)/place_loop.txt
	@tail -n +4 $< | sed -n '1,/^worst/p'
place-timing-report: $(REPORTS)/place_timing.txt

# Clock arrivals and the path of the latest branch, as the tree builder
# estimated them and as routed
clock-trace: $(REPORTS)/cts_trace.txt $(REPORTS)/routed_trace.txt

# Skew and port-register spread with the layout's own parasitics
.PHONY: clock-spread
clock-spread: $(REPORTS)/routed_clocks.txt
	@cat $<

# Each check must fail on a broken input: a pin moved to the wrong edge, a
# multicycle path laid over the bypass loop, and a loop report that leaves out
# one of the ALU's launch registers.
SELFTEST_PIN_AT ?= 500 400000

.PHONY: check-selftest
check-selftest: $(PLACED).odb
	@mkdir -p $(FLOW)/selftest
	@awk '/^ *- sin_valid /{pin=1} pin && /FIXED/{sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( $(SELFTEST_PIN_AT) )"); pin=0} {print}' \
	  $(PLACED).def > $(FLOW)/selftest/pin_moved.def
	@if $(CHECK_FP) --def $(FLOW)/selftest/pin_moved.def > $(FLOW)/selftest/pin_moved.txt 2>&1; then \
	  echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	@grep "FAIL.*sin_valid" $(FLOW)/selftest/pin_moved.txt
	@cp $(SDC_FILE) $(FLOW)/selftest/loop_exception.sdc
	@echo 'set_multicycle_path 2 -setup -to [get_cells u_datapath.u_div.operand_a_q*]' >> $(FLOW)/selftest/loop_exception.sdc
	@if SDC_FILE=$(FLOW)/selftest/loop_exception.sdc TIMING_DEF=$(PLACED).def \
	  REPORT_FILE=$(FLOW)/selftest/loop.txt $(call PNR_CMD,$(FLOW)/selftest/loop.log,scripts/loop_report.tcl) \
	  > /dev/null 2>&1; then \
	  echo "loop_report passed a multicycle path on the loop"; exit 1; fi
	@grep -m1 "under an exception" $(FLOW)/selftest/loop.log
	@if LOOP_SELFTEST_DROP=u_datapath.u_alu0.address_q TIMING_DEF=$(PLACED).def \
	  REPORT_FILE=$(FLOW)/selftest/loop_dropped.txt $(call PNR_CMD,$(FLOW)/selftest/loop_dropped.log,scripts/loop_report.tcl) \
	  > /dev/null 2>&1; then \
	  echo "loop_report passed a report without u_datapath.u_alu0.address_q"; exit 1; fi
	@grep -m1 "u_datapath.u_alu0.address_q: .* missing from the report" $(FLOW)/selftest/loop_dropped.log
	@echo "check-selftest: every check fails on its broken input"

# A level placed mirrored by the chip: the check must fail on a stream pin
# beside an SRAM and on a strap moved by one site
SELFTEST_BESIDE_AT ?=

.PHONY: check-mirror-selftest
check-mirror-selftest: $(PLACED).odb
	@test -n "$(SELFTEST_BESIDE_AT)" || { echo "check-mirror-selftest: SELFTEST_BESIDE_AT is not set"; exit 1; }
	@mkdir -p $(FLOW)/selftest
	@awk '/^ *- sin_data\[0\] /{pin=1} pin && /FIXED/{sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( $(SELFTEST_BESIDE_AT) )"); pin=0} {print}' \
	  $(PLACED).def > $(FLOW)/selftest/pin_beside.def
	@if $(CHECK_FP) --def $(FLOW)/selftest/pin_beside.def > $(FLOW)/selftest/pin_beside.txt 2>&1; then \
	  echo "check_floorplan passed a pin beside an SRAM"; exit 1; fi
	@grep "FAIL.*sin_data\[0\].*beside" $(FLOW)/selftest/pin_beside.txt
	@awk '!done && / TopMetal1 [0-9]+ \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/ { \
	    for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 480; i += 3 }; done = 1 } {print}' \
	  $(PLACED).def > $(FLOW)/selftest/strap_moved.def
	@if $(CHECK_FP) --def $(FLOW)/selftest/strap_moved.def > $(FLOW)/selftest/strap_moved.txt 2>&1; then \
	  echo "check_floorplan passed a strap moved by one site"; exit 1; fi
	@grep "FAIL.*straps without a mirror" $(FLOW)/selftest/strap_moved.txt
	@echo "check-mirror-selftest: the check fails on a pin beside an SRAM and on a moved strap"

# A level that keeps straps clear of the open ends of its pairs: the check
# must fail on the strap at the first x of SELFTEST_STRAP_AT moved to the
# second (database units)
SELFTEST_STRAP_AT ?=

.PHONY: check-strap-selftest
check-strap-selftest: $(PLACED).odb
	@test -n "$(SELFTEST_STRAP_AT)" || { echo "check-strap-selftest: SELFTEST_STRAP_AT is not set"; exit 1; }
	@mkdir -p $(FLOW)/selftest
	@set -- $(SELFTEST_STRAP_AT); \
	awk -v from=$$1 -v to=$$2 '/ TopMetal1 [0-9]+ \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)/ { \
	    for (i = 1; i <= NF; i++) if ($$i == "(" && $$(i + 1) == from) { $$(i + 1) = to; moved++ } } {print} \
	    END { if (!moved) exit 1 }' $(PLACED).def > $(FLOW)/selftest/strap_end.def \
	  || { echo "check-strap-selftest: no TopMetal1 strap at x = $$1"; exit 1; }
	@if $(CHECK_FP) --def $(FLOW)/selftest/strap_end.def > $(FLOW)/selftest/strap_end.txt 2>&1; then \
	  echo "check_floorplan passed a strap beside the open end of a pair"; exit 1; fi
	@grep "FAIL.*straps within" $(FLOW)/selftest/strap_end.txt
	@echo "check-strap-selftest: the check fails on a strap beside the open end of a pair"

# Static drop of the supply nets, fed over the block pins
LIBS_TYP    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
IR_ACTIVITY ?= 0.2

IN_ir_drop    = scripts/ir_drop.tcl $(call sdc_sources,$(SDC_FILE)) $(SDC_HELPER) $(KIT_FILES) $(LIBS_TYP) $(FINAL).def $(SPEF)
WORDS_ir_drop = $(TOOL_VERSIONS) $(IR_ACTIVITY)
$(STAMPS)/ir_drop.sha: $(FINAL).def $(SPEF)
$(REPORTS)/ir_drop.txt: $(STAMPS)/ir_drop.sha
	@LIBS_TYP="$(LIBS_TYP)" IR_DEF=$(FINAL).def IR_SPEF=$(SPEF) IR_ACTIVITY=$(IR_ACTIVITY) REPORT_FILE=$@.tmp \
	  $(call PNR_CMD,$(REPORTS)/ir_drop.log,scripts/ir_drop.tcl) > /dev/null 2>&1 \
	  || { grep -v "^read " $(REPORTS)/ir_drop.log | tail -20; exit 1; }
	@mv $@.tmp $@

.PHONY: ir-drop
ir-drop: $(REPORTS)/ir_drop.txt
	@grep -E "^(Net|Total power|Supply voltage|Worstcase IR drop|Percentage drop)" $<

# One row of runs/runs.csv from the reports of the last placement
RUN    ?= 000
LABEL  ?= unnamed
COMMIT ?=
.PHONY: run-row
run-row: $(PLACED).odb
	@python3 scripts/run_row.py --run $(RUN) --label $(LABEL) --flow $(FLOW) --libs $(LIBS_SLOW) \
	  $(if $(COMMIT),--commit $(COMMIT))

# Cells that the layout added after synthesis, by class, stage and cause,
# with their power on the workload at the typical corner
.PHONY: census
census: $(FINAL).def $(FINAL).v $(REPORTS)/hold_func.txt $(REPORTS)/hold_shift.txt
	@test -f $(POWER_DIR)/final/instances.tsv || { echo "census: no $(POWER_DIR)/final/instances.tsv, run power-estimate first"; exit 1; }
	@mkdir -p $(REPORTS)
	@python3 scripts/census.py --flow $(FLOW) --synth $(SYNTH_NETLIST) --lef $(SC_LEF) $(MACRO_LEFS) \
	  --liberty $(firstword $(LIBS_TYP)) --power $(POWER_DIR)/final/instances.tsv --macro $(SRAM) > $(REPORTS)/census.txt
	@sed -n '/^1 Cells added/,/^all added/p' $(REPORTS)/census.txt

# Pictures for the documents, of the placed and of the final layout
IMAGE_NAME ?= $(DESIGN)
IMAGES     := doc/images/$(IMAGE_NAME)_placed.png doc/images/$(IMAGE_NAME)_routed.png

doc/images/$(IMAGE_NAME)_placed.png: $(PLACED).odb scripts/layout_image.tcl
doc/images/$(IMAGE_NAME)_routed.png: $(FINAL).def scripts/layout_image.tcl
doc/images/$(IMAGE_NAME)_%.png:
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(if $(filter placed,$*),$(PLACED).def,$(FINAL).def) IMAGE_FILE=$@ \
	  IMAGE_WIDTH=640 $(OPENROAD_EXE) -no_init -no_splash -exit scripts/layout_image.tcl > $(FLOW)/image_$*.log 2>&1
	@if command -v convert > /dev/null; then convert $@ -colors 32 PNG8:$@; fi
	@echo "image: $@"

.PHONY: image
image: $(IMAGES)

# Gcell edges over capacity after global route, horizontal and vertical
CONGESTION_IMAGE := doc/images/$(IMAGE_NAME)_congestion.png

$(CONGESTION_IMAGE): $(FLOW)/5_1_grt.odb scripts/congestion_image.py
	@python3 scripts/congestion_image.py --def $(FLOW)/5_1_grt.def --report $(REPORTS)/5_1_grt_congestion.rpt \
	  --settings $(FLOW_SETTINGS) --lef $(SC_LEF) $(MACRO_LEFS) --out $@

.PHONY: congestion-image
congestion-image: $(CONGESTION_IMAGE)

# ============================================================================
# Sign-off
# ============================================================================
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
EARLY_DEF      ?= $(FLOW)/3_1_gpl.def
SIGNOFF_OUT    ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_JOBS   ?= 6

# Early sign-off of a level, on the first DEF that holds the scan ports that
# its constraints name. Fragments under mk/ add their levels with a line
# each. Every run writes to a folder named after its configuration, so that
# levels can run side by side.
# $(call early_level,target,configuration,DEF,targets that place the DEF)
define early_level
EARLY_TARGETS    += $(1)
EARLY_PLACEMENTS += $(4)
.PHONY: $(1)
$(1): $(4)
	$$(SIGNOFF_EXE) run $(2) -D build=$$(BUILD) -j $$(SIGNOFF_JOBS) --early $(3) \
	  --out $$(BUILD)/signoff/$(basename $(notdir $(2))).early
endef

$(eval $(call early_level,early,$(SIGNOFF_CONFIG),$(EARLY_DEF),$(EARLY_DEF:.def=.odb)))

# The project's own checks beside the sign-off command. Fragments under mk/
# add theirs to this list, and the later levels to SIGNOFF_LEVELS, which run
# after every check of this level.
SIGNOFF_SCRIPTS += check-floorplan check-selftest loop-report timing-report hold-report ir-drop equiv-final

# Whole sign-off of the layout built from this checkout, then the own checks,
# then the later levels. All always run, and any failing fails the target.
.PHONY: signoff
signoff: gds
	@status=0; \
	$(SIGNOFF_EXE) run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_SCRIPTS) || status=1; \
	$(MAKE) --no-print-directory signoff-levels || status=1; \
	exit $$status

# The later levels run side by side, SIGNOFF_PARALLEL at a time in release
# order, each in a make of its own without parallel jobs and with its output
# in a log of its own, printed in release order at the end. The sources that
# several levels share are built first, so that no two makes build them.
SIGNOFF_PARALLEL ?= 2
SIGNOFF_SHARED   ?=
SIGNOFF_LOGS     := $(BUILD)/signoff/levels

.PHONY: signoff-levels
signoff-levels:
	@$(if $(SIGNOFF_SHARED),$(MAKE) --no-print-directory -j1 $(SIGNOFF_SHARED),true)
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); status=0; \
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_PARALLEL) -I{} sh -c \
	  'begin=$$(date +%s); if $(MAKE) --no-print-directory -j1 {} > $(SIGNOFF_LOGS)/{}.log 2>&1; then verdict=passed; \
	   else verdict=FAILED; fi; echo "signoff-levels: {} $$verdict in $$(( $$(date +%s) - begin )) s" \
	   >> $(SIGNOFF_LOGS)/{}.log; test $$verdict = passed' || status=1; \
	for level in $(SIGNOFF_LEVELS); do cat $(SIGNOFF_LOGS)/$$level.log; done; \
	echo "signoff-levels: $(words $(SIGNOFF_LEVELS)) levels, $(SIGNOFF_PARALLEL) at a time, in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ============================================================================
# Hand-off views
# ============================================================================
include tools/views.mk

VIEWS        := $(BUILD)/views
VIEWS_WORK   := $(BUILD)/views_work
VIEW_ODB     := $(FLOW)/6_1_final.odb
VIEW_SDC     := $(VIEWS_WORK)/model.sdc
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_BLOCKED := Metal1 Metal2 Metal3 Metal4 Metal5
VIEW_FREE    := TopMetal1
VIEW_COVERED :=
VIEW_DRIVER  := sg13g2_buf_4
VIEW_LOAD    := 0.020

LIBS_slow_1p08V_125C := $(LIBS_SLOW)
LIBS_typ_1p20V_25C   := $(LIBS_TYP)
LIBS_fast_1p32V_m40C := $(LIBS_FAST)
SPEF_slow_1p08V_125C := $(SPEF_SLOW)
SPEF_typ_1p20V_25C   := $(SPEF)
SPEF_fast_1p32V_m40C := $(SPEF_FAST)

VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .sdc _scan_chains.txt) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)

$(VIEWS)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(@D)
	@cp $< $@

$(VIEWS)/$(DESIGN)_scan_chains.txt: $(FLOW)/scan_chains.txt
	@mkdir -p $(@D)
	@cp $< $@

# Abstract and netlist
IN_abstract    = scripts/abstract.tcl scripts/abstract_lef.py tools/tools.mk tools/views.mk tools/log_errors.txt \
                 $(VIEW_ODB) $(FINAL).def
WORDS_abstract = $(TOOL_VERSIONS) $(VIEW_BLOCKED) $(VIEW_FREE) $(VIEW_COVERED) $(VIEW_SYMMETRY)
$(STAMPS)/abstract.sha: $(VIEW_ODB) $(FINAL).def
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(STAMPS)/abstract.sha
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	@ABSTRACT_ODB=$(VIEW_ODB) ABSTRACT_LEF=$(VIEWS_WORK)/bloated.lef ABSTRACT_NETLIST=$(VIEWS_WORK)/netlist.v \
	  $(call PNR_CMD,$(VIEWS_WORK)/abstract.log,scripts/abstract.tcl) > /dev/null 2>&1 \
	  || { grep -v "^read " $(VIEWS_WORK)/abstract.log | tail -20; exit 1; }
	@python3 scripts/check_log.py $(VIEWS_WORK)/abstract.log tools/log_errors.txt
	@$(PNR_UNSTAMP) $(VIEWS_WORK)/bloated.lef > $(VIEWS_WORK)/unstamped.lef
	@python3 scripts/abstract_lef.py --lef $(VIEWS_WORK)/unstamped.lef --def $(FINAL).def \
	  --blocked $(VIEW_BLOCKED) --free $(VIEW_FREE) $(if $(VIEW_COVERED),--covered $(VIEW_COVERED)) \
	  $(if $(VIEW_SYMMETRY),--symmetry $(VIEW_SYMMETRY)) \
	  --out $(VIEWS)/$(DESIGN).lef.tmp
	@$(PNR_UNSTAMP) $(VIEWS_WORK)/netlist.v > $(VIEWS)/$(DESIGN).v
	@mv $(VIEWS)/$(DESIGN).lef.tmp $(VIEWS)/$(DESIGN).lef

# Constraints of the timing models. A driving cell on the inputs would be
# counted into every arc of the models, so its line is taken out.
# A file that sources another from constraints/ is read with it in place.
$(VIEW_SDC): $(call sdc_sources,$(SDC_FILE))
	@mkdir -p $(@D)
	@awk '/^source constraints\//{while ((getline line < $$2) > 0) print line; close($$2); next} {print}' $< > $@.flat
	@test "$$(grep -c '^set_driving_cell ' $@.flat)" -eq 1 || { echo "$(SDC_FILE): expected one set_driving_cell line"; exit 1; }
	@sed '/^set_driving_cell /d' $@.flat > $@.tmp
	@! grep -q 'driving_cell' $@.tmp || { echo "$@: a driving cell is left"; exit 1; }
	@mv $@.tmp $@

# Arcs of a model in the sign-off port environment:
# $(call VIEW_MODEL_ARCS,corner,model,arcs file)
VIEW_MODEL_ARCS = ARCS_SUBJECT=model ARCS_LIBS="$(firstword $(LIBS_$(1)))" ARCS_MODEL=$(2) \
                  ARCS_LEF=$(VIEWS)/$(DESIGN).lef ARCS_WRAPPER=$(3:.txt=.v) ARCS_DRIVER=$(VIEW_DRIVER) \
                  ARCS_LOAD=$(VIEW_LOAD) ARCS_FILE=$(3).tmp $(call PNR_CMD,$(3:.txt=.log),scripts/liberty_arcs.tcl) \
                  > /dev/null 2>&1 || { grep -v "^read " $(3:.txt=.log) | tail -20; exit 1; }; \
                  python3 scripts/check_log.py $(3:.txt=.log) tools/log_errors.txt && mv $(3).tmp $(3)

# Timing model and parasitics of one corner, each model in a session of its
# own because a session with several corners gives every model the slow
# corner's clock-to-output
define view_corner
IN_model_$(1)    = scripts/timing_model.tcl tools/tools.mk tools/views.mk tools/log_errors.txt $(VIEW_SDC) $(SDC_HELPER) \
                   $(VIEW_ODB) $(LIBS_$(1)) $(SPEF_$(1))
WORDS_model_$(1) = $(TOOL_VERSIONS) $(LIBS_$(1))
$(STAMPS)/model_$(1).sha: $(VIEW_ODB) $(VIEW_SDC) $(SPEF_$(1))
$(VIEWS_WORK)/raw_$(1).lib $(VIEWS_WORK)/arrival_$(1).txt &: $(STAMPS)/model_$(1).sha
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	@echo "views: timing model $(1)"
	@MODEL_LIBS="$(LIBS_$(1))" MODEL_ODB=$(VIEW_ODB) MODEL_SDC=$(VIEW_SDC) MODEL_SPEF=$(SPEF_$(1)) \
	  MODEL_NAME=$(DESIGN)_$(1) MODEL_LIB=$(VIEWS_WORK)/model_$(1).lib MODEL_ARRIVAL=$(VIEWS_WORK)/arrival_$(1).txt \
	  $(call PNR_CMD,$(VIEWS_WORK)/model_$(1).log,scripts/timing_model.tcl) > /dev/null 2>&1 \
	  || { grep -v "^read " $(VIEWS_WORK)/model_$(1).log | tail -20; exit 1; }
	@python3 scripts/check_log.py $(VIEWS_WORK)/model_$(1).log tools/log_errors.txt
	@$(PNR_UNSTAMP) $(VIEWS_WORK)/model_$(1).lib > $(VIEWS_WORK)/raw_$(1).lib

# A chip times the clock driver into the lumped capacitance of each clock pin,
# while sign-off sees the wire behind the pin, so the written model has its
# clocks late. That lateness is measured with sign-off's driver on both and
# taken off the setup and early clock-to-output arcs.
$(VIEWS_WORK)/arcs_raw_$(1).txt: $(VIEWS_WORK)/raw_$(1).lib $(VIEWS)/$(DESIGN).lef scripts/liberty_arcs.tcl
	@$$(call VIEW_MODEL_ARCS,$(1),$(VIEWS_WORK)/raw_$(1).lib,$$@)

$(VIEWS)/$(DESIGN)_$(1).lib: $(VIEWS_WORK)/raw_$(1).lib $(VIEWS_WORK)/arcs_raw_$(1).txt \
                             $(VIEWS_WORK)/arcs_layout_$(1).txt scripts/check_liberty.py
	@python3 scripts/check_liberty.py margin --lib $(VIEWS_WORK)/raw_$(1).lib --model $(VIEWS_WORK)/arcs_raw_$(1).txt \
	  --layout $(VIEWS_WORK)/arcs_layout_$(1).txt --driver $(VIEW_DRIVER) --out $$@.tmp | sed 's/^/views: $(1): /'
	@mv $$@.tmp $$@

$(VIEWS_WORK)/arcs_model_$(1).txt: $(VIEWS)/$(DESIGN)_$(1).lib $(VIEWS)/$(DESIGN).lef scripts/liberty_arcs.tcl
	@$$(call VIEW_MODEL_ARCS,$(1),$(VIEWS)/$(DESIGN)_$(1).lib,$$@)

$(VIEWS)/$(DESIGN)_$(1).spef: $(SPEF_$(1))
	@mkdir -p $$(@D)
	@cp $$< $$@

$(VIEWS_WORK)/arcs_layout_$(1).txt: $(VIEW_ODB) $(SPEF_$(1)) $(call sdc_sources,$(SDC_FILE)) scripts/liberty_arcs.tcl
	@mkdir -p $(VIEWS_WORK)
	@ARCS_SUBJECT=layout ARCS_LIBS="$(LIBS_$(1))" ARCS_ODB=$(VIEW_ODB) ARCS_SPEF=$(SPEF_$(1)) \
	  ARCS_DRIVER=$(VIEW_DRIVER) ARCS_LOAD=$(VIEW_LOAD) ARCS_FILE=$$@.tmp \
	  $(call PNR_CMD,$(VIEWS_WORK)/arcs_layout_$(1).log,scripts/liberty_arcs.tcl) > /dev/null 2>&1 \
	  || { grep -v "^read " $(VIEWS_WORK)/arcs_layout_$(1).log | tail -20; exit 1; }
	@python3 scripts/check_log.py $(VIEWS_WORK)/arcs_layout_$(1).log tools/log_errors.txt
	@mv $$@.tmp $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# Clocks and port budgets of both modes, written against ideal clocks, with
# the mean clock arrival of each corner as a note
VIEW_LATENCY = $(foreach clock,clk clk_ring,--latency $(clock) \
               "$(foreach corner,$(VIEW_CORNERS),$(corner) $$(sed -n 's/^$(clock) //p' $(VIEWS_WORK)/arrival_$(corner).txt))")

IN_handoff    = scripts/handoff_sdc.tcl scripts/handoff_sdc.py tools/tools.mk $(call sdc_sources,$(SDC_FILE)) $(SDC_HELPER) $(VIEW_ODB) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/arrival_$(corner).txt)
WORDS_handoff = $(TOOL_VERSIONS)
$(STAMPS)/handoff.sha: $(VIEW_ODB) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/arrival_$(corner).txt)
$(VIEWS)/$(DESIGN).sdc: $(STAMPS)/handoff.sha
	@for mode in func shift; do \
	  HANDOFF_LIBS="$(LIBS_TYP)" HANDOFF_ODB=$(VIEW_ODB) HANDOFF_MODE=$$mode HANDOFF_SDC=$(VIEWS_WORK)/$$mode.sdc \
	    $(call PNR_CMD,$(VIEWS_WORK)/sdc_$$mode.log,scripts/handoff_sdc.tcl) > /dev/null 2>&1 \
	    || { grep -v "^read " $(VIEWS_WORK)/sdc_$$mode.log | tail -20; exit 1; }; \
	  python3 scripts/check_log.py $(VIEWS_WORK)/sdc_$$mode.log tools/log_errors.txt; \
	done
	@python3 scripts/handoff_sdc.py --mode func $(VIEWS_WORK)/func.sdc --mode shift $(VIEWS_WORK)/shift.sdc \
	  $(VIEW_LATENCY) --out $@.tmp
	@mv $@.tmp $@

.PHONY: views check-views views-update
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES) | awk '{printf "views: %10d  %s\n", $$5, $$NF}'

# Copy of the slow model with every arc 5 ps smaller
$(VIEWS_WORK)/faster_slow_1p08V_125C.lib: $(VIEWS)/$(DESIGN)_slow_1p08V_125C.lib scripts/check_liberty.py
	@python3 scripts/check_liberty.py faster --lib $< --ps 5 --out $@

$(VIEWS_WORK)/arcs_faster_slow_1p08V_125C.txt: $(VIEWS_WORK)/faster_slow_1p08V_125C.lib $(VIEWS)/$(DESIGN).lef \
                                               scripts/liberty_arcs.tcl
	@$(call VIEW_MODEL_ARCS,slow_1p08V_125C,$<,$@)

# Every arc of each model against the layout at its corner. The fast model
# against the slow layout, the models as written before their clock lateness
# is taken off and a model made 5 ps faster must each fail, and between them
# they must fail every class of arc.
VIEW_ARC_FILES = $(foreach corner,$(VIEW_CORNERS),$(foreach subject,layout model raw, \
                   $(VIEWS_WORK)/arcs_$(subject)_$(corner).txt)) $(VIEWS_WORK)/arcs_faster_slow_1p08V_125C.txt

check-views: $(VIEW_FILES) $(VIEW_ARC_FILES)
	@for corner in $(VIEW_CORNERS); do \
	  python3 scripts/check_liberty.py compare --model $(VIEWS_WORK)/arcs_model_$$corner.txt \
	    --layout $(VIEWS_WORK)/arcs_layout_$$corner.txt > $(VIEWS_WORK)/compare_$$corner.txt \
	    || { cat $(VIEWS_WORK)/compare_$$corner.txt; exit 1; }; \
	  echo "check-views: $$corner"; sed -n '/^worst arc/,$$p' $(VIEWS_WORK)/compare_$$corner.txt; \
	done
	@rm -f $(VIEWS_WORK)/broken.txt
	@for test in model_fast_1p32V_m40C:layout_slow_1p08V_125C raw_slow_1p08V_125C:layout_slow_1p08V_125C \
	             raw_fast_1p32V_m40C:layout_fast_1p32V_m40C faster_slow_1p08V_125C:layout_slow_1p08V_125C; do \
	  if python3 scripts/check_liberty.py compare --model $(VIEWS_WORK)/arcs_$${test%%:*}.txt \
	    --layout $(VIEWS_WORK)/arcs_$${test##*:}.txt > $(VIEWS_WORK)/broken_$${test%%:*}.txt 2>&1; then \
	    echo "check-views: arcs_$${test%%:*} passed against arcs_$${test##*:}"; exit 1; fi; \
	  echo "check-views: arcs_$${test%%:*} fails against arcs_$${test##*:}, as it must"; \
	  cat $(VIEWS_WORK)/broken_$${test%%:*}.txt >> $(VIEWS_WORK)/broken.txt; \
	done
	@for kind in clock_to_output clock_to_output_min setup hold; do \
	  grep -q "^$$kind .* FAIL$$" $(VIEWS_WORK)/broken.txt \
	    || { echo "check-views: no broken model failed a $$kind arc"; exit 1; }; \
	done

# Committed copies, which sign-off compares with each rebuild. The views of
# release 1.0 lie in views/1.0, and those of the current release in views.
VIEWS_COMMITTED ?= views/1.0

views-update: $(VIEW_FILES)
	@mkdir -p $(VIEWS_COMMITTED)
	@cp $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEWS_COMMITTED)/
	@git status --short $(VIEWS_COMMITTED)

signoff: views
SIGNOFF_SCRIPTS += check-views

# ============================================================================
# Equivalence
# ============================================================================
# The checker refuses paths through links and inputs in its own folder, so
# each job runs in the real folder with its inputs one level below.
EQ := $(BUILD)/equiv

IN_eqref    = $(RTL_FILES) tools/tools.mk $(LIBS_SLOW)
WORDS_eqref = $(TOOL_VERSIONS) $(RTL_FILES)

$(EQ)/reference/ref.v: $(STAMPS)/eqref.sha
	@mkdir -p $(@D)
	@$(call REF_CMD,$@,$(@D)/findings.txt) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

# job name, netlist under test
define eq_job
IN_eq_$(1)    = $(2) $(EQ)/reference/ref.v $(EQ_TEMPLATE) scripts/strip_ports.py tools/tools.mk $(SYNTH_NETLIST)
WORDS_eq_$(1) = $(TOOL_VERSIONS) $(EQ_BUDGET_S)
$(STAMPS)/eq_$(1).sha: $(2) $(EQ)/reference/ref.v
$(EQ)/$(1)/passed: $(STAMPS)/eq_$(1).sha
	@rm -rf $(EQ)/$(1) && mkdir -p $(EQ)/$(1)/ref $(EQ)/$(1)/net
	@cp $(EQ)/reference/ref.v $(EQ)/reference/ref.v.boxes $(EQ)/$(1)/ref/
	@cp -r $(SYNTH)/stages $(EQ)/$(1)/st
	@python3 scripts/strip_ports.py $(2) $(EQ)/$(1)/net/net.v $(DESIGN) scan_out
	@sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	  -e "s|@LIBS@|$(foreach lib,$(LIBS_SLOW),'$(lib)',)|" -e 's|,\]|]|' $(EQ_TEMPLATE) > $(EQ)/$(1)/job.yaml
	@echo "equivalence: $(2) against the RTL"
	@cd $$$$(realpath $(EQ)/$(1)) && $(EQ_CMD) > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@echo "equivalence: $$$$($(EQ_VERDICT) $(EQ)/$(1)/run.log | head -1 | cut -c1-90)"
	@touch $$@
endef
$(eval $(call eq_job,synth,$(SYNTH_NETLIST)))
$(eval $(call eq_job,gpl,$(FLOW)/3_1_gpl.v))
$(eval $(call eq_job,place,$(PLACED).v))
$(eval $(call eq_job,final,$(FINAL).v))

.PHONY: equiv-synth equiv-gpl equiv-place equiv-final
equiv-synth: $(EQ)/synth/passed
equiv-gpl: $(EQ)/gpl/passed
equiv-place: $(EQ)/place/passed
equiv-final: $(EQ)/final/passed

# ============================================================================
# Model and testbench
# ============================================================================
include $(sort $(wildcard mk/*.mk))

# ============================================================================
# Housekeeping
# ============================================================================
.PHONY: clean
clean:
	rm -rf $(BUILD)/stamps $(BUILD)/synth $(BUILD)/trial $(BUILD)/flow $(BUILD)/equiv $(BUILD)/views $(BUILD)/views_work
