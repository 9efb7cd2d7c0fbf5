# ----------------------------------------------------------------------------
# alc_cluster.toml  Sign-off configuration of the cluster macro
# ----------------------------------------------------------------------------

include = ["signoff/alc_cluster.limits.toml", "signoff/alc_cluster_function.toml"]
design  = "design.json"

[files]
synth = "build/synth/alc_cluster.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/alc_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/alc_cluster.sdc"]

# ============================================================================
# Port environment
# ============================================================================
# The stream register file and the sequencer drive the ports through a
# 4x buffer and load each output with 20 fF of chip wiring.
[[timing.port]]
name     = "*"
modes    = ["func"]
driver   = "sg13g2_buf_4"
load_ff  = 20

# Scan ports are timed against their chain's clock in shift only.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
