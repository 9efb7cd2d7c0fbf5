# ----------------------------------------------------------------------------
# sp512_stacked_grid.tcl  Stacked banks with straps clear of their ends
# ----------------------------------------------------------------------------

source flow/trials/sp512_stacked.tcl

# ============================================================================
# Power grid
# ============================================================================
# The stack spans x = 424.80 to 841.44 um. With the first strap at 33 um
# every strap stands at least 30 um beside either end of it.
set pdn_tm1_offset     18.12
