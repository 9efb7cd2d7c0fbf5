# ----------------------------------------------------------------------------
# sp512_stacked_final.tcl  Stacked banks with the level's own settings
# ----------------------------------------------------------------------------

source flow/sp512.tcl

# ============================================================================
# Macros and power grid
# ============================================================================
# The stack spans x = 424.80 to 841.44 um. With the first strap at 33 um
# every strap stands at least 30 um beside either end of it.
set macro_arrangement  stacked
set pdn_tm1_offset     18.12
