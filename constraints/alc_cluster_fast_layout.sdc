# ----------------------------------------------------------------------------
# alc_cluster_fast_layout.sdc  Layout constraints of the 160 MHz level
# ----------------------------------------------------------------------------

set alc_clk_period 6.25
source constraints/alc_cluster_eco1.sdc
