# ----------------------------------------------------------------------------
# alc_cluster.toml  Sign-off configuration of the cluster macro
# ----------------------------------------------------------------------------

include = [
    "signoff/alc_cluster.limits.toml",
    "signoff/alc_cluster_function.toml",
    "signoff/alc_cluster_common.toml",
]
design  = "design.json"

# A layout built elsewhere is judged with -D build=FOLDER
[vars]
build = "build"
sdc   = "constraints/alc_cluster.sdc"

[files]
synth = "$build/synth/alc_cluster.v"
def   = "$build/flow/final.def"
gds   = "$build/flow/final.gds"

# ============================================================================
# Committed views
# ============================================================================
# make views-update copies the abstract and the timing models into views/
[[rebuilt]]
committed = "views/1.0/alc_cluster.lef"
built     = "$build/views/alc_cluster.lef"

[[rebuilt]]
committed = "views/1.0/alc_cluster_slow_1p08V_125C.lib"
built     = "$build/views/alc_cluster_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/1.0/alc_cluster_typ_1p20V_25C.lib"
built     = "$build/views/alc_cluster_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/1.0/alc_cluster_fast_1p32V_m40C.lib"
built     = "$build/views/alc_cluster_fast_1p32V_m40C.lib"
