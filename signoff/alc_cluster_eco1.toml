# ----------------------------------------------------------------------------
# alc_cluster_eco1.toml  Sign-off configuration of the ring-reset ECO (1.1)
# ----------------------------------------------------------------------------

include = [
    "signoff/alc_cluster.limits.toml",
    "signoff/alc_cluster_function.toml",
    "signoff/alc_cluster_common.toml",
]
design  = "$build/eco1/src/design.json"

[vars]
build = "build"
sdc   = "constraints/alc_cluster.sdc"

# Patched RTL and testbench, the synthesized patched RTL, and the patched
# 1.0 layout (make eco)
[files]
synth = "$build/eco1/synth/alc_cluster.v"
def   = "$build/eco1/flow/final.def"
gds   = "$build/eco1/flow/final.gds"

# ============================================================================
# Frozen 1.0 layout
# ============================================================================
# One input pin of the settings reload moves to another existing net. Every
# cell, fill included, the clock trees and the pins stay as in release 1.0,
# and only the two nets of that pin are routed again, on Metal1 to Metal3.
[frozen]
start  = "$build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "metal-only change of the released 1.0 layout"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2

# ============================================================================
# Committed views
# ============================================================================
# make eco-views-update copies the abstract and the timing models of the
# patched layout into views/
[[rebuilt]]
committed = "views/alc_cluster.lef"
built     = "$build/eco1/views/alc_cluster.lef"

[[rebuilt]]
committed = "views/alc_cluster_slow_1p08V_125C.lib"
built     = "$build/eco1/views/alc_cluster_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/alc_cluster_typ_1p20V_25C.lib"
built     = "$build/eco1/views/alc_cluster_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/alc_cluster_fast_1p32V_m40C.lib"
built     = "$build/eco1/views/alc_cluster_fast_1p32V_m40C.lib"
