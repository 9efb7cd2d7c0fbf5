# ----------------------------------------------------------------------------
# alc_cluster_compact.toml  Sign-off configuration of the compact outline (1.8)
# ----------------------------------------------------------------------------

include = [
    "signoff/alc_cluster_compact.limits.toml",
    "signoff/alc_cluster_function.toml",
    "signoff/alc_cluster_common.toml",
]
design  = "$build/compact/src/design.json"

[vars]
build = "build"
sdc   = "constraints/alc_cluster_fast.sdc"

# RTL of release 1.6 laid out at 6.25 ns in the compact outline (make compact-gds)
[files]
synth = "$build/compact/synth/alc_cluster.v"
def   = "$build/compact/flow/final.def"
gds   = "$build/compact/flow/final.gds"

# ============================================================================
# Power
# ============================================================================
# The access power that the analysis leaves out, counted edge by edge on the
# workload (make compact-sram-energy, which fails if this falls short), spread
# over the six instances of the cell as in release 1.6
[power]
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.177

# ============================================================================
# Committed views
# ============================================================================
# make compact-views-update copies the abstract and the timing models into
# views/1.8
[[rebuilt]]
committed = "views/1.8/alc_cluster.lef"
built     = "$build/compact/views/alc_cluster.lef"

[[rebuilt]]
committed = "views/1.8/alc_cluster_slow_1p08V_125C.lib"
built     = "$build/compact/views/alc_cluster_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/1.8/alc_cluster_typ_1p20V_25C.lib"
built     = "$build/compact/views/alc_cluster_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/1.8/alc_cluster_fast_1p32V_m40C.lib"
built     = "$build/compact/views/alc_cluster_fast_1p32V_m40C.lib"
