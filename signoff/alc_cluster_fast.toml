# ----------------------------------------------------------------------------
# alc_cluster_fast.toml  Sign-off configuration of the 160 MHz level (1.4)
# ----------------------------------------------------------------------------

include = [
    "signoff/alc_cluster_fast.limits.toml",
    "signoff/alc_cluster_function.toml",
    "signoff/alc_cluster_common.toml",
]
design  = "$build/fast/src/design.json"

[vars]
build = "build"
sdc   = "constraints/alc_cluster_fast.sdc"

# RTL of release 1.3 laid out at 6.25 ns in the dense outline (make fast-gds)
[files]
synth = "$build/fast/synth/alc_cluster.v"
def   = "$build/fast/flow/final.def"
gds   = "$build/fast/flow/final.gds"

# ============================================================================
# Committed views
# ============================================================================
# make fast-views-update copies the abstract and the timing models into
# views/1.4
[[rebuilt]]
committed = "views/1.4/alc_cluster.lef"
built     = "$build/fast/views/alc_cluster.lef"

[[rebuilt]]
committed = "views/1.4/alc_cluster_slow_1p08V_125C.lib"
built     = "$build/fast/views/alc_cluster_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/1.4/alc_cluster_typ_1p20V_25C.lib"
built     = "$build/fast/views/alc_cluster_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/1.4/alc_cluster_fast_1p32V_m40C.lib"
built     = "$build/fast/views/alc_cluster_fast_1p32V_m40C.lib"
