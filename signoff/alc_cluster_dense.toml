# ----------------------------------------------------------------------------
# alc_cluster_dense.toml  Sign-off configuration of the dense derivative (1.2)
# ----------------------------------------------------------------------------

include = [
    "signoff/alc_cluster_dense.limits.toml",
    "signoff/alc_cluster_function.toml",
    "signoff/alc_cluster_common.toml",
]
design  = "$build/eco1/src/design.json"

[vars]
build = "build"
sdc   = "constraints/alc_cluster.sdc"

# Patched RTL and testbench of release 1.1, laid out again in the dense
# outline (make dense-gds)
[files]
synth = "$build/dense/synth/alc_cluster.v"
def   = "$build/dense/flow/final.def"
gds   = "$build/dense/flow/final.gds"

# ============================================================================
# Committed views
# ============================================================================
# make dense-views-update copies the abstract and the timing models into
# views/1.2
[[rebuilt]]
committed = "views/1.2/alc_cluster.lef"
built     = "$build/dense/views/alc_cluster.lef"

[[rebuilt]]
committed = "views/1.2/alc_cluster_slow_1p08V_125C.lib"
built     = "$build/dense/views/alc_cluster_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/1.2/alc_cluster_typ_1p20V_25C.lib"
built     = "$build/dense/views/alc_cluster_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/1.2/alc_cluster_fast_1p32V_m40C.lib"
built     = "$build/dense/views/alc_cluster_fast_1p32V_m40C.lib"
