# ----------------------------------------------------------------------------
# alc_cluster_compact_fill.toml  Sign-off configuration of the filled macro (1.9)
# ----------------------------------------------------------------------------

include = [
    "signoff/alc_cluster_compact_fill.limits.toml",
    "signoff/alc_cluster_function.toml",
    "signoff/alc_cluster_common.toml",
]
design  = "$build/compact/src/design.json"

[vars]
build = "build"
sdc   = "constraints/alc_cluster_fast.sdc"

# Release 1.8's synthesis, and its routed database with fill (make filled-gds)
[files]
synth = "$build/compact/synth/alc_cluster.v"
def   = "$build/compact_fill/flow/final.def"
gds   = "$build/compact_fill/flow/final.gds"

# ============================================================================
# Frozen cells, wires and pins
# ============================================================================
# Fill is the only change to release 1.8's routed database
[frozen]
start  = "$build/compact/flow/final.def"
keep   = ["netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the filled level adds fill shapes to release 1.8's routed database and changes nothing else"

# ============================================================================
# Power
# ============================================================================
# The access power that the analysis leaves out, as in release 1.8
[power]
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.177

# ============================================================================
# Committed views
# ============================================================================
# make filled-views-update copies the abstract and the timing models into
# views/1.9
[[rebuilt]]
committed = "views/1.9/alc_cluster.lef"
built     = "$build/compact_fill/views/alc_cluster.lef"

[[rebuilt]]
committed = "views/1.9/alc_cluster_slow_1p08V_125C.lib"
built     = "$build/compact_fill/views/alc_cluster_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/1.9/alc_cluster_typ_1p20V_25C.lib"
built     = "$build/compact_fill/views/alc_cluster_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/1.9/alc_cluster_fast_1p32V_m40C.lib"
built     = "$build/compact_fill/views/alc_cluster_fast_1p32V_m40C.lib"
