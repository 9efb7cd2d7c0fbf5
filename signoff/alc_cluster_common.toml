# ----------------------------------------------------------------------------
# alc_cluster_common.toml  Modes, ports, power and crossings of every level
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================
# Each level names its constraints in [vars], since a speed grade reads its
# own period
[[mode]]
name = "func"
sdc  = ["$sdc"]

[[mode]]
name = "shift"
sdc  = ["$sdc"]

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

# The scan ports keep half a period of their chain's clock in func, where
# scan_en is low and they reach no register.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

# Scan ports are timed against their chain's clock in shift.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ============================================================================
# Power
# ============================================================================
# Activity of the sustained FIR stream: the workload run prints the window,
# which starts 16 cycles before the compute reset is released and ends when
# the last outbound word has left, ahead of the closing ring read.
[power]
from_ns = "power_from_ns"
to_ns   = "power_to_ns"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through an alc_sync in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_flags.flags_q", "u_ring.toggle_q"]
reason = "the sticky flags cross to clk_ring and the ring's update toggle to clk, each through an alc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.settings_q"]
to     = ["u_settings.settings_q", "u_flags.flags_q"]
reason = "the ring's settings register holds while a change of the synchronized update toggle loads the settings in use through their clock gate and applies the clear bits in that cycle"

# ============================================================================
# Inserted logic
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by placement after global placement, and scan_en is low in functional mode"
