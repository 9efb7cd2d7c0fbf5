# ----------------------------------------------------------------------------
# alc_cluster_sp512.toml  Sign-off configuration of the scratchpad derivative
# ----------------------------------------------------------------------------

include = [
    "signoff/alc_cluster_sp512.limits.toml",
    "signoff/alc_cluster_function.toml",
    "signoff/alc_cluster_common.toml",
]
design  = "$build/sp512/src/design.json"

[vars]
build = "build"
sdc   = "constraints/alc_cluster.sdc"

# RTL of release 1.3 with 1,024 halfwords a scratchpad bank, in an outline
# of its own (make sp512-gds)
[files]
synth = "$build/sp512/synth/alc_cluster.v"
def   = "$build/sp512/flow/final.def"
gds   = "$build/sp512/flow/final.gds"

# The scratchpad banks; the stream SRAMs are named in the common part
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ============================================================================
# Power
# ============================================================================
# The SRAM's access energy hangs on its clock pin under conditions of its
# three enables, which the analysis weighs as if they were independent,
# while a read or write enable is high only with the macro enable. The
# stream SRAMs' access power that this leaves out, counted edge by edge on
# the workload (make sp512-sram-energy, which fails if this falls short),
# is added to each of them.
[power]
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.221

# ============================================================================
# Committed views
# ============================================================================
# make sp512-views-update copies the abstract and the timing models into
# views/1.5
[[rebuilt]]
committed = "views/1.5/alc_cluster.lef"
built     = "$build/sp512/views/alc_cluster.lef"

[[rebuilt]]
committed = "views/1.5/alc_cluster_slow_1p08V_125C.lib"
built     = "$build/sp512/views/alc_cluster_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/1.5/alc_cluster_typ_1p20V_25C.lib"
built     = "$build/sp512/views/alc_cluster_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/1.5/alc_cluster_fast_1p32V_m40C.lib"
built     = "$build/sp512/views/alc_cluster_fast_1p32V_m40C.lib"
