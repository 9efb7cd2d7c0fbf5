# ----------------------------------------------------------------------------
# alc_cluster_eco3.toml  Sign-off configuration of the ring-reset ECO (2.1)
# ----------------------------------------------------------------------------

include = [
    "signoff/alc_cluster_compact_fill.limits.toml",
    "signoff/alc_cluster_function.toml",
    "signoff/alc_cluster_common.toml",
]
design  = "$build/eco3/src/design.json"

[vars]
build = "build"
sdc   = "constraints/alc_cluster_eco3.sdc"

# Patched RTL and testbench of release 2.0, its synthesis, and its layout
# with the fill of release 1.9 (make eco3-gds)
[files]
synth = "$build/eco3/synth/alc_cluster.v"
def   = "$build/eco3_fill/flow/final.def"
gds   = "$build/eco3_fill/flow/final.gds"

# ============================================================================
# Frozen pins
# ============================================================================
# The patched netlist is laid out again, and a chip takes the level in place
# of release 1.9 by the same abstract outline and pins
[frozen]
start  = "$build/compact_fill/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the level replaces release 1.9 in the chip, so its outline, ports and pin shapes stay those of release 1.9"

# ============================================================================
# Power
# ============================================================================
# The access power that the analysis leaves out, as in release 1.9
[power]
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.177

# ============================================================================
# Committed views
# ============================================================================
# make eco3-views-update copies the abstract and the timing models into
# views/2.1
[[rebuilt]]
committed = "views/2.1/alc_cluster.lef"
built     = "$build/eco3_fill/views/alc_cluster.lef"

[[rebuilt]]
committed = "views/2.1/alc_cluster_slow_1p08V_125C.lib"
built     = "$build/eco3_fill/views/alc_cluster_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/2.1/alc_cluster_typ_1p20V_25C.lib"
built     = "$build/eco3_fill/views/alc_cluster_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/2.1/alc_cluster_fast_1p32V_m40C.lib"
built     = "$build/eco3_fill/views/alc_cluster_fast_1p32V_m40C.lib"
