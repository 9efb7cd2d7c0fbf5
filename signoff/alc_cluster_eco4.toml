# ----------------------------------------------------------------------------
# alc_cluster_eco4.toml  Sign-off configuration of the settled ring reset (2.2)
# ----------------------------------------------------------------------------

include = [
    "signoff/alc_cluster_compact_fill.limits.toml",
    "signoff/alc_cluster_function.toml",
    "signoff/alc_cluster_common.toml",
]
design  = "$build/eco4/src/design.json"

[vars]
build = "build"
sdc   = "constraints/alc_cluster_eco3.sdc"

# Patched RTL and testbench of release 2.1, its synthesis, and its layout
# with the fill of release 1.9 (make eco4-gds)
[files]
synth = "$build/eco4/synth/alc_cluster.v"
def   = "$build/eco4_fill/flow/final.def"
gds   = "$build/eco4_fill/flow/final.gds"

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
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_ring_sync.second_q"]
reason = "the compute side sees the end of the ring's own reset, after the ring's registers have cleared, through an alc_sync on clk"

# ============================================================================
# Power
# ============================================================================
# The access power that the analysis leaves out, as in release 1.9
[power]
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.177

# ============================================================================
# Committed views
# ============================================================================
# make eco4-views-update copies the abstract and the timing models into
# views/2.2
[[rebuilt]]
committed = "views/2.2/alc_cluster.lef"
built     = "$build/eco4_fill/views/alc_cluster.lef"

[[rebuilt]]
committed = "views/2.2/alc_cluster_slow_1p08V_125C.lib"
built     = "$build/eco4_fill/views/alc_cluster_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/2.2/alc_cluster_typ_1p20V_25C.lib"
built     = "$build/eco4_fill/views/alc_cluster_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/2.2/alc_cluster_fast_1p32V_m40C.lib"
built     = "$build/eco4_fill/views/alc_cluster_fast_1p32V_m40C.lib"
