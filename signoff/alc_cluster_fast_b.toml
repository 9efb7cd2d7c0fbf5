# ----------------------------------------------------------------------------
# alc_cluster_fast_b.toml  Sign-off configuration of the power revision of
# the 160 MHz level (1.6)
# ----------------------------------------------------------------------------

include = [
    "signoff/alc_cluster_fast_b.limits.toml",
    "signoff/alc_cluster_function.toml",
    "signoff/alc_cluster_common.toml",
]
design  = "$build/fastb/src/design.json"

[vars]
build = "build"
sdc   = "constraints/alc_cluster_fast.sdc"

# RTL of release 1.4 laid out at 6.25 ns in the dense outline with the pins,
# grid and floorplan of release 1.4 (make fastb-gds)
[files]
synth = "$build/fastb/synth/alc_cluster.v"
def   = "$build/fastb/flow/final.def"
gds   = "$build/fastb/flow/final.gds"

# ============================================================================
# Power
# ============================================================================
# The SRAM's access energy hangs on its clock pin under conditions of its
# three enables, which the analysis weighs as if they were independent,
# while a read or write enable is high only with the macro enable. The
# access power that this leaves out, counted edge by edge on the workload
# (make fastb-sram-energy, which fails if this falls short), is 1.058 mW
# over the four stream SRAMs. The value is added to all six instances of the
# cell, the scratchpad banks too, so it is the left-out power over six,
# rounded up: 6 x 0.177 = 1.062 mW.
[power]
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.177

# ============================================================================
# Committed views
# ============================================================================
# make fastb-views-update copies the abstract and the timing models into
# views/1.6
[[rebuilt]]
committed = "views/1.6/alc_cluster.lef"
built     = "$build/fastb/views/alc_cluster.lef"

[[rebuilt]]
committed = "views/1.6/alc_cluster_slow_1p08V_125C.lib"
built     = "$build/fastb/views/alc_cluster_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/1.6/alc_cluster_typ_1p20V_25C.lib"
built     = "$build/fastb/views/alc_cluster_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/1.6/alc_cluster_fast_1p32V_m40C.lib"
built     = "$build/fastb/views/alc_cluster_fast_1p32V_m40C.lib"
