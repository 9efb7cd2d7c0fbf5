# ----------------------------------------------------------------------------
# alc_cluster_lp.toml  Sign-off configuration of the low-power derivative (1.3)
# ----------------------------------------------------------------------------

include = [
    "signoff/alc_cluster_lp.limits.toml",
    "signoff/alc_cluster_function.toml",
    "signoff/alc_cluster_common.toml",
]
design  = "$build/lp/src/design.json"

[vars]
build = "build"
sdc   = "constraints/alc_cluster.sdc"

# RTL of release 1.1 with the power changes, laid out in the dense
# outline (make lp-gds)
[files]
synth = "$build/lp/synth/alc_cluster.v"
def   = "$build/lp/flow/final.def"
gds   = "$build/lp/flow/final.gds"

# ============================================================================
# Committed views
# ============================================================================
# make lp-views-update copies the abstract and the timing models into
# views/1.3
[[rebuilt]]
committed = "views/1.3/alc_cluster.lef"
built     = "$build/lp/views/alc_cluster.lef"

[[rebuilt]]
committed = "views/1.3/alc_cluster_slow_1p08V_125C.lib"
built     = "$build/lp/views/alc_cluster_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/1.3/alc_cluster_typ_1p20V_25C.lib"
built     = "$build/lp/views/alc_cluster_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/1.3/alc_cluster_fast_1p32V_m40C.lib"
built     = "$build/lp/views/alc_cluster_fast_1p32V_m40C.lib"
