# ----------------------------------------------------------------------------
# tools.mk  Tool commands and options of the flow
# ----------------------------------------------------------------------------

THREADS ?= 4

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_EXE     ?= gatesyn
SYNTH_VERSION := 0.19.0
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_CMD      = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Reference netlist of the RTL for equivalence: $(call REF_CMD,netlist,findings)
REF_CMD        = $(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(LIBS_SLOW)) \
                 --remove-port scan_out --threads $(THREADS) --findings $(2) -o $(1) $(RTL_FILES)

# ============================================================================
# Place and route
# ============================================================================
PNR_EXE       ?= laypnr
PNR_VERSION   := 0.25.0
# One script in a batch session: $(call PNR_CMD,log,script)
PNR_CMD        = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit -log $(1) $(2)
PNR_HOOK      ?= tools/pnr_hook.tcl

# ============================================================================
# Equivalence
# ============================================================================
EQ_EXE        ?= eqcheck
EQ_VERSION    := 0.14.0
EQ_TEMPLATE   := tools/eqcheck/job.yaml
EQ_BUDGET_S   ?= 1500
EQ_CMD         = $(EQ_EXE) --config job.yaml
EQ_VERDICT     = sed -n 's/.*Verdict: *//p'

# ============================================================================
# Simulation
# ============================================================================
SIM_EXE       ?= poppy
SIM_VERSION   := 2026-12-14

# ============================================================================
# Open tools
# ============================================================================
OPENROAD_EXE  ?= openroad
SIGNOFF_EXE   ?= signoff

TOOL_VERSIONS  = $(SYNTH_EXE) $(SYNTH_VERSION) $(PNR_EXE) $(PNR_VERSION) $(EQ_EXE) $(EQ_VERSION)
